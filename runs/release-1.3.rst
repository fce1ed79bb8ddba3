Release 1.3: layout and clean sign-off
======================================

Release 1.3 is the RTL of release 1.2, with the patches of the two ECOs applied in the tree, the mends of the APB
slave (T5) and of the copy decision (T6), and the power grid fed at its M7 strap ends (T7, runs/ir-edge-feed.rst),
laid out again from synthesis with the flow of the Makefile. The bench runs of the mends are in runs/mends.rst.

Global route
------------

The first run of the full flow with the mended RTL and the new grid (4601879) stopped at the route gate::

    timing grt, func: wns 16.9 ps, tns 0.0 ps, hold slow 21.6 ps, hold fast 6.8 ps
    overflow grt: 74 tracks on 72 gcell edges
    route: overflow of 74 tracks

The router's congestion table put 77 of the 102 congested edges on M2, and the picture put them in and west of the
allocator's region, where the 1.0 route had also overflowed (runs/global-route-zero.rst), and not at the new edge
straps. The M7 straps now take 29.37% of the layer, which leaves fewer M7 tracks for the crossbar's vertical wires.
The grid's own runs, on the netlist before the copy-decision mend, had ended at 34 tracks on the old grid and at 15
and 45 on the new one, so the spread of that region is wide, and the grid's share in the 74 tracks was not
separated. The placement of the 1.10 GHz grade had met the same M2 overflow in the same region
by swelling cells to 0.9 of the router's capacity (runs/grade.rst, attempt 1), and ``flow/config.mk`` now does the
same (aa51b96):

===============================  ====================  ====================
Figure                           stock placement       cells swelled to 0.9
===============================  ====================  ====================
global route overflow            74 tracks, 72 edges   22 tracks, 22 edges
global route WNS, hold at FF     +16.9 ps, +6.8 ps     +16.5 ps, +6.7 ps
final WNS, hold at FF (flow)     not routed            +25.0 ps, +7.3 ps
router DRC, wiring faults        not routed            0, 0
cells                                                  156,967 (7,135 hold)
===============================  ====================  ====================

Every one of the 22 edges has free tracks, and detailed routing ends with no violation. The route stays listed in
``signoff/pending`` (``global_route_overflow``). A second run of the flow at 8 threads repeated the figures exactly.

CI
--

``.ci/run`` on a clean clone of 7550b0b passed all 20 steps in 1,579 s. Sign-off's placement, macros, grid, routing,
slack, electrical, bench and goals checks passed on the routed layout, and the own checks gave strap shares of
13.62%, 11.19% and 29.37% on M5, M6 and M7, SLVT 8.32% of 158,241 cells, the north band at 56.63% placed and
62.40% routed, no shape above M7, and every M7 strap fed at both die edges. The own IR estimate reads 9.84% on VDD
and 9.94% on VSS at 398.4 mW (reported, not judged).

Clean sign-off
--------------

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone of ff55c85 with an empty build folder and the locked
limits beside it. Every stage was rebuilt at 8 threads and repeated the figures of the runs above, the whole
sign-off ran at 3 jobs (signoff 1.6d), and the 12 own checks ran beside it. The target ended after 7,546 s with
exit 0::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 834 s
    PASS  lvs          7 of 7 items passed, 1443 s
    PASS  slack        36 of 36 items passed, 1870 s
    PASS  bench        16 of 16 items passed, 1895 s
    PASS  power        4 of 4 items passed, 2290 s
    PASS  ir           2 of 2 items passed, 2600 s
    PASS  gatesim      24 of 24 items passed, 4489 s
    PASS  drc          3 of 3 items passed, 5495 s
    PASS  mutants      2 of 2 items passed, 6003 s
    PASS  sdc          23 of 23 items passed, 7128 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS msd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 12 of 12 passed

The IR check fed each net over its pin squares alone::

    ir | drop/VDD | 2.5509 % (at most 3), 17.9 mV at g_res_ram[0].u_res_ram.u_macro.macro (93.285, 18.24)
    ir | drop/VSS | 2.6466 % (at most 3), 18.5 mV at g_res_ram[0].u_res_ram.u_macro.macro (93.285, 18.24)
            note: static, with ideal supplies: VDD over its 224 pin shapes on M7; VSS over its 226 pin shapes on M7

=================================  ==========================  ==========================
Figure                             Release 1.2 (7478b77)       Release 1.3 (ff55c85)
=================================  ==========================  ==========================
setup, func, SS                    +49.2 ps                    +33.2 ps
hold, FF                           +8.0 ps                     +6.7 ps
shift, setup at SS                 +195.7 ps                   +278.5 ps
cells synthesized, placed          131,669; 157,944            132,159; 158,241
wire                               1,452,534 um (release 1.0)  1,564,896 um (M7 54,541 um)
power at TT, workload run          203.3 mW                    204.3 mW
IR drop VDD, VSS                   1.46%, 1.14% along the      2.55%, 2.65% from the strap
                                   straps                      ends
port registers, clk at SS          17.6 ps                     21.3 ps (limit 47.6 ps)
coverage, lines and branches       100%, 99.68%                100%, 99.68%
mutants, all and control           30 of 30, 17 of 20          30 of 30, 17 of 20
``rtl`` points on random cycles    17 of 92,542                16 of 92,542
=================================  ==========================  ==========================

Both new bench runs passed on the RTL and on the synthesized and final netlists: ``reset_during_access`` with 11
accesses, none past the bound and the latest 3.9 ``pclk`` cycles after ``rst_n`` fell, and ``hot_om_order`` with
58,517 descriptors accepted in 8,000 cycles, 115,640 copies delivered, a drained switch and a longest residue wait
of 38 cycles. The setup slack fell by 16 ps against 1.2, which kept the 1.0 placement. The wire grew by 7%, since the
cells swell in global placement. The DRC deck ran on 110 of the die's 550 windows, as sign-off samples them, and
``rtl`` left 16 compare points on random cycles, which the equivalence checker's own run proved with the rest.
