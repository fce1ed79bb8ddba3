=============================
Linsang-MSD integration notes
=============================

``msd`` is delivered as one flat hard block on ASAP7 cut to seven metals. It sits in the channel between the IM and
MM buffer rows with its long axis along the channel. The north edge faces the input modules, the south edge the middle
modules, the east edge the output modules, whose credits enter there, and the west edge the APB master, with the scan
ports beside it. The block is built and signed off in orientation R0, and slice ``i`` (counted from the west) serves IM
``i`` on the north edge and MM ``i`` on the south edge, so IM ``i`` belongs above slice ``i`` and MM ``i`` below it.

The block is delivered as release 1.3, the RTL of release 1.2 with three faults mended and laid out again from
synthesis (README, Release 1.3). Its outline and signal pins are those of releases 1.0 to 1.2, since the pin script
is unchanged. Its supply pins and power grid are new (Supply below), and its placement, clock tree and scan chains
are its own. "Sign-off" stands for the whole sign-off run of the clean ``make signoff`` at ff55c85, whose report
also gives the clock figures, and "flow" for the final report of ``make final`` in that run. The strap share and the
project's own IR estimate come from ``scripts/check_straps.tcl`` and ``scripts/check_ir.tcl`` on the same routed
layout.

Release 1.3
===========

Seen from the chip, release 1.3 differs from 1.2 in the following ways.

* The supply pins are squares at both ends of each M7 strap on the north and south die edges, and the straps of each
  net are 4.32 um apart instead of 10.8 um (Supply pins below). The chip's straps must follow the new pitch.
* A core access in progress when ``rst_n`` falls ends with ``apb_pslverr`` at the latest 5 ``pclk`` cycles after
  ``rst_n`` falls, however long the core reset lasts (doc/interface.rst, Resets at the ports).
* Port copies leave the last credit of each OM pool to the residue engine, so a cell with one credit left toward an
  OM sends that copy by a release instead of in ``mm_copy``. OMs may keep a copy in its slot until every earlier
  cell of its queue has been delivered, and the dispatcher relies on one bound that the OM and MM set
  (doc/interface.rst, Credits).
* The APB inputs drive no second buffer, since the netlist comes from synthesis of the whole RTL, and their pin
  capacitance is that of the Liberty view. Port timing, clock arrival and the scan chains are those of the new
  layout (Clocks and Scan below).

================================  ==========================  ==========================
Figure                            Release 1.2 (7478b77)       Release 1.3 (ff55c85)
================================  ==========================  ==========================
cells placed (sign-off)           157,944                     158,241
setup, func, SS (sign-off)        +49.2 ps                    +33.2 ps
hold, FF (sign-off)               +8.0 ps                     +6.7 ps
port registers against the mean   -18.5 to +19.0 ps at SS     -13.2 to +19.0 ps at SS
static IR drop (sign-off)         VDD 1.46%, VSS 1.14% with   VDD 2.55%, VSS 2.65% from
                                  the straps held at the      the strap ends
                                  supply along their length;
                                  5.11%, 5.15% from their
                                  ends
static IR drop (own estimate)     VDD 1.69%, VSS 1.54%        VDD 9.84%, VSS 9.94% at
                                                              398.4 mW, reported
power at TT, workload run         203.3 mW                    204.3 mW
M7 straps of each net             10.8 um apart               4.32 um apart
scan chains                       17, 29,265 flops            the same lengths
                                  (chain 16: 341)
================================  ==========================  ==========================

The figures of release 1.2 come from its clean run at 7478b77, apart from the drop from the strap ends, which comes
from its grid rebuilt at 64e6d35 (runs/ir-edge-feed.rst). The port registers' figures come from the flow.

Release 2.0, the 1.10 GHz grade of the RTL of release 1.2, is deferred. Its last run, at 43c2014, is recorded in
runs/grade.rst, on the grid and pins of release 1.2.

Outline
=======

=====================  ===================================  =====================
Item                   Value                                Source
=====================  ===================================  =====================
die                    490.32 x 103.68 um (50,836 um2)      flow/config.mk
core                   486.0 x 97.2 um, from (2.16, 4.32)   flow/config.mk
                       to (488.16, 101.52)
margin, die to core    2.16 um north, east and west,        flow/config.mk
                       4.32 um south
slices                 eight of 60.75 um                    flow/floorplan.tcl
utilization            56.18% of the core at floorplan      README
=====================  ===================================  =====================

