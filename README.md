# Linsang-MSD

Linsang-MSD is the multicast dispatcher of a buffered three-stage Clos switch (12.8 Tb/s, 32 ports of 400G,
256-byte cells, eight input, middle and output modules). Every cycle it takes up to 16 cell descriptors from the
input modules, chooses a middle module for each from counters of occupancy and output-module credit, keeps the state
of 256 multicast queues per input module, and releases the copies that could not go at once as output credits
return. It is one flat block, `msd`, on ASAP7 cut to seven metals, clocked at 1.05 GHz (952 ps) with an APB
configuration port on its own 100 MHz clock, and holds 20 register-file macros. The tree builds release 1.3.

![Routed layout of msd](doc/layout.png)

The picture is the routed layout of release 1.3 that `make final` draws: queue-state macros along the north edge,
residue macros on the south edge, flops dark, logic light, clock buffers orange and hold buffers green, with the
allocator in the lighter area at the centre.

## Status

Release 1.3 is signed off. One `make signoff SIGNOFF_RECORD=--record` from a clean clone of ff55c85 (build folder
empty, the locked limits beside it, every stage rebuilt at 8 threads, the whole sign-off run at 3 jobs, the machine
to itself) ended after 7,546 s with SIGNOFF PASS for `signoff/msd.toml`: 28 checks passed in both modes and at the
slow, typical and fast corners with the locked limits and the outline goal, `lock`, `ir` (fed at the strap ends
alone), `bench` with the two new runs, `gatesim`, `coverage` and `mutants` among them (frozen, antenna, rebuilt,
levels and faults not applicable; `record` wrote the run's 17 figures to runs/signoff.csv). All 12 of the project's
own checks passed on the same layout (runs/release-1.3.rst). Every measured figure in the table comes from that run:
sign-off's items, the final report of its `make final`, and its own checks. The commits after ff55c85 change records
and documents only. Power, IR drop and paths through the macros rest on the register files' typical-only models and
are estimates. One target of the plan stays open, in `signoff/pending` and below.

| Target | Limit | Measured (release 1.3) | Run |
|---|---|---|---|
| Throughput | 16 descriptors per cycle | 16.000 | sign-off `bench` (workload run) |
| Dispatch latency | 7 cycles at most | 7 | sign-off `bench`, all twelve runs |
| Credit latency | 3 cycles at most | 3 | sign-off `bench`, all twelve runs |
| Core access across a core reset (T5) | ends with `apb_pslverr` within 5 `pclk` cycles of `rst_n` falling | 11 accesses cut by resets of 2,000 cycles or more, latest end 3.9 cycles after `rst_n` fell, on the RTL and both netlists; on the 1.2 RTL 7 of 11 ended late, up to 252 cycles | sign-off `bench`; runs/mends.rst |
| OMs that restore queue order (T6) | every copy delivered, the switch runs on | `hot_om_order` accepts 58,517 descriptors in 8,000 cycles, delivers all 115,640 copies and drains, on the RTL and both netlists, longest residue wait 38 cycles; the 1.2 RTL stops 460 cycles into its traffic | sign-off `bench`; runs/mends.rst; `make model` |
| Size | about 80,000 cells (estimate); planned 132,117 (`doc/plan.rst`, Planned size); sign-off bar 1.5 times the locked 160,000 | 132,159 synthesized, 158,241 placed (7,135 hold cells in the flow) | sign-off `size`, `placement` |
| Setup, func, SS, 952 ps | 0 ps | +33.2 ps (sign-off), +25.0 ps (flow) | sign-off `slack`; `make final` |
| Hold at FF | 0 ps (8 ps uncertainty) | +6.7 ps (sign-off), +7.3 ps (flow) | sign-off `slack`; `make final` |
| Shift, clk and pclk at 5 ns | 0 ps | setup +278.5 ps at SS, hold +6.7 ps at FF | sign-off `slack` |
| Port registers against the mean clock arrival | 30 ps (plan) | -13.2 to +19.0 ps at SS (flow); at most 21.3 ps from the mean at SS (limit 47.6 ps) | `make final`; sign-off `clocks` |
| Slew, capacitance, port buffers | 0.32 ns | all met (worst slew 0.297 ns at SS) | sign-off `electrical` |
| Router DRC, wiring | 0 | 0 markers, 0 wiring faults | `make final`, sign-off `routing` |
| DRC, LVS | no rule beyond a stock block's; clean | both pass (DRC on 110 of 550 windows, no marker outside the rules that stock blocks break) | sign-off `drc`, `lvs` |
| Global-route overflow before detailed routing | 0 | 22 tracks on 22 edges, each with free tracks (open) | `make grt` |
| Static IR drop from the M7 strap ends | 3% per rail | VDD 2.55% (17.9 mV), VSS 2.65% (18.5 mV), at a residue macro (sign-off); own estimate VDD 9.84%, VSS 9.94% at 398.4 mW, reported and not judged | sign-off `ir`; `make checks` |
| SLVT share | 28% of cells at most | 8.32% of 158,241 cells | `make checks` (`scripts/check_vt.tcl`) |
| Strap share | M5, M6 15%, M7 30% of tracks | M5 13.62%, M6 11.19%, M7 29.37% | `make checks` (`scripts/check_straps.tcl`) |
| Supply pins | at the strap ends, where the chip can reach them | 224 VDD and 226 VSS pin squares on the north and south die edges, every strap fed at both ends | `make checks` (`scripts/check_ir.tcl`) |
| Utilization at floorplan | 56% | 56.18% | `make check-floorplan` |
| North band utilization | 60% at most after placement (plan) | 56.63% placed, 62.40% routed | `make checks` (`scripts/check_bands.tcl`) |
| Outline | 51,000 um2 at most, 5:1 | 490.32 x 103.68 um, 50,836.4 um2 | sign-off `goals` |
| No shape above M7 | none | none | `scripts/check_gds_layers.py` |
| Equivalence, final netlist to RTL | proved | sign-off's `equiv` proved the final netlist equal to the synthesized one; `rtl` proved 1,650 of 1,650 outputs and left 16 of 92,542 compare points on random cycles (no difference in 64 runs of 20,000 cycles); the equivalence checker proved the final netlist equal to the RTL as a whole (EQUIVALENT, exit 0, with `scan_en` and `test_mode` held at 0) | sign-off `equiv`, `rtl`; `make equivalence` |
| Coverage | 90% of lines and branches | 100% of lines, 99.68% of branches | sign-off `coverage` |
| Power | reported | 204.3 mW at TT for the workload run (register files 135.7, clock 23.6, leakage 3.1 mW) | sign-off `power` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 (three survivors that no port shows, `doc/plan.rst`) | sign-off `mutants` |
| Scan chains | every flop scanned and shifted | 17 chains, 29,265 flops, every chain shifted without a mismatch | `make scan-sim` |
| Hand-off views | read back | all pass | `make handoff` |

## Release 1.3

Release 1.3 lays the RTL of release 1.2 out again from synthesis with three faults of 1.2 mended. The patches of the
ECOs of releases 1.1 and 1.2 are applied in `rtl/` and `tb/`, so the tree holds one design.

- An APB core access that the slave had already sent to the core when `rst_n` fell waited for the end of the core
  reset, however long, and stalled the bus (review finding T5). The slave now ends it with `apb_pslverr` and data 0
  when the synchronized ready flag falls, at the latest 5 `pclk` cycles after `rst_n` falls.
- Output modules that keep a copy in its slot until every earlier cell of its queue is delivered deadlocked the
  switch under hot-spot multicast (T6). Port copies now leave the last credit of each OM pool to the residue engine,
  which releases on one credit, so the oldest residue copy always gets credit (`doc/plan.rst`, RELEASE_MIN = 1 and
  COPY_FLOOR = 1). The change went through a review of the specification (X1 to X6 in `doc/design_review.rst`) and
  a Murphi model of OMs that restore order (`model/order.m`, `doc/models.rst`), and `doc/interface.rst` states when
  an OM returns a slot and the bound that the dispatcher relies on.
- Sign-off's IR check held every M7 strap at the ideal supply along its length (T7). The supply pins are now squares
  at the strap ends on the north and south die edges, where the chip's straps join them, and the grid was designed
  for that feed: M7 straps at a 4.32 um pitch for each net (29.37% of M7) and one more M6 strap at each core edge
  (runs/ir-edge-feed.rst). The block's share of the IR-drop limit is the whole 3% per rail, measured from those ends.

Each fault has a bench run that fails on the 1.2 RTL and passes with the mend (`reset_during_access` and
`hot_om_order`, runs/mends.rst). The denser M7 straps raised the global route's overflow to 74 tracks, and cells now
swell to 0.9 of the router's capacity in global placement, as in the 1.10 GHz grade, which brought it to 22.

## Release 2.0 (deferred)

Release 2.0, the 1.10 GHz grade (909 ps), laid the RTL of release 1.2 out again on the 1.2 outline, pins and grid.
Its clean `make signoff LAYOUT=grade` at 43c2014 ended with SIGNOFF OPEN (25 checks passed, four open for the
locked bench's `core_reset` run at 909 ps), and its record is runs/grade.rst. It is deferred while the faults of
1.2 are mended. `make grade` now builds the tree's RTL at 909 ps on the grid of release 1.3, which has not been run,
and the rows of its configuration in `signoff/pending` hold the figures of 43c2014.

## Releases 1.0 to 1.2

Release 1.0 was signed off at 7cb4ada (runs/signoff-clean.rst). Releases 1.1 and 1.2 were ECOs on the routed
database of the release before, each signed off with a `[frozen]` configuration (1.1 at acb07d2, runs/eco-readback.rst;
1.2 at 7478b77, runs/eco-written.rst). Their scripts, gate groups and patches stay in `eco/`, and the make rules that
ran them are `eco/eco.mk`, which the Makefile included up to commit 14f6510. They run at that commit, and nothing in
the build or CI reads them now.

## What is closed and what is open

Closed: the specification and interface (`doc/plan.rst`, `doc/interface.rst`), the review table
(`doc/design_review.rst`), the Murphi models (`make model`, `doc/models.rst`), the RTL of every unit at full size,
the self-checking testbench with its reference model, constraints for both modes, the seven-metal technology script,
synthesis, floorplan, the power grid fed at its M7 strap ends, scan insertion and stitching by clock leaf, placement,
a designed clock tree, hold repair with the kit's delay cells (runs/hold-buffers.rst), global and detailed routing,
the ECO stage with its route repairs, GDS, the hand-off views and their read-backs (`make handoff`), the integration
notes, the equivalence of the final netlist to the RTL (`make equivalence`), and the three mends of release 1.3
with their bench runs, model and review. Release 1.3 is signed off at ff55c85, as 1.0, 1.1 and 1.2 were at theirs.

Open, with its figure in `signoff/pending`:

- the global route that detailed routing starts from ends 22 tracks over the adjusted capacity, on edges west of the
  allocator, at two queue macros' corners and beside the residue macro of slice 1, each with free tracks; detailed
  routing ends with no violation (runs/release-1.3.rst, runs/global-route-zero.rst).
- release 2.0 is deferred; its configuration's rows hold the figures of its last run at 43c2014 (the locked bench's
  `core_reset` run at 909 ps, and the grade's global route of 1 track).

Open findings (`doc/design_review.rst`), documented rather than fixed: after an APB reset the slave's copies hold
defaults and the next core reset loads them, so software writes back the settings that differ from their defaults
before a core reset can occur (W1, serious); during a write to a setting the slave still drives its own copy on
`apb_prdata` (T4). The residue-wait bound of the specification is not tested, only the longest wait in
`hot_om_order` (38 cycles). Three meeting cases of the bench (two flags in one
transfer, a write at the edge at which a transfer starts, and a short core reset's own error answer) rest on the
bench's fixed clock phase and were seen reached only with probes; `make bench-probes` counts them.

Known limits, documented rather than open: the design is about 1.65 times the 80,000-cell estimate, which the plan
derives unit by unit (`doc/plan.rst`, Planned size; LANES = 1 would give 90,062 cells but only 8 descriptors per
cycle); CI runs sign-off's checks of the routed layout (placement, macros, grid, routing, slack, electrical, bench and
goals) and judges the constraints on the placed design, and leaves the rest to `make signoff`; a queue clear restarts
the sequence numbers (`doc/design_review.rst`, S7); the own IR estimate (10% input activity, the platform's
resistances) reads about three times sign-off's drop and is reported, not judged.

## Building and testing

The test command is `make ci` (what `.ci/run` runs). It runs the bench on the RTL with sign-off's `lock`, `design`
and `bench` checks, sign-off's coverage check, the four-state simulation and the mutants, and beside them
synthesizes and places the full design, runs the early sign-off checks and the floorplan check, builds the routed
layout and GDS (`make final`), holds it to sign-off's placement, macro, grid, routing, slack, electrical and frozen
checks and to the goals (throughput, latencies, outline), proves its final netlist equal to the RTL, shifts patterns
through every scan chain of that netlist, runs the project's own checks on it, builds and reads back its hand-off
views, and shows each own check failing on a bad input. It prints `N passed, M failed` last. The RTL's checks run
beside the layout flow, and once the layout is routed the sign-off checks (8 cores) run beside the rest
(`mk/ci.sh`). On a clean clone of aee6b3c, `.ci/run` passed all 20 steps in 1,467 s (24 minutes), as it did
on 7550b0b in 1,579 s; the commits after aee6b3c change the README and the run table only.

Other targets: `make` (synthesis to placement and a placement picture), `make synth`, `make floorplan`,
`make place`, `make cts`, `make grt`, `make route`, `make final` (the routed layout and GDS), `make checks` and
`make checks-selftest`, `make equivalence`, `make scan-sim`, `make fourstate`, `make handoff` and
`make handoff-selftest`, `make sim` (the bench on the RTL), `make model` (the Murphi models, outside CI),
`make signoff` (everything to GDS, the whole sign-off and every own check; `SIGNOFF_RECORD=--record` writes the
run's figures to runs/signoff.csv), `make grade` (the 1.10 GHz grade to GDS, with `grade-synth`, `grade-place`,
`grade-cts`, `grade-grt` and `grade-route` for its stages), `make grade-paths` and `make bench-probes` (the bench's
meeting cases at 952 and 909 ps). The checks, the hand-off views and sign-off's runs read release 1.3 unless
`LAYOUT=grade` is given. `build/` holds every result and is never committed.

Tools the project needs: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, Yosys, KLayout with its Python module, and `rumur` for the
models. The synthesis, place-and-route, simulation and equivalence tools, their versions and which step each runs
are listed in `tools/README.rst`.
