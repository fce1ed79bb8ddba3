# Linsang-MSD

Linsang-MSD is the multicast dispatcher of a buffered three-stage Clos switch (12.8 Tb/s, 32 ports of 400G,
256-byte cells, eight input, middle and output modules). Every cycle it takes up to 16 cell descriptors from the
input modules, chooses a middle module for each from counters of occupancy and output-module credit, keeps the state
of 256 multicast queues per input module, and releases the copies that could not go at once as output credits
return. It is one flat block, `msd`, on ASAP7 cut to seven metals, clocked at 1.05 GHz (952 ps) with an APB
configuration port on its own 100 MHz clock, and holds 20 register-file macros.

![Placement of msd](doc/placement.png)

The picture is the placed design (queue-state macros along the north edge, residue macros on the south edge, the
allocator in the light area at the centre).

## Status

Not signed off. The full-size design (LANES = 2) is written, its testbench passes, and it is placed. Clock tree,
routing, GDS and a whole sign-off run are still to come. Figures below come from commit `d39ba37`, built from a clean
clone by `make ci` (run `ci-d39ba37`, `runs/ci-placement.rst`), unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 16 descriptors per cycle | 16.000 | bench `+test=workload` |
| Dispatch latency | 7 cycles at most | 7 | every bench run |
| Credit latency | 3 cycles at most | 3 | every bench run |
| Cells | about 80,000 (sign-off bar 240,000 synthesized) | 128,336 synthesized, 141,954 placed | `make synth`, `make place` |
| Placed timing, func, SS, 952 ps | WNS -48 ps at placement | WNS +18.1 ps, TNS 0 | `make place`, detailed placement |
| Setup and hold at sign-off, SS and FF | 0 ps | not measured | no routed layout yet |
| Shift mode, 5 ns | 0 ps | not measured | no routed layout yet |
| SLVT share | 28% of cells at most | 12.3% | `make place`, placed design |
| Utilization at floorplan | 56% | 62.4% (open) | `make check-floorplan` |
| Strap share | M5, M6 15%, M7 30% of tracks | M5 6.6%, M6 8.4%, M7 11.6% | `scripts/check_straps.tcl` on the placed design of db16ff0 |
| Static IR drop | 3% per rail | not measured | no routed layout yet |
| No shape above M7 | none | not measured | no GDS yet |
| Equivalence, placed netlist to RTL | proved | proved | `make eqcheck` |

## What is closed and what is open

Closed: specification and interface (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`),
the Murphi models of the credit protocol and the pipeline (`make model`, `doc/models.rst`), the RTL of every unit at
full size, the self-checking testbench with its reference model (eleven runs, all passing), constraints for both
modes, the seven-metal technology script, synthesis, floorplan, power grid, scan insertion and placement, and the
equivalence proof of the placed netlist.

Open, each with its figure in `signoff/pending`:

- clock tree, routing, GDS, and every sign-off check that needs them;
- mutants: the bench catches fewer than the required share (see `signoff/pending`);
- utilization at the floorplan is above the 56% target, because the outline was sized from the first synthesis
  before scan flops were swapped in; it is resized once the RTL is frozen;
- the north band is above its planned 60%.

LANES is 2. One lane per input module gives 90,062 cells, nearer the 80,000-cell estimate, but takes only 8
descriptors per cycle, short of the 16 that the specification asks (`runs/trial-synthesis.rst`).

## Building and testing

The test command is `make ci` (what `.ci/run` runs). It runs the bench on the RTL and holds its figures to the
limits, runs the mutants check, synthesizes and places the full design, proves the placed netlist equal to the RTL,
runs the early sign-off checks on the placed design and the project's floorplan check, and shows each own check
failing on a bad input. It prints `N passed, M failed` last.

Other targets: `make` (synthesis to placement and the picture), `make sim`, `make model` (Murphi, outside CI),
`make checks`. `build/` holds every result and is never committed.

Tools the project needs: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, Yosys, KLayout with its Python module, and `rumur` for the
models. The synthesis, place-and-route, simulation and equivalence tools, their versions and which step each runs
are listed in `tools/README.rst`.
