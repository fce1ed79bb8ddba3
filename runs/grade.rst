Release 2.0: the 1.10 GHz grade
===============================

Release 2.0 is the RTL of release 1.2 laid out again from synthesis with ``clk`` at 909 ps, on the outline, pins and
power grid of 1.2 (doc/plan.rst, The 1.10 GHz grade). ``make grade`` builds it in ``build/msd_grade`` from the
patched copy of ``make written-tree``, with the settings of ``flow/config.mk`` followed by those of
``flow/grade.mk``. The constraints are ``constraints/grade_func.sdc`` and ``constraints/grade_shift.sdc``, which set
the period and read those of 1.2. The stage figures below come from runs of the flow at 8 threads on this machine,
and each is repeatable at that count.

Trial
-----

The trial ran the 1.2 flow settings as they were, with only the period changed. Synthesis gave 132,059 cells
(24,291 um2), against 131,669 for 1.2, and said the clock was met with 1 ps to spare on its estimate of the layout.
The worst path of each group at placement, the clock tree and global route, by ``make grade-paths``
(``flow/path_groups.tcl``, slow corner, functional mode), beside the 952 ps flow of 1.0 at the same stage:

============================  ==============  ==============  ==============  ==============  ==============  ==============
Group                         Placement 952   Placement 909   Tree 952        Tree 909        Global route    Global route
                                                                                              952             909
============================  ==============  ==============  ==============  ==============  ==============  ==============
``im_valid``, ``im_desc`` in  +138.2          +53.6           +56.8           +20.6           +38.6           +14.2
``im_ready`` out              +48.6           +26.7           +85.3           +55.4           +50.2           +27.0
``mm_credit`` in              +371.9          +323.9          +284.0          +232.6          +275.9          +209.3
``om_credit`` in              +38.7           +10.3           +52.1           +60.7           +34.1           +27.7
``mm_*`` out                  +169.3          +101.1          +137.1          +91.8           +104.1          +93.4
pick loop                     +83.6           +71.0           +72.3           +58.3           +54.0           +36.5
allocator                     +10.8           -14.2           +40.8           +20.2           +29.5           +20.6
residue engines               +12.4           -25.1           +28.1           +22.2           +20.9           +16.5
macro reads                   +182.4          +139.1          +192.3          +118.3          +172.1          +184.6
macro writes                  +156.9          +106.4          +101.9          +109.5          +79.0           +55.9
``clk`` to ``pclk``           +604.8          +633.1          +441.4          +467.8          +392.1          +426.2
``pclk`` to ``clk``           +281.2          +260.9          +269.2          +150.2          +155.5          +294.2
============================  ==============  ==============  ==============  ==============  ==============  ==============

Slack in ps. The APB ports keep about 4 ns in both runs. Every group met 909 ps after the tree, so timing needed no
change of its own. The worst paths are the ones that lose the whole 43 ps: an IM's ``im_valid`` into its link
register (``g_in[13].u_in_port.lk_desc``, +14.2 ps at global route) and ``im_ready`` behind the core reset
register. After the tree the repair had to fix 619 endpoints against 163 at 952 ps, and resized 56,194 cells
(31,471 of them to another threshold) against 27,208.

What did not meet was the global route. It ended 21 tracks over the adjusted capacity on 21 edges, against 6 for
the 952 ps flow, mostly on M2 inside the allocator (x = 274 to 314 um, y = 33 to 52 um) and below two queue banks.

Cause and fixes
---------------

The excess comes from placement, not from the later repairs. A fresh global route of each stage's database with
the flow's layer settings gives:

===========================  ==========  ==========
Database                     952 ps      909 ps
===========================  ==========  ==========
placement                    1           25
global route stage           5           49
===========================  ==========  ==========

At 909 ps the timing-driven placement worked against worse slack (-71 ps at global placement against -21 ps), and
its routability rounds stopped with the top 5% of horizontal demand 7.4% over the target, against 3.1% at 952 ps.
The overflowing edges lie where the allocator's cells fill only 31 to 41% of the area (10 um bins), so the demand is
the wiring that crosses the allocator, not its cells' pins. On the trial's routed database a fresh route with M2 at
25% reserve instead of 30% gave 25 tracks in place of 49, with M4 at 5% in place of 10% it gave 51, and with routing
blind to timing 49: M2 alone binds.

