# Linsang-MSD

Linsang-MSD is the multicast dispatcher of a buffered three-stage Clos switch (12.8 Tb/s, 32 ports of 400G,
256-byte cells, eight input, middle and output modules). Every cycle it takes up to 16 cell descriptors from the
input modules, chooses a middle module for each from counters of occupancy and output-module credit, keeps the state
of 256 multicast queues per input module, and releases the copies that could not go at once as output credits
return. It is one flat block, `msd`, on ASAP7 cut to seven metals, clocked at 1.05 GHz (952 ps) with an APB
configuration port on its own 100 MHz clock, and holds 20 register-file macros.

![Routed layout of msd](doc/layout.png)

The picture is the routed layout that `make final` builds at this commit: queue-state macros along the north edge,
residue macros on the south edge, flops dark, logic light, clock buffers orange and hold buffers green, with the
allocator in the lighter area at the centre.

## Status

Signed off: one `make signoff` from a clean clone of 7cb4ada (build folder empty, every stage rebuilt at 8 threads,
the whole sign-off run at 3 jobs) ended with SIGNOFF PASS, 28 checks passed in both modes and at the slow, typical
and fast corners with the locked limits and the outline goal, and all 12 of the project's own checks passed
(runs/signoff-clean.rst). The commits after 7cb4ada change records, documents, CI and a report script outside
sign-off, none of the files that the layout or sign-off reads. The RTL is frozen (see below). One target of the
plan stays open, in `signoff/pending` and below. Power, IR drop and paths through the macros rest on the register
files' typical-only models and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 16 descriptors per cycle | 16.000 | sign-off `bench` (workload run) |
| Dispatch latency | 7 cycles at most | 7 | sign-off `bench`, all twelve bench runs |
| Credit latency | 3 cycles at most | 3 | sign-off `bench`, all twelve bench runs |
| Size | about 80,000 cells (estimate); planned 132,117 (`doc/plan.rst`, Planned size); sign-off bar 1.5 times the locked 160,000 | 132,097 synthesized, 157,636 placed in the routed layout (7,301 hold cells among them) | sign-off `size`, `placement`; `make final` |
| Setup, func, SS, 952 ps | 0 ps | +48.1 ps (sign-off), +37.3 ps (flow) | sign-off `slack`; `make final` |
| Hold at FF | 0 ps (8 ps uncertainty) | +8.0 ps (sign-off), +8.4 ps (flow) | sign-off `slack`; `make final` |
| Shift, clk and pclk at 5 ns | 0 ps | setup +201.5 ps at SS, hold +8.0 ps at FF | sign-off `slack` |
| Port registers against the mean clock arrival | 30 ps | -18.4 to +18.9 ps at SS | `make final` |
| Slew, capacitance, port buffers | 0.32 ns | all met | sign-off `electrical` |
| Router DRC, wiring | 0 | 0 markers, 0 wiring faults | `make final`, sign-off `routing` |
| DRC, LVS | no rule beyond a stock block's; clean | both pass (DRC on 110 of 550 windows) | sign-off `drc`, `lvs` |
| Global-route overflow before detailed routing | 0 | 6 tracks on 6 edges, each with free tracks (open) | `make grt` |
| Static IR drop | 3% per rail | VDD 1.46%, VSS 1.14% (sign-off); own estimate 1.69% and 1.53% | sign-off `ir`; `make checks` |
| IR drop per layer | reported | VDD: M1 1.62, M5 4.71, vias 2.10 mV; VSS: M1 1.35, M5 1.57, M6 0.60, vias 2.01 mV; M2 and M7 under 0.1 mV | `make checks` (`scripts/check_ir.tcl`) |
| SLVT share | 28% of cells at most | 4.91% | `make checks` (`scripts/check_vt.tcl`) |
| Strap share | M5, M6 15%, M7 30% of tracks | M5 13.61%, M6 10.44%, M7 11.60% | `make checks` (`scripts/check_straps.tcl`) |
| Utilization at floorplan | 56% | 56.14% | `make check-floorplan` |
| North band utilization | 60% at most after placement (plan) | 54.33% placed, 60.02% routed | `make checks` (`scripts/check_bands.tcl`) |
| Outline | 51,000 um2 at most, 5:1 | 490.32 x 103.68 um, 50,836.4 um2 | sign-off `goals` |
| No shape above M7 | none | none | `scripts/check_gds_layers.py` |
| Equivalence, final netlist to RTL | proved | proved by sign-off (14 of 92,488 compare points on random cycles), and by the equivalence checker | sign-off `equiv`, `rtl`; `make equivalence` |
| Coverage | 90% of lines and branches | 99.65% of lines, 99.32% of branches | sign-off `coverage` |
| Power | reported | 203.3 mW at TT for the workload run (register files 135.7, clock 23.1, leakage 3.0 mW) | sign-off `power` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 (three survivors that no port shows, `doc/plan.rst`) | sign-off `mutants` |
| Hand-off views | read back | all pass: 108 model figures within 0.67 ps of the block | `make handoff` (runs/handoff-views.rst) |