The 16 queue-state register files (8.36 x 33.6 um) stand on the north core edge at both edges of every slice, and
the four residue register files (8.36 x 28.0 um) on the south core edge at the centres of slices 1, 3, 5 and 7. The
pins keep clear of them, which is why the IM pins of a slice lie between its two queue macros and the east and west
pins lie below the north band.

Pins
====

The 2,601 signal pins lie on the die boundary, 0.024 x 0.084 um on M5 at the north and south edges and 0.084 x 0.024
um on M4 at the east and west edges. Positions are pin centres in die coordinates, taken from the routed DEF of the
clean run, which ``flow/pins.tcl`` places.

.. list-table::
   :header-rows: 1
   :widths: 8 6 20 44 14

   * - Edge
     - Layer
     - Pins
     - Order
     - Pitch (um)
   * - north
     - M5
     - ``im_valid``, ``im_desc``, ``im_ready`` (800)
     - links 0 to 15 from west to east, each as ``im_valid[l]``, ``im_desc[48l]`` to ``im_desc[48l+47]``,
       ``im_ready[l]``
     - 0.384 to 0.432
   * - south
     - M5
     - ``mm_*`` including ``mm_credit`` (1,616), ``clk``, ``rst_n``
     - MMs 0 to 7 from west to east, each in the order of the table below
     - 0.288 to 0.336 (MMs 0, 2, 4, 6), 0.192 to 0.240 (MMs 1, 3, 5, 7)
   * - east
     - M4
     - ``om_credit`` (64)
     - ``om_credit[0]`` at y = 5.772 up to ``om_credit[63]`` at y = 64.956
     - 0.912 to 0.960
   * - west
     - M4
     - APB, ``pclk``, ``presetn``, scan and test (119)
     - from south to north in the order of the west table below
     - 0.480 to 0.528

Each slice carries the pins of its IM and its MM. The odd slices leave a gap in the south pins where the residue macro
stands.

=====  ================  ======  ===================  ===  ====================  ====================
Slice  Core x (um)       Links   North pins x (um)    MM   South pins x (um)     No south pins x (um)
=====  ================  ======  ===================  ===  ====================  ====================
0      2.16 to 62.91     0, 1    13.212 to 51.852     0    2.796 to 62.268
1      62.91 to 123.66   2, 3    73.980 to 112.620    1    63.516 to 123.036     81.564 to 99.132
2      123.66 to 184.41  4, 5    134.700 to 173.340   2    124.332 to 183.756
3      184.41 to 245.16  6, 7    195.468 to 234.108   3    185.004 to 243.036    203.004 to 220.572
4      245.16 to 305.91  8, 9    256.236 to 294.876   4    247.308 to 305.244
5      305.91 to 366.66  10, 11  316.956 to 355.596   5    306.492 to 366.060    324.540 to 342.156
6      366.66 to 427.41  12, 13  377.724 to 416.364   6    367.308 to 426.780
7      427.41 to 488.16  14, 15  438.444 to 477.084   7    428.028 to 487.548    446.076 to 463.644
=====  ================  ======  ===================  ===  ====================  ====================

The pins of MM ``m`` follow in this order, each group in rising bit order:

==================  ==============  =====
Group               Bits            Pins
==================  ==============  =====
``mm_valid``        2m, 2m+1        2
``mm_desc``         96m to 96m+95   96
``mm_src``          8m to 8m+7      8
``mm_copy``         16m to 16m+15   16
``mm_link``         40m to 40m+39   40
``mm_link_valid``   2m, 2m+1        2
``mm_credit``       2m, 2m+1        2
``mm_rel_valid``    m               1
``mm_rel_ptr``      20m to 20m+19   20
``mm_rel_class``    8m to 8m+7      8
``mm_rel_src``      4m to 4m+3      4
``mm_rel_om``       3m to 3m+2      3
==================  ==============  =====

``clk`` is at x = 245.148 um and ``rst_n`` at x = 246.108 um on the south edge, between the pins of MMs 3 and 4.

The west pins run from south to north:

=================================  ===================
Pins                               y (um)
=================================  ===================
``apb_paddr[0]`` to ``[11]``       5.580 to 11.148
``apb_psel``                       11.628
``apb_penable``                    12.156
``apb_pwrite``                     12.636
``apb_pwdata[0]`` to ``[31]``      13.164 to 28.812
``apb_prdata[0]`` to ``[31]``      29.292 to 44.988
``apb_pready``                     45.468
``apb_pslverr``                    45.996
``pclk``                           46.476
``presetn``                        47.004
``scan_en``                        47.484
``test_mode``                      48.012
``scan_in[0]`` to ``[16]``         48.492 to 56.604
``scan_out[0]`` to ``[16]``        57.084 to 65.148
=================================  ===================

