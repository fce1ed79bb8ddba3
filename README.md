# Linsang-MSD

Linsang-MSD is the multicast dispatcher of a buffered three-stage Clos switch (12.8 Tb/s, 32 ports of 400G,
256-byte cells, eight input, middle and output modules). Every cycle it takes up to 16 cell descriptors from the
input modules, chooses a middle module for each from counters of occupancy and output-module credit, keeps the state
of 256 multicast queues per input module, and releases the copies that could not go at once as output credits
return. It is one flat block, `msd`, on ASAP7 cut to seven metals, clocked at 1.05 GHz (952 ps) with an APB
configuration port on its own 100 MHz clock, and holds 20 register-file macros. Release 2.0 is its 1.10 GHz grade
(909 ps), the same RTL laid out again on the same outline, pins and power grid.

![Routed layout of msd](doc/layout.png)

The picture is the routed layout of release 1.2 that `make written` builds at this commit (that of release 2.0 is
runs/grade-layout.png): queue-state macros along the
north edge, residue macros on the south edge, flops dark, logic light, clock buffers orange and hold buffers green,
with the allocator in the lighter area at the centre.

## Status

Release 2.0, the 1.10 GHz grade, is not signed off. One `make signoff LAYOUT=grade SIGNOFF_RECORD=--record` from a
clean clone of 43c2014 (build folder empty, the locked limits beside it, the grade and release 1.2 built at 8 threads,
the whole sign-off run at 3 jobs, the machine to itself) ended after 8,623 s with SIGNOFF OPEN for the grade's
configuration (`signoff/msd_grade.toml`, named `msd-1g10`): 25 checks passed, `lock`, `frozen` and the goals (the
909 ps period among them) included, and four are open in `signoff/pending`, all for one run of the locked bench.
At 909 ps its `core_reset` run clears its count of MM 6 after MM 6 has already filled, so its own check that MM 6
reaches its capacity again reads 0 and the run fails with no model error (runs/grade.rst, The bench at 909 ps).
Sign-off's `bench` lists that run, and `coverage`, `mutants` and `gatesim`, which need every run to pass on the
unchanged design, fail with it. Antenna, rebuilt, levels, faults and record were not applicable (the run wrote the
grade's first 16 figures to runs/signoff.csv). All 12 of the project's own checks passed on the grade's layout.
Its global route ends 1 track over, which also stays open. The grade's figures in the table of the section Release
2.0 come from that run. The commits after 43c2014 change the CI script, records and documents only.

Release 1.2 is signed off: one `make signoff` from a clean clone of 7478b77 (build folder empty, the locked limits
beside it, every stage of release 1.0 and both ECOs rebuilt at 8 threads, the whole sign-off run at 3 jobs, the
machine to itself) ended with SIGNOFF PASS for the configuration of 1.2 (`signoff/msd_written.toml`): 30 checks
passed in both modes and at the slow, typical and fast corners with the locked limits, the outline goal and the
ECO's own goals, `lock`, `frozen` and `record` among them (antenna, rebuilt, levels and faults not applicable), and
all 12 of the project's own checks passed on the 1.2 layout. The rebuild took 528 s and the whole run 9,475 s
(runs/eco-written.rst, Sign-off). The two clean runs before it, of c424f06 and 099a64a, did not end; their records
stay in runs/eco-written.rst. The commits after 7478b77 change records and documents only. Every figure in the
table below comes from the clean run at 7478b77.

Release 1.1 is signed off: one `make signoff` from a clean clone of acb07d2 (build folder empty, the locked limits
beside it, every stage of release 1.0 and the ECO rebuilt at 8 threads, the whole sign-off run at 3 jobs) ended with
SIGNOFF PASS for the ECO's configuration (`signoff/msd_eco.toml`), 30 checks passed in both modes and at the slow,
typical and fast corners with the locked limits, the outline goal and the ECO's own goals, and all 12 of the project's
own checks passed on the ECO's layout (runs/eco-readback.rst). Release 1.0 keeps its own verdict, SIGNOFF PASS from a
clean `make signoff` of 7cb4ada (runs/signoff-clean.rst). Its RTL, bench, constraints, flow scripts and sign-off
configuration have not changed since, while the make rules and the documents have; `make signoff LAYOUT=base` repeats
that run, and it was not repeated at acb07d2 (the clean run above rebuilt the 1.0 layout with the same flow figures).
The commits after acb07d2 that belong to release 1.1 change records and documents only, and those of release 1.2
leave its RTL, patches, scripts and sign-off configuration as they were, apart from `eco/picture.py`, which now
takes the added cells' names as an option (`make signoff LAYOUT=eco` repeats its run). One target of the plan stays
open, in `signoff/pending` and below. Power, IR drop and paths through
the macros rest on the register files' typical-only models and are estimates.

| Target | Limit | Measured (release 1.2) | Run |
|---|---|---|---|
| Throughput | 16 descriptors per cycle | 16.000 | sign-off `bench` (workload run) |
| Dispatch latency | 7 cycles at most | 7 | sign-off `bench`, all twelve bench runs |
| Credit latency | 3 cycles at most | 3 | sign-off `bench`, all twelve bench runs |
| A write after an APB reset changes only its own setting (V1) | every other setting keeps the core's value; no MM granted past its capacity | the `apb_reset` run passes; it fails on the 1.1 RTL with 163 model and 2 bench errors | sign-off `bench`; runs/eco-written.rst |
| Settings read back after an APB reset (S8) | every read without `apb_pslverr` returns the core's value | the `apb_reset` run passes | sign-off `bench` |
| Size | about 80,000 cells (estimate); planned 132,117 (`doc/plan.rst`, Planned size); sign-off bar 1.5 times the locked 160,000 | 131,669 synthesized (patched RTL), 157,944 placed in the routed layout (7,301 hold cells among them) | sign-off `size`, `placement`; `make written` |
| ECO: cells added, removed, moved, resized | the change's 176 cells and nothing else | 176 added, 0 removed, 0 moved, 0 resized | sign-off `frozen`, `goals` |
| ECO: nets routed again | at most 894 (twice the 447 that the change touches) | 703 | sign-off `frozen`, `goals` |
| ECO: ports, pins, pin order, outline, placement, clock tree of 1.1 | unchanged, apart from the 18 new sinks | unchanged (18 clock-tree changes, the new sinks, excepted) | sign-off `frozen` |
| Setup, func, SS, 952 ps | 0 ps | +49.2 ps (sign-off), +37.3 ps (flow) | sign-off `slack`; `make written` |
| Hold at FF | 0 ps (8 ps uncertainty) | +8.0 ps (sign-off), +8.4 ps (flow) | sign-off `slack`; `make written` |
| Shift, clk and pclk at 5 ns | 0 ps | setup +195.7 ps at SS, hold +8.0 ps at FF | sign-off `slack` |
| Port registers against the mean clock arrival | 30 ps | -18.5 to +19.0 ps at SS | `make written` |
| Slew, capacitance, port buffers | 0.32 ns | all met | sign-off `electrical` |
| Router DRC, wiring | 0 | 0 markers, 0 wiring faults | `make written`, sign-off `routing` |
| DRC, LVS | no rule beyond a stock block's; clean | both pass (DRC on 110 of 550 windows, three of which hold 110 of the 176 new cells) | sign-off `drc`, `lvs` |
| Global-route overflow before detailed routing | 0 | 6 tracks on 6 edges of the 1.0 route, each with free tracks (open) | `make grt` |
| Static IR drop | 3% per rail | VDD 1.46%, VSS 1.14% (sign-off); own estimate 1.69% and 1.54% | sign-off `ir`; `make checks` |
| SLVT share | 28% of cells at most | 4.91% of 157,944 cells | `make checks` (`scripts/check_vt.tcl`) |
| Strap share | M5, M6 15%, M7 30% of tracks | M5 13.61%, M6 10.44%, M7 11.60% | `make checks` (`scripts/check_straps.tcl`) |
| Utilization at floorplan | 56% | 56.14% | `make check-floorplan` |
| North band utilization | 60% at most after placement (plan) | 54.33% placed, 60.04% routed | `make checks` (`scripts/check_bands.tcl`) |
| Outline | 51,000 um2 at most, 5:1 | 490.32 x 103.68 um, 50,836.4 um2 | sign-off `goals` |
| No shape above M7 | none | none | `scripts/check_gds_layers.py` |
| Equivalence, final netlist to RTL | proved | sign-off's `equiv` proved the final netlist equal to the patched RTL's synthesis; sign-off's `rtl` left 17 of 92,542 compare points on 20,000 random cycles, so it simulated those points and did not prove them; the equivalence checker proved the final netlist equal to the patched RTL as a whole, those 17 points included (EQUIVALENT, exit 0, with `scan_en` and `test_mode` held at 0) | sign-off `equiv`, `rtl`; `make equivalence` |
| Coverage | 90% of lines and branches | 100% of lines, 99.68% of branches | sign-off `coverage` |
| Power | reported | 203.3 mW at TT for the workload run (register files 135.7, clock 23.1, leakage 3.0 mW) | sign-off `power` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 (three survivors that no port shows, `doc/plan.rst`) | sign-off `mutants` |
| Scan chains | every flop scanned and shifted | 17 chains, 29,265 flops (chain 16 now 341), every chain shifted without a mismatch | `make scan-sim` |
| Hand-off views | read back | all pass | `make handoff` on the 1.2 layout |

Every measured figure in the table comes from the clean run at 7478b77: sign-off's items, the final report of its
`make written`, and its own checks. Release 1.1's figures, from its clean run at acb07d2, are in
runs/eco-readback.rst.

## Release 2.0

Release 2.0 is the chip's faster grade: the RTL of release 1.2 (rtl/ with `eco/rtl.patch` and `eco/written/rtl.patch`)
laid out again from synthesis with `clk` at 909 ps (1.10 GHz), which lifts the speedup over the line rate from 2.69
to 2.82. It keeps the die, every pin and the M5 to M7 straps of 1.2, so it replaces 1.2 in the chip's floorplan
without a change there. Its port budgets stay in picoseconds, so every port path loses 43 ps inside the block
(`doc/plan.rst`, The 1.10 GHz grade). `make grade` builds it in `build/msd_grade` with the settings of
`flow/config.mk` followed by `flow/grade.mk`, and the constraints `constraints/grade_func.sdc` and
`constraints/grade_shift.sdc`. With the 1.2 settings its global route ended 21 tracks over, and the flow now swells
cells to 0.9 of the router's capacity in global placement, holds the rows below the queue banks at half density
there, and keeps 20% of M2 for pins (runs/grade.rst, with the paths by group, the attempts and the layout picture
runs/grade-layout.png). Timing needed no change of its own. `make signoff LAYOUT=grade` builds the grade and the
1.2 layout that its `frozen` check starts from, and runs the whole sign-off and every own check on the grade, and
`make handoff LAYOUT=grade` writes and reads back its views, Liberty at 909 ps among them.

| Target | Limit | Release 2.0 (909 ps) | Release 1.2 (952 ps) | Run |
|---|---|---|---|---|
| Period of `clk` | 0.909 ns at most (goal) | 0.909 ns | 0.952 ns | sign-off `goals` |
| Throughput | 16 descriptors per cycle | 16.000 | 16.000 | sign-off `bench` (workload run) |
| Dispatch and credit latency | 7 and 3 cycles at most | 7 and 3 | 7 and 3 | sign-off `bench` |
| Bench runs | all pass | 11 of 12; `core_reset` fails its own capacity check (open) | 12 of 12 | sign-off `bench` |
| Coverage, mutants, gate-level runs | pass | open, since the `core_reset` run fails | 100% of lines, 99.68% of branches; 30 of 30, 17 of 20; pass | sign-off `coverage`, `mutants`, `gatesim` |
| Ports, pins, pin order, outline of 1.2 | unchanged | unchanged | (the start) | sign-off `frozen` |
| Size | sign-off bar 1.5 times the locked 160,000 | 132,039 synthesized, 158,316 placed (7,136 hold cells) | 131,669 and 157,944 | sign-off `size`, `placement` |
| Setup, func, SS | 0 ps | +42.4 ps (sign-off), +27.2 ps (flow) | +49.2 ps, +37.3 ps | sign-off `slack`; `make grade` |
| Hold at FF | 0 ps (8 ps uncertainty) | +7.2 ps (sign-off), +7.2 ps (flow) | +8.0 ps, +8.4 ps | sign-off `slack` |
| Shift at 5 ns | 0 ps | setup +239.1 ps at SS, hold +7.2 ps at FF | +195.7 ps, +8.0 ps | sign-off `slack` |
| Port registers against the mean clock arrival | 5% of the period (45.5 ps) | 13.9 ps at SS | within 19.0 ps | sign-off `clocks` |
| Slew, capacitance, port buffers | 0.32 ns | all met | all met | sign-off `electrical` |
| Router DRC, wiring | 0 | 0, 0 | 0, 0 | `make grade`, sign-off `routing` |
| DRC, LVS | clean | both pass (DRC on 110 of 550 windows) | both pass | sign-off `drc`, `lvs` |
| Global-route overflow | 0 | 1 track on one edge with free tracks (open) | 6 tracks (open) | `make grade-grt` |
| Static IR drop | 3% per rail | VDD 1.52%, VSS 1.18% (sign-off); own 1.77% and 1.87% | 1.46%, 1.14%; 1.69%, 1.54% | sign-off `ir`; `make checks LAYOUT=grade` |
| SLVT share | 28% of cells at most | 8.56% of 158,316 cells | 4.91% | `scripts/check_vt.tcl` |
| Strap share | M5, M6 15%, M7 30% | M5 13.61%, M6 10.44%, M7 11.60% | the same | `scripts/check_straps.tcl` |
| North band | 60% at most placed | 58.79% placed, 65.00% routed | 54.33%, 60.04% | `scripts/check_bands.tcl` |
| Outline | 51,000 um2 at most | 50,836.4 um2 | the same | sign-off `goals` |
| No shape above M7 | none | none | none | `scripts/check_gds_layers.py` |
| Equivalence to the RTL | proved | sign-off `equiv` passed; `rtl` left 12 of 92,542 points on random cycles; the equivalence checker proved the final netlist equal to the 1.2 RTL (EQUIVALENT) | the same kind, 17 points | sign-off `equiv`, `rtl`; `make equivalence LAYOUT=grade` |
| Power at TT, workload run | reported | 211.4 mW (register files 140.9, clock 23.6, leakage 3.1 mW) | 203.3 mW | sign-off `power` |
| Scan chains | every flop shifted | 17 chains, 29,265 flops, no mismatch | the same | `make scan-sim LAYOUT=grade` |
| Hand-off views | read back | all pass | all pass | `make handoff LAYOUT=grade` |

Every figure of the 2.0 column comes from the clean run of 43c2014, that of the 1.2 column from the clean run of
7478b77.

## Release 1.2

Release 1.2 sends a written flag for each setting with the configuration transfer, so that a write changes only its
own setting in the core and, after an APB reset alone, every setting keeps its value until software writes it (V1).
It is an ECO on the routed database of release 1.1, whose RTL, patches, scripts and database stay as they are.
`eco/written/rtl.patch` and `eco/written/tests.patch` go on the copy after the patches of 1.1, and
`eco/written/written.tcl` adds 18 scan flops, 142 gates and 16 input buffers in free sites, hangs each flop on its
nearest `pclk` leaf, stitches them into chain 16, moves no 1.1 cell and routes the touched nets again
incrementally (runs/eco-written.rst, with the layout around the csr before and after and the paths before and
after). Its review found W1 to W5 (`doc/design_review.rst`). It is signed off at 7478b77 (Status above).
`make handoff` writes and reads back the views of the 1.2 layout (`LAYOUT=eco` and `LAYOUT=base` those of 1.1 and
1.0), and `doc/integration.rst` follows the ECO.

## Release 1.1

Release 1.1 reads LEVEL_SHIFT and CAPACITY from the core, so that after an APB reset alone they return the settings
that the core kept (review finding S8), and sends a wanted configuration transfer ahead of a waiting core access, so
that a read after a write returns the written value (V3). It is an ECO on the routed database of release 1.0, as a
block that has been signed off takes a change. The RTL, scripts and database of 1.0 stay as they are. `eco/rtl.patch`
and `eco/tests.patch` go on a copy of the tree in the build folder, and `eco/readback.tcl` adds 132 gates beside the
csr in free sites, moves no 1.0 cell and routes the touched nets again incrementally (runs/eco-readback.rst, with the
layout around the csr before and after). The release is commit acb07d2 with the records and documents that follow it.
`make handoff LAYOUT=eco` writes and reads back the views of its layout.

## Release 1.0

Release 1.0 is commit 2f5d0c3. Its design, flow and constraints are those of commit 7cb4ada, whose clean
`make signoff` gave SIGNOFF PASS with every own check passing (runs/signoff-clean.rst); the release adds the records
and documents of that run. Its hand-off views and their read-backs are in runs/handoff-views.rst.

## What is closed and what is open

Closed: the specification and interface (`doc/plan.rst`, `doc/interface.rst`), the review table
(`doc/design_review.rst`), the Murphi models (`make model`, `doc/models.rst`), the RTL of every unit at full size,
the self-checking testbench with its reference model, constraints for both modes, the seven-metal technology script,
synthesis, floorplan, power grid, scan insertion and stitching by clock leaf, placement, a designed clock tree,
hold repair with the kit's delay cells (runs/hold-buffers.rst), global and detailed routing, the ECO stage with its
route repairs, GDS, the hand-off views and their read-backs (`make handoff`), the integration notes, the
equivalence of the final netlist to the RTL (`make equivalence`), one clean `make signoff` of each release (1.0 at
7cb4ada, 1.1 at acb07d2, 1.2 at 7478b77) with SIGNOFF PASS, and the ECOs of releases 1.1 and 1.2 with their reviews,
patches, benches and frozen checks. For release 2.0: its budgets (`doc/plan.rst`), its flow from synthesis to GDS
at 909 ps with 0 router DRC, its whole sign-off with every check passed apart from the four below, its 12 own
checks, its hand-off views, and its record (runs/grade.rst).

Open, with its figure in `signoff/pending`:

- release 2.0 is not signed off: at 909 ps the locked bench's `core_reset` run fails its own check that MM 6 reaches
  its capacity again after each core reset, since MM 6 is already full when the run clears its count, with no
  model error; sign-off's `bench`, and `coverage`, `mutants` and `gatesim`, which rerun it, stay open for that run
  (runs/grade.rst). The bench is locked, so the run stays as it is.
- the grade's global route ends 1 track over the adjusted capacity on one edge with free tracks, below the queue
  banks of slices 3 and 4; three attempts ended at 5, 3 and 1 track, and other seeds and a wider half-density
  area at 8 to 15 (runs/grade.rst, runs/grade-global-route.png).

- the global route that detailed routing starts from ends 6 tracks over the adjusted capacity, on six edges in the
  allocator's region and below one queue macro, each with free tracks; three further attempts did not reach zero
  (runs/global-route-zero.rst, runs/global-route-congestion.png). Both ECOs keep that route and reroute only the
  nets that they touch.

Open findings (`doc/design_review.rst`), documented rather than fixed: after an APB reset the slave's copies hold
defaults and the next core reset loads them, so software writes back the settings that differ from their defaults
before a core reset can occur (W1, serious); no run aims a core access held behind a configuration transfer at a
core reset (W2, the slave's branch for it is covered); during a write to a setting the slave still drives its own
copy on `apb_prdata` (T4). V1 is fixed in 1.2, and T3 is now tested. Three meeting cases of the bench (two flags in
one transfer, a write at the edge at which a transfer starts, and T3's short reset) rest on the bench's fixed clock
phase and were seen reached only with probes (runs/eco-written.rst); `make bench-probes` counts them in every run,
and each is reached as often at 909 ps as at 952 ps. The findings carry over to release 2.0.

Known limits, documented rather than open: the design is 1.65 times the 80,000-cell estimate, which the plan derives
unit by unit (`doc/plan.rst`, Planned size; LANES = 1 would give 90,062 cells but only 8 descriptors per cycle); a whole
sign-off run takes about 2 hours 28 minutes at three jobs (8,876 s for release 1.2 at 7478b77), so CI runs sign-off's checks of the routed layout (placement, macros,
grid, routing, slack, electrical, frozen, bench and goals) and judges the constraints on the placed design; a queue
clear restarts the sequence numbers (`doc/design_review.rst`, S7).

## RTL freeze

The RTL is frozen at commit 33c428f: no sign-off run or report of the routed layout has called for a change to it.
Release 1.1 changes it only through `eco/rtl.patch`, for review findings S8 and V3, and release 1.2 only through
`eco/written/rtl.patch` on top of it, for V1. Release 2.0 takes the RTL of 1.2 without a change.

## Building and testing

The test command is `make ci` (what `.ci/run` runs). It makes the patched copy of release 1.2, runs the bench on its
RTL, sign-off's coverage check, the four-state simulation and the mutants, synthesizes and places the full design,
runs the early sign-off checks and the floorplan check, builds the routed layout of 1.0 and GDS (`make final`), makes
the ECO of 1.1 on it (`make eco`) and the ECO of 1.2 on that (`make written`), each with its incremental route, holds
the 1.2 layout to sign-off's placement, macro, grid, routing, slack, electrical and frozen checks and to the goals
(throughput, latencies, outline and the ECO's cells and nets), proves its final netlist equal to the patched RTL,
shifts patterns through every scan chain of that netlist, runs the project's own checks on it, builds and reads back
its hand-off views, and shows each own check failing on a bad input. After the RTL's checks it runs the 1.10 GHz
grade's lock, design and bench checks in the grade's configuration, builds the grade through detailed routing
(`make grade-route`) and runs its early sign-off. It prints `N passed, M failed` last. The RTL's checks and the
grade run beside the layout flow, and once the ECOs are made the sign-off checks (8 cores) run beside the rest
(`mk/ci.sh`). CI leaves the grade's final stage, its routed and own checks and its whole sign-off to
`make signoff LAYOUT=grade`. On a clean clone of e5844db, `.ci/run` passed all 27 steps in 1,632 s (27 minutes), the grade's four among them,
and its 1.0 flow ended at the figures of the clean run of 7cb4ada (+37.3 ps, hold +8.4 ps, 156,362 cells).

Other targets: `make` (synthesis to placement and a placement picture), `make cts`, `make grt`, `make route`,
`make final` (the layout of 1.0), `make eco` (the layout of 1.1), `make written` (the layout of 1.2),
`make eco-pictures`, `make written-pictures`, `make written-paths`, `make handoff` and `make handoff-selftest`,
`make signoff` (everything to the GDS of 1.2, the whole sign-off of release 1.2 and the own checks on its layout),
`make sim`, `make model` (Murphi, outside CI),
`make checks`, `make grade` (the 1.10 GHz grade to GDS, with `grade-synth`, `grade-place`, `grade-cts`,
`grade-grt` and `grade-route` for its stages), `make grade-paths` (worst path of each interface and unit),
`make bench-probes` (the bench's meeting cases at 952 and 909 ps). The checks, the hand-off views and sign-off's runs
read release 1.2 unless `LAYOUT=eco`, `LAYOUT=base` or `LAYOUT=grade` is given, which makes them read release 1.1,
1.0 or 2.0 (`make signoff LAYOUT=eco`, `make signoff LAYOUT=base` and `make signoff LAYOUT=grade` are the whole
runs of 1.1, 1.0 and 2.0; `SIGNOFF_RECORD=--record` writes a whole run's figures to runs/signoff.csv).
`build/` holds every result and is never committed.

Tools the project needs: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, Yosys, KLayout with its Python module, `patch`, and `rumur` for the
models. The synthesis, place-and-route, simulation and equivalence tools, their versions and which step each runs
are listed in `tools/README.rst`.
