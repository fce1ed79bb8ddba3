Trial global route
=================

The clocked design of ``runs/trial-clock-tree.rst`` was routed globally on M2 to M7 with ``make grt``: the stock
step with ``flow/grt.tcl`` ahead of it, then repair of slew, setup and hold on global-route wires at both corners,
and an incremental route of what repair changed. ``flow/grt.tcl`` sets the layer adjustments for this step alone,
so placement keeps the platform's 0.25. It also routes once to measure the clock taps on routed wires and delays
the earlier ones, since the clock wires of the middle slices come out longer where the lane buses cross. Detailed
routing was not started, because the global route ends with overflow (``make route`` refuses it and says so:
``route: overflow of 131 tracks``).

Result
------

::

    timing grt, func: wns -10.9 ps, tns -10.9 ps, hold slow 18.4 ps, hold fast 7.2 ps
    clock grt slow: 27531 registers, arrival 345.3 to 392.9 ps, mean 366.2 ps; 2641 port registers -14.5 to +14.4 ps
    clock grt fast: 27531 registers, arrival 216.8 to 246.9 ps, mean 231.1 ps; 2641 port registers -11.5 to +10.5 ps
    cells grt: 157403, area 23223 um2, SLVT 7.9%, hold buffers 13197
    overflow grt: 131 tracks on 128 gcell edges

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              767935        323161           42.08%             2 /  0 / 110
    M4             1123356        645773           57.49%             1 /  0 / 26
    M6              941988        538817           57.20%             1 /  0 / 46
    Total          6091332       2493904           40.94%             4 /  3 / 190

The table is the first route. Repair and the incremental route leave 128 gcell edges one or two tracks over their
adjusted capacity, 112 of the tracks horizontal. They lie in slices 3 and 5 with few exceptions: along the west
edges of the residue macros of those slices, where their pins face, in the middle band above them (94), in the
south band beside them (15), and in the north band over the queue-macro column between slices 2 and 3 (12). The
tightest gcell, at the pin edge of the residue macro of slice 5 on the south edge, is 124% of what detailed
routing can fill.

Nets whose guides cross each cut on the horizontal layers, against the tracks there that are free of macros and
straps (``reports/cuts_grt.rpt``), with the placement's first route for comparison:

=====================  ========  ============  ============  ============  ==============  ==============
Cut                    x (um)    M2            M4            M6            all, placed     all, grt
=====================  ========  ============  ============  ============  ==============  ==============
centre, queue column   229.0     621 / 1383    823 / 1280    968 / 1380    2305 / 4043     2412 / 4043
queue column 1|2       115.6     652 / 1383    733 / 1280    899 / 1380    2234 / 4043     2284 / 4043
queue column 5|6       342.4     469 / 1383    633 / 1280    718 / 1380    1709 / 4043     1820 / 4043
residue, slice 3       200.6     658 / 1507    951 / 1396    952 / 1380    2439 / 4283     2561 / 4283
residue, slice 5       314.0     732 / 1507    887 / 1396    913 / 1380    2472 / 4283     2532 / 4283
open, slice 2          143.9     938 / 2126    1263 / 1980   838 / 1380    2912 / 5486     3039 / 5486
open, slice 6          370.7     576 / 2126    730 / 1980    509 / 1380    1726 / 5486     1815 / 5486
=====================  ========  ============  ============  ============  ==============  ==============

No cut is over its capacity. M6 carries 66 to 70% of its free tracks at the cuts through slices 3 to 5, and M4
68% at the residue cut of slice 3. The tree, the hold buffers and repair add 2 to 7% to the demand of placement.

Causes of the overflow
----------------------

The nets through the overflowing gcells of the first run were read back from the congestion report. Most were
repair buffers on long nets (20,227 crossings of about 30,000): the lane buses and the view broadcast, which run
the whole length and meet the allocator in slices 3 and 4. Lane logic (1,721), queue state (1,195), the
``mm_desc`` and ``mm_link`` outputs and 767 clock nets followed. The hold buffers counted 156. The overflow is
therefore wire demand along the long axis in the middle of the die, the risk that the specification's track
budget names, and it peaks where the residue macros of slices 3 and 5 block M1 to M4 in the south band and the
back-to-back queue macros block them in the north band.

Four script changes brought the last overflow from 2,748 to between 64 and 131 tracks:

- The layer adjustments keep 0.30 on M2 and 0.25 on M3 for pin access and rails, and 0.10 on M4 and M6 and 0.15
  on M5 and M7, whose straps the router already counts as blockages.
- The wider spacing rule of the clock nets covers the trunk only, where the tree builder had given it to half the
  levels of every slice tree, on M4 and M6 where the buses cross.
- The hold margin fell from 10 to 5 ps, which saved some 3,800 hold buffers.
- The taps were evened out again on routed wires, which shortened the clock skew at global route.