Three changes followed, each judged at global route:

1. The placer's swelling of cells aims at 0.9 of the router's capacity instead of 1.0
   (``GLOBAL_PLACEMENT_ARGS``), since placement ended over its target.
2. Cells in the 5 um below each queue bank, over its width and 12 um beyond its pin edge, are held to half density
   during global placement (``flow/grade_place.tcl``). Wires that pass under a pair of banks between two slices
   cross there, and it held the overflow that the first change left. The blockages go again after global
   placement (``flow/grade_place_end.tcl``), because the fixed taps inside them fail detailed placement's check.
3. M2 keeps 20% of its tracks at global route instead of 30% (``flow/grade_grt.tcl``), since M2 alone binds and the
   allocator's sparse cells need few M2 tracks for their pins. Detailed routing then checks that the pins are still
   reached.

================================  ===========  ========  =========  =========  ========  ======  ========
Run                               Overflow     Overflow  WNS, grt   Hold FF    Cells     SLVT    Hold
                                  (first       (tracks)  (ps)       (ps)                 (%)     buffers
                                  route)
================================  ===========  ========  =========  =========  ========  ======  ========
952 ps, flow of 1.0               6            6         +20.9      +8.7       155,827   5.0     6,852
trial, settings of 1.2            60           21        +14.2      +8.4       155,459   6.8     6,680
1: swelling to 0.9                34           5         +12.1      +7.5       155,771   7.8     6,602
2: and rows below the banks       56           3         +21.8      +7.7       157,012   10.2    7,126
   at half density
3: and M2 reserve 20%             12           1         +14.7      +7.7       156,985   8.6     7,136
================================  ===========  ========  =========  =========  ========  ======  ========

The first route is the stock step's full route, before the repairs of the global route stage and their incremental
routes. The third run is the committed flow. It ends 1 track over on one edge with free tracks, 11 um east of the pin
edge of slice 4's west queue bank and just below the banks, so the rule of a route without overflow stays open in
``signoff/pending``, and detailed routing starts from it as from the 1.05 GHz route.

