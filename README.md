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

Signed off: the whole sign-off run (`signoff run signoff/msd.toml -j 3 --record`) on the routed layout that
`make final` builds at this commit ends with SIGNOFF PASS, 28 checks passed in both modes and at the slow, typical
and fast corners (runs/signoff.rst, runs/signoff.csv). The layout of that run is the one the flow of 61befbc built,
whose flow files are those of this commit (stamp `final-df3fde7cd96b3b26`), with the constraints of 8eab9f2. The RTL
is frozen (see below). Three targets of the plan stay open, each in `signoff/pending` and below. Power, IR drop and
paths through the macros rest on the register files' typical-only models and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 16 descriptors per cycle | 16.000 | bench `+test=workload`, sign-off bench |
| Dispatch latency | 7 cycles at most | 7 | all twelve bench runs |
| Credit latency | 3 cycles at most | 3 | all twelve bench runs |
| Cells | about 80,000 (sign-off bar 240,000 synthesized) | 132,097 synthesized (sign-off `size`), 158,855 routed (open, see below) | sign-off (runs/signoff.rst), `make final` |
| Setup, func, SS, 952 ps | 0 ps | +63.9 ps (sign-off), +51.7 ps (flow) | sign-off `slack` (runs/signoff.rst) |
| Hold at FF, func | 0 ps (8 ps uncertainty) | +8.1 ps (sign-off), +8.7 ps (flow) | sign-off `slack` (runs/signoff.rst) |
| Shift, clk and pclk at 5 ns | 0 ps | setup +247.5 ps at SS, hold +8.1 ps at FF | sign-off `slack` (runs/signoff.rst) |
| Port registers against the mean clock arrival | 30 ps | -17.6 to +20.4 ps at SS | `make final` |
| Slew, capacitance, port buffers | 0.32 ns | all met | sign-off `electrical` (runs/signoff.rst) |
| Router DRC, wiring | 0 | 0 markers, no open or short (one ring of wire on a clock leaf net) | `make final`, sign-off `routing` (runs/signoff.rst) |
| DRC, LVS | no rule beyond a stock block's; clean | both pass (DRC on 110 of 550 windows) | sign-off `drc`, `lvs` (runs/signoff.rst) |
| Global-route overflow before detailed routing | 0 | 5 tracks, all with free tracks (open) | `make grt` |
| Static IR drop | 3% per rail | VDD 1.46%, VSS 1.14% (sign-off); own estimate 1.70% and 1.64% | sign-off `ir` (runs/signoff.rst), `scripts/check_ir.tcl` |
| IR drop per layer | reported | VDD: M1 1.70, M5 4.71, vias 2.10 mV; VSS: M1 1.47, M5 1.57, M6 0.60, vias 2.01 mV; M2 and M7 under 0.1 mV | `scripts/check_ir.tcl` |
| SLVT share | 28% of cells at most | 5.29% | `scripts/check_vt.tcl` |
| Strap share | M5, M6 15%, M7 30% of tracks | M5 13.61%, M6 10.44%, M7 11.60% | `scripts/check_straps.tcl` |
| Utilization at floorplan | 56% | 56.14% | `scripts/check_floorplan.tcl` |
| North band utilization | 60% at most (plan) | 54.5% placed, 61.8% routed (open) | `scripts/check_bands.tcl` |
| No shape above M7 | none | none | `scripts/check_gds_layers.py` |
| Equivalence, final netlist to RTL | proved | proved by sign-off, and by the equivalence checker in 47 s with the tree's clock-gate copies merged after a check of their inputs | sign-off `equiv`, `rtl` (runs/signoff.rst); `make equivalence` (e7a8529) |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | sign-off `coverage` |
| Power | reported | 203.8 mW at TT for the workload run (clock 23.1 mW, leakage 3.0 mW) | sign-off `power` (runs/signoff.rst) |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 (three survivors that no port shows, `doc/plan.rst`) | sign-off `mutants` (runs/signoff.rst) |

## What is closed and what is open

Closed: the specification and interface (`doc/plan.rst`, `doc/interface.rst`), the review table
(`doc/design_review.rst`), the Murphi models (`make model`, `doc/models.rst`), the RTL of every unit at full size,
the self-checking testbench with its reference model, constraints for both modes, the seven-metal technology script,
synthesis, floorplan, power grid, scan insertion and stitching by clock leaf, placement, a designed clock tree,
global and detailed routing, the ECO stage, GDS, the hand-off views (`make handoff`), the equivalence of the final
netlist to the RTL (`make equivalence`), and the whole sign-off run on the routed layout (SIGNOFF PASS).

Open, each with its figure in `signoff/pending` or above:

- the global route that detailed routing starts from ends a few tracks over the adjusted capacity (5 to 17 tracks
  in the last runs, on edges that still have free tracks); three further attempts did not reach zero
  (runs/global-route-zero.rst);
- the north band holds 61.8% in the routed layout against the plan's 60%;
- the design is 1.6 times the 80,000-cell estimate (LANES = 1 would give 90,062 cells but only 8 descriptors per
  cycle, runs/trial-synthesis.rst); the locked limits plan 160,000 cells (`locked_planned_cells`);
- a whole sign-off run takes 2 hours 40 minutes at three jobs, so CI runs sign-off's checks of the routed layout
  (macros, grid, routing, slack, electrical) and judges the constraints on the placed design;
- the detailed route leaves one ring of wire on a clock leaf net (`check_wiring`: a loop, no open or short);
- a queue clear restarts the sequence numbers, and an APB reset alone leaves the APB registers at defaults while the
  core keeps its configuration; both are documented rules (`doc/design_review.rst`, S7 and S8).

## RTL freeze

The RTL is frozen at commit 33c428f: no sign-off run or report of the routed layout has called for a change to it.
Later changes need a reason from a report, a review or a failing test, named in their commit message.

## Building and testing

The test command is `make ci` (what `.ci/run` runs). It runs the bench on the RTL with its goals, sign-off's
coverage check, the four-state simulation and the mutants, synthesizes and places the full design, runs the early
sign-off checks and the floorplan check, builds the routed layout and GDS (`make final`), holds the routed layout to
sign-off's macro, grid, routing, slack and electrical checks, proves the final netlist equal to the RTL,
shifts patterns through every scan chain of the final netlist, runs the project's own checks on the routed design,
and shows each own check failing on a bad input. It prints `N passed, M failed` last. The RTL's checks run beside the
layout flow (4 cores), and once the layout is routed its sign-off checks (8 cores) run beside the rest (`mk/ci.sh`).
On a clean clone of 2cac031, `.ci/run` passed all 18 steps in 25 minutes (the routed layout's sign-off checks
19.5 minutes of it), against 60 minutes one step after another.

Other targets: `make` (synthesis to placement and a placement picture), `make cts`, `make grt`, `make route`,
`make final`, `make handoff`, `make signoff` (everything to GDS, the whole sign-off and the own checks), `make sim`,
`make model` (Murphi, outside CI), `make checks`. `build/` holds every result and is never committed.

Tools the project needs: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, Yosys, KLayout with its Python module, and `rumur` for the
models. The synthesis, place-and-route, simulation and equivalence tools, their versions and which step each runs
are listed in `tools/README.rst`.