Supply
======

Supply pins
-----------

The block's supply pins are the ends of its M7 straps. ``VDD`` has 112 straps and ``VSS`` 113, each 0.544 um wide and
4.32 um from the next of its net, so the two nets alternate every 2.16 um. Every strap carries a pin square of
0.544 by 0.544 um at the north and at the south die edge, and no other part of it is a pin. The positions below are
strap centres from the routed DEF, and they follow from the offset of 1.08 um to the first
strap from the west core edge in ``flow/pdn.tcl``.

=====  ===================================  ===============================================
Net    Strap centres x (um)                 Pin squares
=====  ===================================  ===============================================
VSS    3.24 + 4.32k, k = 0 to 112           y = 0 to 0.544 and 103.136 to 103.68
VDD    5.40 + 4.32k, k = 0 to 111           y = 0 to 0.544 and 103.136 to 103.68
=====  ===================================  ===============================================

The seven-metal stack has no layer above M7, so the chip grid joins these straps on M7 itself, with straps at the same
x positions and width that meet them at the north and south edges. A chip grid with a period of 4.32 um per net and
the block's origin on that period meets every strap. The abstract obstructs M7 everywhere else over the outline, so
the chip's straps stop at the pin squares and no chip wire runs inside the block. Releases 1.0 to 2.0 carry the
earlier grid, 45 straps of each net at 10.8 um (``VSS`` at 7.56 + 10.8k, ``VDD`` at 12.96 + 10.8k), with pins over
the full height of the die.

Inside the block the straps feed M6 straps (0.288 um wide, 5.76 um pitch per net, with one more ``VDD`` strap 0.6 um
inside the south core edge and one more ``VSS`` strap 0.6 um inside the north edge), M5 straps (0.12 um, 2.7 um pitch
per net) and the M1 and M2 cell rails. The register files take their supply from M4 pins that join the M5 straps
crossing them.

Layers for signals
------------------

The block routes its signals on M2 to M7 and leaves no layer over its outline free. The abstract obstructs M1 to M7
over the whole outline, so the chip routes no wire across the block. Sign-off counts 54,541 um of the block's
1,564,896 um of wire on M7.

=====  ==========  ==================  ===========  ===========  =================
Layer  Direction   Strap width, pitch  Strap share  Limit        Left for signals
=====  ==========  ==================  ===========  ===========  =================
M5     vertical    0.12 um, 2.7 um     13.62%       15%          86.38%
M6     horizontal  0.288 um, 5.76 um   11.19%       15%          88.81%
M7     vertical    0.544 um, 4.32 um   29.37%       30%          70.63%
=====  ==========  ==================  ===========  ===========  =================

The share is the part of the layer's tracks over the core that a minimum-width wire cannot use beside a strap
(``scripts/check_straps.tcl``).

Static IR drop
--------------

The block's share of the IR-drop limit is the whole 3% per rail (21 mV at the typical 0.7 V), measured from the M7
strap ends at the north and south die edges, which are the only points the chip grid can reach. The chip grid's own
drop up to those ends is the chip's and adds to it.

Sign-off feeds each net over its pin squares, at the typical corner and at the power of the workload run, with
1.0 mW added to each register file (``signoff/msd.limits.toml``). The project's own estimate
(``scripts/check_ir.tcl``) feeds the same squares, with 10% activity on the inputs and the register files at their
Liberty power. Both rest on the register files' typical-only models and are estimates. The figures come from the
clean run at ff55c85:

=====  ===========================================  ==============================
Rail   Sign-off (204.3 mW)                         Own estimate (398.4 mW)
=====  ===========================================  ==============================
VDD    2.55% (17.9 mV, at a residue macro)          9.84% (68.9 mV)
VSS    2.65% (18.5 mV, at a residue macro)          9.94% (69.6 mV)
=====  ===========================================  ==============================

The own estimate takes nearly twice the workload's power and reads about three times sign-off's drop, so it is
reported and not judged, and sign-off's ``ir`` judges the limit. The grid of releases 1.0 to 2.0, measured from the
strap ends, drops 5.11% on ``VDD`` and 5.15% on ``VSS`` at 203.8 mW (rebuilt at 64e6d35, runs/ir-edge-feed.rst).

