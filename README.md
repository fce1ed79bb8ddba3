# Linsang-MSD

Linsang-MSD is the multicast dispatcher of a buffered three-stage Clos switch (12.8 Tb/s, 32 ports of 400G,
256-byte cells, eight input, middle and output modules). Every cycle it takes up to 16 cell descriptors from the
input modules, chooses a middle module for each from counters of occupancy and output-module credit, keeps the state
of 256 multicast queues per input module, and releases the copies that could not go at once as output credits
return. It is one flat block, `msd`, on ASAP7 cut to seven metals, clocked at 1.05 GHz (952 ps) with an APB
configuration port on its own 100 MHz clock, and holds 20 register-file macros.

![Global route of msd](doc/layout.png)

The picture is the design after global routing at commit 33c428f: queue-state macros along the north edge, residue
macros on the south edge, the allocator in the light area at the centre, and the gcells that still overflow in red.

## Status

Not signed off. The full-size design (LANES = 2) is written, its testbench passes, and it is placed, clock-tree
synthesized and globally routed. Detailed routing, GDS and a whole sign-off run are still to come. The figures below
come from commit `33c428f`: the CI run from a clean clone (`make ci`, 13 passed, 0 failed, 23 minutes) and `make grt`
on the same commit (runs `ci-33c428f` and `grt-33c428f` in `runs/runs.csv`). Layout figures rest on the register
files' typical-only models and are estimates where they involve the macros.

| Target | Limit | Measured at 33c428f | Run |
|---|---|---|---|
| Throughput | 16 descriptors per cycle | 16.000 | bench `+test=workload` |
| Dispatch latency | 7 cycles at most | 7 | all twelve bench runs |
| Credit latency | 3 cycles at most | 3 | all twelve bench runs |
| Cells | about 80,000 (sign-off bar 240,000 synthesized) | 132,117 synthesized, 147,021 placed, 163,388 after global route | `make synth`, `make grt` |
| Setup, func, SS, 952 ps, placement | WNS -48 ps (placement bound) | +5.8 ps, TNS 0 | `make place` |
| Setup, func, SS, after the clock tree | 0 ps | +15.0 ps | `make cts`, placement wires |
| Setup, func, SS, global route | 0 ps | +22.1 ps | `make grt`, global-route wires |
| Hold at FF, global route | 0 ps (8 ps uncertainty) | +6.2 ps | `make grt` |
| Port registers against the mean clock arrival | 30 ps (5% of the period) | -19.2 to +22.0 ps at SS | `make grt` |
| Global-route overflow | 0 | 67 tracks (open) | `make grt` |
| Setup and hold at sign-off, both modes | 0 ps | not measured | no routed layout yet |
| SLVT share | 28% of cells at most | 5.9% | `scripts/check_vt.tcl`, placed design |
| Utilization at floorplan | 56% | 56.1% | `make check-floorplan` |
| North band utilization | 60% at most | 54.5% | `scripts/check_bands.tcl`, placed design |
| Strap share | M5, M6 15%, M7 30% of tracks | M5 6.6%, M6 8.6%, M7 11.6% | `scripts/check_straps.tcl`, placed design |
| Static IR drop | 3% per rail | not measured | no routed layout yet |
| No shape above M7 | none | not measured | no GDS yet |
| Equivalence, placed netlist to RTL | proved | proved | `make equivalence` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 17 of 20 (85%) | `signoff run --only mutants` in `make ci` |

## What is closed and what is open

Closed: the specification and interface (`doc/plan.rst`, `doc/interface.rst`), the review table
(`doc/design_review.rst`), the Murphi models of the credit protocol and the pipeline (`make model`,
`doc/models.rst`), the RTL of every unit at full size, the self-checking testbench with its reference model (twelve
runs, all passing, mutants above both bars), constraints for both modes, the seven-metal technology script,
synthesis, floorplan, power grid, scan insertion and stitching, placement, a designed clock tree, global routing,
the equivalence proof of the placed netlist, a scan shift simulation through all 17 chains and a four-state reset
simulation.

Open, each with its figure in `signoff/pending` or above:

- detailed routing, GDS and every sign-off check that needs them; detailed routing waits for a global route
  without overflow (67 tracks remain, around the residue macros of slices 3 and 5; runs differ by tens of tracks
  with small upstream changes, `runs/global-route-56.rst`);
- the design is 1.7 times the 80,000-cell estimate, and 163,000 cells after global route is above what a sign-off
  run is known to fit on this machine at ASAP7 (about 110,000 synthesized cells);
- a queue clear restarts the sequence numbers, and an APB reset alone leaves the APB registers at defaults while the
  core keeps its configuration; both are documented rules (`doc/design_review.rst`, S7 and S8).

LANES is 2. One lane per input module gives 90,062 cells, nearer the 80,000-cell estimate, but takes only 8
descriptors per cycle, short of the 16 that the specification asks (`runs/trial-synthesis.rst`).

## Building and testing

The test command is `make ci` (what `.ci/run` runs). It runs the bench on the RTL and holds its figures to the
limits, runs the four-state simulation and the mutants check, synthesizes and places the full design, proves the
placed netlist equal to the RTL, shifts patterns through every scan chain, runs the early sign-off checks on the
placed design and the project's floorplan check, and shows each own check failing on a bad input. It prints
`N passed, M failed` last.

Other targets: `make` (synthesis to placement and a placement picture), `make cts`, `make grt`, `make route`,
`make sim`, `make model` (Murphi, outside CI), `make checks`. `build/` holds every result and is never committed.

Tools the project needs: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, Yosys, KLayout with its Python module, and `rumur` for the
models. The synthesis, place-and-route, simulation and equivalence tools, their versions and which step each runs
are listed in `tools/README.rst`.