The spread from run to run is larger than the last steps. With the settings of the second run, placement seeds 2
and 3 ended at 8 and 11 tracks, and with the half-density rows reaching 16 um beyond the pin edges instead of 12
(the third run's edge lies just outside them) the route ended at 15. A route without overflow would need room that
outlasts that spread, such as a taller allocator region, and the outline and pins are fixed.

Threshold voltage and hold
--------------------------

No rule places SLVT by hand. The flow's repairs swap a cell to SLVT when it is on a path that misses, as in 1.2, and
flops and clock buffers stay LVT (the first threshold named). The committed flow ends with 8.56% SLVT of 158,316
cells (``scripts/check_vt.tcl``), against 4.91% for 1.2 and the limit of 28%. Hold is repaired with the kit's delay
cells as in 1.2: 7,136 hold buffers at global route, against 6,852.

Final stage
-----------

Detailed routing took 59 s and left 0 violations and 6 wiring faults, which the ECO stage's route repaired
(``eco_route.log``). The final report (``make grade`` at this commit):

===============================  =====================  =====================
Figure                           1.2 (952 ps)           2.0 (909 ps)
===============================  =====================  =====================
setup, func, SS                  +37.3 ps               +27.2 ps
hold, FF                         +8.4 ps                +7.2 ps
cells                            156,670                157,042
cell area                        23,701 um2             23,701 um2
SLVT                             4.9%                   8.6%
router DRC, wiring faults        0, 0                   0, 0
===============================  =====================  =====================

And the groups on the final layouts (1.2 from ``make written``, extracted wires):

============================  ==========  ==========
Group                         1.2         2.0
============================  ==========  ==========
``im_valid``, ``im_desc`` in  +39.9       +35.5
``im_ready`` out              +110.9      +34.0
``mm_credit`` in              +284.5      +218.9
``om_credit`` in              +84.1       +75.4
``mm_*`` out                  +127.6      +93.0
pick loop                     +88.3       +73.9
allocator                     +48.1       +31.2
residue engines               +37.3       +27.2
macro reads                   +183.2      +117.6
macro writes                  +89.8       +94.3
``clk`` to ``pclk``           +384.0      +487.6
``pclk`` to ``clk``           +143.8      +208.3
============================  ==========  ==========

The pick loop keeps 74 ps at 909 ps. The residue engines' path from the head pointer into ``head_entry`` is the
worst of the layout.

Sign-off
--------

``make signoff LAYOUT=grade SIGNOFF_RECORD=--record`` ran from a clean clone of 43c2014, with an empty build folder
and the locked limits beside it, the machine to itself. It built the grade and the 1.2 layout at 8 threads, then ran
the whole sign-off of ``signoff/msd_grade.toml`` at 3 jobs beside the 12 own checks on the grade's layout, and ended
after 8,623 s with exit 0. The grade's flow reproduced the figures above exactly (1 track of overflow, +27.2 ps,
157,042 cells). The report (``build/signoff/msd_grade``), in the order the checks ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 69 s
    PASS  placement    4 of 4 items passed, 95 s
    PASS  structure    7 of 7 items passed, 122 s
    PASS  design       14 of 14 items passed, 155 s
    PASS  grid         7 of 7 items passed, 366 s
    PASS  equiv        6 of 6 items passed, 397 s
    PASS  frozen       4 of 4 items passed, 501 s
    PASS  lvs          7 of 7 items passed, 1115 s
    OPEN  coverage     1 of 2 items passed, 1328 s
    PASS  crossings    7 of 7 items passed, 1431 s
    PASS  rtl          7 of 7 items passed, 2046 s
    PASS  power        4 of 4 items passed, 2235 s
    OPEN  bench        15 of 16 items passed, 2349 s
    PASS  electrical   13 of 13 items passed, 2408 s
    PASS  parasitics   3 of 3 items passed, 2414 s
    PASS  slack        36 of 36 items passed, 2420 s
    PASS  corners      11 of 11 items passed, 2420 s
    PASS  macros       11 of 11 items passed, 2431 s
    PASS  ir           2 of 2 items passed, 2521 s
    OPEN  mutants      0 of 1 items passed, 2648 s
    OPEN  gatesim      22 of 24 items passed, 3989 s
    PASS  routing      6 of 6 items passed, 4202 s
    PASS  drc          3 of 3 items passed, 4946 s
    PASS  exceptions   3 of 3 items passed, 7737 s
    PASS  clocks       16 of 16 items passed, 7738 s
    PASS  constrained  19 of 19 items passed, 7738 s
    PASS  sdc          23 of 23 items passed, 7739 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN msd-1g10 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable:
    antenna, rebuilt, levels, faults, record

All four open checks fail on the ``core_reset`` run alone (next section), in the RTL, the synthesized and the final
netlist alike. Everything else passed. The own checks, from ``build/signoff/own/summary.txt``, all passed:
check-floorplan, check-floorplan-selftest, check-routed, checks-selftest, equivalence (EQUIVALENT, exit 0),
equivalence-selftest, scan-sim (17 chains, 29,265 flops, no mismatch), scan-sim-selftest, fourstate,
fourstate-selftest, handoff and handoff-selftest.

==================================  ======================  ======================
Figure                              1.2 (7478b77, 952 ps)   2.0 (43c2014, 909 ps)
==================================  ======================  ======================
setup, func, SS / TT / FF           +49.2 / +157.6 /        +42.4 / +135.9 /
                                    +195.2 ps               +167.4 ps
hold, func, SS / TT / FF            +22.4 / +13.1 /         +22.2 / +12.9 /
                                    +8.0 ps                 +7.2 ps
setup, shift, SS                    +195.7 ps               +239.1 ps
clock skew, port registers at SS    35.0 ps, 17.6 ps (1.0)  28.4 ps, 13.9 ps
power at TT, workload run           203.3 mW                211.4 mW
register files, clock, leakage      135.7, 23.1, 3.0 mW     140.9, 23.6, 3.1 mW
static IR drop, VDD and VSS         1.46%, 1.14%            1.52%, 1.18%
own IR estimate, VDD and VSS        1.69%, 1.54%            1.77%, 1.87%
cells placed, SLVT                  157,944, 4.91%          158,316, 8.56%
hold buffers                        7,301                   7,136
wire                                1,452,534 um (1.0)      1,537,601 um
rtl points on random cycles         17 of 92,542            12 of 92,542
==================================  ======================  ======================