Clocks
======

=====  ============================  ==========  ==========  ======================================================
Clock  Pin                           func        shift       Relation
=====  ============================  ==========  ==========  ======================================================
clk    south edge, x = 245.148, M5   952 ps      5 ns        core logic, IM, MM and OM ports, scan chains 0 to 15
pclk   west edge, y = 46.476, M4     10 ns       5 ns        APB slave and scan chain 16, asynchronous to clk
=====  ============================  ==========  ==========  ======================================================

The block's ``clk`` tree is a trunk along the middle band with a tap per slice, balanced to a common latency
(``flow/cts.tcl``). The chip's tree must treat the block's insertion delay as part of its balance, so that the IM, MM
and OM registers across the boundary are clocked at the block's mean arrival. The timing models carry the insertion
delay as clock tree paths of ``clk`` and ``pclk``.

=====  ======  ============  ==================  ==========================  ==========
Clock  Corner  Mean arrival  Register arrivals   Port registers against the  Source
                             (ps)                mean
=====  ======  ============  ==================  ==========================  ==========
clk    SS      332.5 ps      309.5 to 363.1      -13.2 to +19.0 ps (2,641)   flow
clk    FF      207.8 ps      192.3 to 229.3      -10.6 to +18.8 ps (2,641)   flow
clk    SS      334.5 ps                          at most 21.3 ps (2,671)     sign-off
clk    TT      255.2 ps                          at most 20.9 ps (2,671)     sign-off
clk    FF      211.3 ps                          at most 21.1 ps (2,671)     sign-off
pclk   SS      184.1 ps                          at most 2.3 ps (174)        sign-off
pclk   TT      140.4 ps                          at most 2.9 ps (174)        sign-off
pclk   FF      115.7 ps                          at most 2.9 ps (174)        sign-off
=====  ======  ============  ==================  ==========================  ==========

The flow counts 28,944 registers on ``clk``. Sign-off reports a clock skew of 41.7 ps and a worst clock slew of
29.5 ps at the typical corner. The port registers stay within the 30 ps that the specification allows around the
mean (doc/plan.rst, Clock plan).

``clk`` and ``pclk`` need no phase relation. Every path between them passes a four-phase handshake with two-flop
synchronizers inside the block, so the chip sees no timing arc between the two clocks.

Resets
======

``rst_n`` resets the core (``clk``) and ``presetn`` the APB slave (``pclk``). Both are active low and may change at
any time. Each is sampled by two flops of its own clock and drives its domain through a third, so assertion and
release both take effect on clock edges, and the clock must run while the reset is low. The exact edges at the ports
are in doc/interface.rst (Resets at the ports). A pulse that one rising edge of its clock samples low resets the
domain in full, and a shorter one may be missed. The testbench holds ``rst_n`` low for 6 to 40 ``clk`` cycles, and
for 2,000 to 2,600 while a core access is in progress, and ``presetn`` for 5 to 8 ``pclk`` cycles in mid-traffic, and
shorter pulses are not tested.

A core reset is a reset of the whole switch. The chip must reset the IMs, the MMs and the OM credit logic together
with ``rst_n``, because the counters restart empty with full credit pools and credits for cells dispatched before the
reset must not arrive afterwards.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Reset alone
     - What it does
     - First transfer after it
   * - ``rst_n``
     - ``im_ready`` falls with the reset flop and no descriptor is accepted. ``mm_valid`` and ``mm_rel_valid`` are
       low from the next edge. Credits are dropped until the core is ready. The APB side keeps running, and core
       accesses end with ``apb_pslverr``.
     - The queue banks clear their 128 rows and the APB side sends the whole configuration again, then tokens are
       handed out and ``im_ready`` rises. In the ``core_reset`` run the first descriptor was accepted 147 and 137
       ``clk`` cycles after ``rst_n`` rose (sign-off bench, seed 1). APB core accesses are served once STATUS[0]
       reads 1.
   * - ``presetn``
     - ``apb_pready`` and ``apb_pslverr`` fall and an access in progress is abandoned. The slave's copies of the
       configuration return to their defaults, while the core keeps running on the configuration it holds and
       nothing is sent to it. IM, MM and OM traffic is not affected.
     - An access in the first cycle after the release is answered at once: ID, STATUS and QUEUE_DATA from the pclk
       registers, and a core access (a read of LEVEL_SHIFT or CAPACITY among them) with ``apb_pslverr``, since
       STATUS[0] reads 0 for two ``pclk`` edges. An access whose setup phase fell inside the reset is taken in its
       access phase. The ``apb_reset`` run covers both.