=================================================  ==========  ==========  ========  ==========  ===========
Run                                                First       After       WNS       Hold fast   Port
                                                   route       repair      (ps)      (ps)        registers
=================================================  ==========  ==========  ========  ==========  ===========
M2 0.50, M3 0.35, above 0.15, margin 10 ps         3,789       2,748       -4.9      -0.1        -18.8/+45.7
M2 0.35, M3 0.25, above 0.15                       1,083       818         -         -           -
M4 and M6 at 0.10                                  264         187         -         -           -
M2 at 0.30                                         185         115         -         -           -
hold margin 5 ps                                   191         157         -4.9      7.1         -17.2/+26.9
spacing rule on the trunk only                     162         81          -27.3     7.2         -15.0/+25.2
taps evened out on routed wires                    164         67          -7.1      7.0         -13.3/+15.4
scan_en trunk                                      164         64          -7.9      7.0         -12.3/+16.7
queue banks clocked one level earlier (final)      190         131         -10.9     7.2         -14.5/+14.4
=================================================  ==========  ==========  ========  ==========  ===========

M2 at 0.25, the platform's value, left 54 tracks, and a route that ignores timing left 46 with a WNS of -10.2 ps.
Neither was kept. The router ended its rounds after 23 to 26 whatever limit it was given, and none of the
adjustments tried that keep a reserve for pin access cleared the overflow. Small changes upstream move the last
overflow by tens of tracks either way, as the last two rows show: the final run has 2,200 cells fewer and twice
the overflow. Repeated runs of one input give the same figures.

Failing paths
-------------

One endpoint fails at the slow corner, by 10.9 ps: the write data of the residue macro of MMs 4 and 5
(``g_res_ram[2]``, ``wdata_in[36]``) from the insert-queue read pointer ``g_mm[5].u_residue.queue_read``. The
pointer selects one of 16 entries through 16 gates, and two hold buffers for the macro's hold time follow (802 ps
after the clock-to-output). The macro asks 50 ps of setup, and its clock comes 37 ps before the pointer's::

    g_mm[5].u_residue.queue_read[2]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)      459.5
    _136637_/Y (OR2x4_ASAP7_75t_SL)                                           869.3
    _155752_/Y (AND3x1_ASAP7_75t_L)                                          1133.3
    hold20916/Y (BUFx2_ASAP7_75t_SL)                                         1230.7
    g_res_ram[2].u_res_ram.u_macro.macro/wdata_in[36] (fakeregfile_64x64)     1261.6
    data required time                                                       1250.7
    slack (VIOLATED)                                                           -10.9

The run before gave one failing endpoint by 7.9 ps: ``om_credit[17]`` enters on the east edge and runs 336 um to the
credit input register of MM 2 in slice 2, through four repair stages (208 ps of buffers, 90 ps of wire), against
the 402 ps that the 520 ps input budget leaves. That register was clocked 36 ps ahead of the mean arrival that the
budget counts from. The specification allows a relay register at the east edge for these credits.

In the run with the rule on the trunk only, ``u_csr.queue_lane`` to ``u_csr.queue_word`` failed by 27.3 ps. The
two registers lie 41 um apart, but the 64-bit select of the queue words of the 16 lanes runs 393 um, through 8
gates and 318 ps of wire, and the launching register was clocked 56 ps after the capturing one. Evening out the
taps on routed wires mended it, but the path has no slack to spare. Registering a per-bank select next to the queue
state, as the counter reads already do, would take it off the crossing.

Changes proposed outside these scripts, none made:

- ``msd_residue``: the write data of the oldest queued entry registered one cycle ahead of its write turn, so that
  the 16-entry select does not meet the macro's setup in the same cycle. The write turn comes every second
  cycle, so the register can load in the cycle between.
- ``om_credit`` relay registers at the east edge, one per MM, ahead of ``g_mm[m].u_counters.om_credit_reg``.
- ``msd_csr``: the queue-word return selected in two registered stages, per IM next to ``msd_queue_state`` and then
  in the csr, like the counter reads.
- The lane buses and the view broadcast set the overflow in slices 3 and 5. The relay registers that the
  specification allows on the lane buses would let repair drop many of its buffers on them.
- Floorplan: the residue macros of slices 3 and 5 draw some 200 pins out of their west edges into the south band,
  where the overflow gathers. A wider keep-out on that edge, or the macros turned so that their pins face the
  middle band, would give those wires room.

Not checked
-----------

Detailed routing, extraction and sign-off timing were not run. The picture ``doc/layout.png`` shows the placed
cells of this stage (flops dark blue, clock buffers orange, hold buffers green, macros grey) and the 128
overflowing gcell edges in red (3 um squares around each).