Leakage at TT is 3.06 mW against 3.0 mW, though the SLVT share rose from 4.91 to 8.56%. The figures marked 1.0
come from the clean run of 7cb4ada (doc/integration.rst), whose clock tree and wires 1.2 keeps apart from its ECO. The own IR estimate splits the
drop by layer: VDD 4.93 mV on M5, 2.20 mV at the vias and 1.55 mV on M1; VSS 2.21 mV on M1, 2.11 mV at the vias,
1.64 mV on M5 and 0.63 mV on M6. The DRC deck ran on 110 of the die's 550 windows, as sign-off samples them, and the
other windows were not checked.

The bench at 909 ps
-------------------

Sign-off runs the bench at the first clock's period, so the grade's configuration runs it at 909 ps (the bench
rounds the half period to 1 ps, so ``clk`` runs at 910 ps). Eleven of the twelve runs pass with dispatch latency 7,
credit latency 3 and 16 descriptors per cycle. The ``core_reset`` run fails with two bench errors and no model
error::

    ERROR 1859.0 ns: core reset: MM 6 reached only 0 cells, its capacity was not exercised
    ERROR 2648.9 ns: core reset: MM 6 reached only 0 cells, its capacity was not exercised
    0 model errors, 2 bench errors

The run holds MM 6 full and, after each core reset and the APB reads that follow it, clears its peak count of MM 6
and watches 600 cycles for the count to reach the capacity again. At 952 ps MM 6 is still filling when the count is
cleared. At 909 ps the reset ends about 38 ns earlier against ``pclk``, MM 6 has taken its 50 cells before the
clear, and no further cell reaches it, so the peak stays 0. Counting the dispatches at the ports, MM 6 takes
exactly 50 cells after each reset at both periods, so its capacity holds. The bench is locked, so the run stays
failing at 909 ps, open in ``signoff/pending``. Sign-off's coverage, mutant and gate-level checks need every run to
pass on the unchanged design, and fail for the same run. The RTL is that of release 1.2, whose coverage (100% of
lines, 99.68% of branches) and mutants (30 of 30, 17 of 20) pass at 952 ps, as CI repeats.

``make bench-probes`` counts the three meeting cases of runs/eco-written.rst in every run at both periods, with
probes on a copy of the RTL (``tests/cases/meeting_probes.patch``):

==========  =====================  =====================  =====================
Run         Transfers with two     Writes at the start    The core's own error
            or more flags          edge of a transfer     answer (T3)
==========  =====================  =====================  =====================
random 1    1, 1                   0, 0                   0, 0
core_reset  0, 0                   0, 0                   1, 1
apb_reset   13, 13                 1, 1                   0, 0
==========  =====================  =====================  =====================

Each cell gives the count at 952 ps and at 909 ps. The other nine runs reach none of the three. No case is lost at
909 ps.

What failed and what was not checked
------------------------------------

- The global route of the committed flow ends 1 track over, against the target of none. Three attempts missed it
  (5, 3 and 1 track), and the spread between runs (3 to 15 tracks for small changes) is larger than the last gain.
  Two diagnostic placements, each taken only to a fresh global route of the placed design, showed the timing
  weights of placement to be part of the cause: without timing-driven placement the placed design gave 10 tracks,
  with the nets' timing weights capped at 2 instead of 5 it gave 22, and the committed flow's placement gives 31.
  Neither was taken further, since placement without timing weights ended 411 ps short at detailed placement.
- The bench's ``core_reset`` run fails at 909 ps, and with it sign-off's coverage, mutants and gate-level checks,
  so no coverage or mutant figure stands for the grade itself. The RTL is that of 1.2, whose figures at 952 ps
  stand.
- CI runs the grade's flow to detailed routing, its early sign-off and its bench, and leaves its final stage, its
  routed checks, its own checks and its whole sign-off to ``make signoff LAYOUT=grade``.