After a core reset the core reports ready only once it has loaded a configuration from the APB side, so ``pclk`` must
run and ``presetn`` must be high for the block to accept descriptors. At power-up ``presetn`` must be held low for at
least three ``pclk`` edges, with ``pclk`` running, before ``rst_n`` rises (doc/design_review.rst, W3). Since release
1.1, LEVEL_SHIFT and CAPACITY are read from the core, so after an APB reset alone they return the values that the core
kept. Since release 1.2, a write after it changes only the setting written. The slave's copies of the others hold
their defaults, and the next core reset loads them, so after an APB reset software reads back every setting that
differs from its default and writes it again before a core reset can occur. This can be done in traffic
(doc/interface.rst, Register map, and doc/design_review.rst, W1).

Timing
======

Port budgets
------------

Every port on ``clk`` is registered at its edge of the die, and the budgets count from the mean clock arrival at the
block's registers of the port's clock, so a chip register clocked at that mean arrival may use the budget from its
clock edge to the pin or from the pin to its setup. Minimum delays are 0 ps on every port. The block was closed with
``BUFx4_ASAP7_75t_R`` driving every input and 4 fF on every output, 5% derating of cells and wires (10% on the
register files) and an uncertainty of 30 ps for setup and 8 ps for hold.

==========================================  ======  =======================  ====================
Ports                                       Clock   func                     shift
==========================================  ======  =======================  ====================
``im_valid``, ``im_desc`` in                clk     420 ps                   2 ns
``im_ready`` out                            clk     380 ps                   2 ns
``mm_*`` out                                clk     380 ps                   2 ns
``mm_credit`` in                            clk     400 ps                   2 ns
``om_credit`` in                            clk     520 ps                   2 ns
``apb_*`` in and out                        pclk    5 ns                     2 ns
``scan_in``, ``scan_out`` 0 to 15           clk     476 ps                   2 ns
``scan_in[16]``, ``scan_out[16]``           pclk    5 ns                     2 ns
``scan_en``, ``test_mode``                  clk     476 ps, held at 0        2 ns, held at 1
``rst_n``, ``presetn``                      none    952 ps from the port,    as func
                                                    no hold check
==========================================  ======  =======================  ====================

The budgets are the constraints in ``constraints/func.sdc`` and ``constraints/shift.sdc``. The worst setup path of
the block in func at the slow corner starts at ``im_valid[3]`` and has +48.1 ps (sign-off), so an IM link that takes
more than its 420 ps eats into that margin first.

Timing models
-------------

Each Liberty model is written from the routed database and its extraction, in one mode at one corner, from that
mode's constraints without the driving cell. It holds the setup and hold checks of the input pins against ``clk`` or
``pclk``, the clock-to-output delays, the clock tree paths of both clocks, their minimum period and pulse width, and
the pin capacitances. There are no arcs from an input to an output, since every port is registered.

The models leave out the register-to-register paths inside the block and the paths between ``clk`` and ``pclk``,
which sign-off closes. In the func models ``scan_en`` and ``test_mode`` carry no arc, since both are held at 0, and the
resets have a setup check only.

The register files have a typical timing view only, which the constraints derate by 10% and use at every corner. No
port arc passes through a register file, but timing inside the block that does, its power and its IR drop rest on
that view, so those figures are estimates.

Scan
====

The block has full scan in 17 chains, each from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 15 are on ``clk``
and chain 16 on ``pclk``, so no chain crosses a clock. In shift mode ``scan_en`` and ``test_mode`` are 1, which opens
every clock gate, and both clocks run at 5 ns (200 MHz). The shift simulation holds ``rst_n`` and ``presetn`` high.
In functional operation ``scan_en`` and ``test_mode`` must be 0. The reset flops of both domains are scan flops
without a test bypass, so in capture their value comes from the chains.

==================================  =====  =====  ========================
Chains                              Clock  Flops  scan_out against scan_in
==================================  =====  =====  ========================
0, 4, 8, 12                         clk    1,807  inverted
1 to 3, 5 to 7, 9 to 11, 13 to 15   clk    1,808  not inverted
16                                  pclk   341    inverted
==================================  =====  =====  ========================