Every measured figure in the table comes from the clean run at 7cb4ada: sign-off's items, the flow's final report of its
`make final`, and its own checks.

## Release 1.0

Release 1.0 is tagged `v1.0`. Its design, flow and constraints are those of commit 7cb4ada, whose clean `make signoff`
gave SIGNOFF PASS with every own check passing (runs/signoff-clean.rst); the release adds the records and documents of
that run. `make handoff` writes the views for chip integration into `build/msd/handoff` and reads each one back
(runs/handoff-views.rst):

| View | Files | Read back by |
|---|---|---|
| GDS | `msd.gds` | no shape above M7, byte for byte the GDS that sign-off checked |
| LEF abstract | `msd.lef`, with `asap7_tech_seven_metal.lef` | a fresh session of the router: size, pins on their edges, layers up to M7 |
| Timing models | `msd_{func,shift}_{slow,typical,fast}.lib` | a top with one instance against the block, 5 ps |
| Netlists | `msd.v`, `msd_supply.v` | the timer: no unresolved cell |
| Parasitics | `msd.spef` | the timer: every loaded net annotated |
| Constraints | `msd_func.sdc`, `msd_shift.sdc` | a fresh timer session: nothing unconstrained, slacks equal to the flow's |
| Technology | `technology/` (the seven-metal platform) | the script's own search for removed layers |

`make handoff-selftest` damages one view for each read-back and shows it failing. `doc/integration.rst` is the
reference for the chip team: outline, pin map, supply and IR share, clocks, resets, port budgets, scan and the
files. Open at the release: the global route overflow below. The chip's grid must feed the M7 straps along their
length, since feeding them at the die edges alone exceeds the IR limit (`make ir-feed`, doc/integration.rst).

## What is closed and what is open

Closed: the specification and interface (`doc/plan.rst`, `doc/interface.rst`), the review table
(`doc/design_review.rst`), the Murphi models (`make model`, `doc/models.rst`), the RTL of every unit at full size,
the self-checking testbench with its reference model, constraints for both modes, the seven-metal technology script,
synthesis, floorplan, power grid, scan insertion and stitching by clock leaf, placement, a designed clock tree,
hold repair with the kit's delay cells (runs/hold-buffers.rst), global and detailed routing, the ECO stage with its
route repairs, GDS, the hand-off views and their read-backs (`make handoff`), the integration notes, the
equivalence of the final netlist to the RTL (`make equivalence`), and one clean `make signoff` with SIGNOFF PASS.

Open, with its figure in `signoff/pending`:

- the global route that detailed routing starts from ends 6 tracks over the adjusted capacity, on six edges in the
  allocator's region and below one queue macro, each with free tracks; three further attempts did not reach zero
  (runs/global-route-zero.rst, runs/global-route-congestion.png).

Known limits, documented rather than open: the design is 1.65 times the 80,000-cell estimate, which the plan derives
unit by unit (`doc/plan.rst`, Planned size; LANES = 1 would give 90,062 cells but only 8 descriptors per cycle); a whole
sign-off run takes about 2 hours 12 minutes at three jobs, so CI runs sign-off's checks of the routed layout (placement,
macros, grid, routing, slack, electrical, bench and goals) and judges the constraints on the placed design; a queue
clear restarts the sequence numbers, and an APB reset alone leaves the APB registers at defaults while the core keeps
its configuration (`doc/design_review.rst`, S7 and S8).

## RTL freeze

The RTL is frozen at commit 33c428f: no sign-off run or report of the routed layout has called for a change to it.
Later changes need a reason from a report, a review or a failing test, named in their commit message.

## Building and testing

The test command is `make ci` (what `.ci/run` runs). It runs the bench on the RTL, sign-off's coverage check, the
four-state simulation and the mutants, synthesizes and places the full design, runs the early sign-off checks and the
floorplan check, builds the routed layout and GDS (`make final`), holds the routed layout to sign-off's placement,
macro, grid, routing, slack and electrical checks and to the goals (throughput, latencies and outline), proves the final
netlist equal to the RTL, shifts patterns through every scan chain of the final netlist, runs the project's own checks
on the routed design, builds and reads back the hand-off views, and shows each own check failing on a bad input. It
prints `N passed, M failed` last. The RTL's checks run beside the layout flow (4 cores), and once the layout is routed
its sign-off checks (8 cores) run beside the rest (`mk/ci.sh`). On a clean clone of 2ad982b, `.ci/run` passed all 20
steps in 24 minutes (the routed layout's sign-off checks 18.5 minutes of it).

Other targets: `make` (synthesis to placement and a placement picture), `make cts`, `make grt`, `make route`,
`make final`, `make handoff` and `make handoff-selftest`, `make signoff` (everything to GDS, the whole sign-off and
the own checks), `make ir-feed` (IR drop with the straps fed at a few points each), `make sim`, `make model` (Murphi,
outside CI), `make checks`. `build/` holds every result and is never committed.

Tools the project needs: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, Yosys, KLayout with its Python module, and `rumur` for the
models. The synthesis, place-and-route, simulation and equivalence tools, their versions and which step each runs
are listed in `tools/README.rst`.