The 17 chains hold all 29,265 flops, stitched by location in the placement of release 1.3, with the same lengths
and inversions as the chains of release 1.2. The scan shift simulation runs through every chain of the final netlist
with no mismatch. "Inverted" means that
the chain has an odd number of inversions, so
``scan_out[k]`` shows the complement of the bit shifted in at ``scan_in[k]``. The lengths, inversions and a shift of
walking and random patterns through every chain come from the scan shift simulation (``make scan-sim``) of the final
netlist, with no mismatch. Sign-off closes shift mode with +278.5 ps of setup at the slow corner and +6.7 ps of hold at the fast corner.

Hand-off files
==============

``make handoff`` writes the views into ``build/msd/handoff`` from the routed layout of release 1.3 that
``make final`` builds, and reads each view back before it finishes (``LAYOUT=grade`` for the 1.10 GHz grade).
runs/handoff-views.rst describes the read-backs, with the figures of release 1.0, and ``make handoff-selftest``
shows each read-back failing on a damaged view.

.. list-table::
   :header-rows: 1
   :widths: 26 36 38

   * - File
     - Contents
     - Rests on
   * - ``msd_func_slow.lib``, ``msd_func_typical.lib``, ``msd_func_fast.lib``
     - timing model in func at SS (0.63 V, 100 C), TT and FF
     - the routed database and its extraction, ``constraints/func.sdc``, the register files' typical-only view
   * - ``msd_shift_slow.lib``, ``msd_shift_typical.lib``, ``msd_shift_fast.lib``
     - timing model in shift at the same corners
     - as above, with ``constraints/shift.sdc``
   * - ``msd.lef``
     - abstract on the seven-metal technology: outline, signal pins on M4 and M5, supply pins on M7, obstruction
       of M1 to M7 over the outline
     - the routed layout
   * - ``msd.gds``
     - the layout, with no shape above M7
     - the kit's cell layouts, without the register files
   * - ``msd.v``
     - final netlist without supply ports
     - the register files as instances of their cells, with simulation models in ``tb/model/``
   * - ``msd_supply.v``
     - final netlist with ``VDD`` and ``VSS`` ports, for LVS
     - as ``msd.v``
   * - ``msd.spef``
     - parasitics of the routed layout, one extraction corner
     - the kit's RC rules, one set for the slow and the fast corner
   * - ``msd_func.sdc``, ``msd_shift.sdc``
     - the constraints of each mode as the timer wrote them for the routed layout
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
   * - ``asap7_tech_seven_metal.lef``
     - technology LEF with M1 to M7, which the LEF abstract is read back with
     - the kit's technology LEF, through ``flow/platform/seven_metal.py``
   * - ``technology/``
     - the seven-metal platform that ``flow/platform/seven_metal.py`` writes afresh for the hand-off
     - the installed ASAP7 platform

The 20 register files appear in ``msd.gds`` as instances of the empty cells ``fakeregfile_128x64`` and
``fakeregfile_64x64``. The chip's DRC must therefore treat their areas as filled by a macro, and its LVS must take
them as black boxes with the pins of their LEF. Their areas in die coordinates are:

======================  ===========  =====  ======================================  ===============
Cell                    Orientation  Count  Lower-left x (um)                       y (um)
======================  ===========  =====  ======================================  ===============
``fakeregfile_128x64``  MY           8      2.16 + 60.75i, i = 0 to 7               67.92 to 101.52
``fakeregfile_128x64``  R0           8      54.55 + 60.75i, i = 0 to 7              67.92 to 101.52
``fakeregfile_64x64``   R0           4      89.105, 210.605, 332.105, 453.605       4.32 to 32.32
======================  ===========  =====  ======================================  ===============

Seven-metal technology
----------------------

``python3 flow/platform/seven_metal.py DIR`` copies the installed ASAP7 platform (``$FLOW_HOME/platforms/asap7``) into
``DIR``, which it creates, and removes V7, M8, V8 and M9, with V9 and the pad layer above them, from the technology LEF,
the routing tracks, the RC table and the layer maps. Nothing else is changed, so the kit's DRC and LVS decks apply
unchanged. The script then searches every file of ``DIR`` for a removed layer and fails if one remains or if M7 is not
the top layer. ``seven_metal.py DIR --check`` repeats that search on an existing folder. The script is handed over so
that the chip's other blocks are built on the same technology.
