Trial placement at full size
============================

The two-lane netlist was placed in the 453.6 x 90.72 um core with ``make place``: macros, pins and grid by the
floorplan scripts, scan flops swapped after the floorplan, 17 chains stitched by location after a first global
placement, then the stock placement steps with timing-driven global placement and repair. Timing is read with
ideal clocks at the slow corner, with 5% derates and 30 ps of setup uncertainty, from placement parasitics. The
functional figures hold ``scan_en`` low, as the functional mode does at sign-off. The flow itself leaves it free.
The RTL changed between runs; the first and the last snapshots are given.

Timing
------

===========================================  ==========  ===========  ==========  =========  ========
Run and stage                                WNS (ps)    TNS (ps)     hold (ps)   cells      SLVT
===========================================  ==========  ===========  ==========  =========  ========
first RTL, global placement, functional      -51.9       -150.8       +9.3        135,409    7.4%
first RTL, detailed placement, functional    -36.4       -124.6       +9.6        135,484    7.4%
last RTL, global placement, functional       -75.9       -985.0       +8.6        138,766    7.2%
last RTL, detailed placement, functional     -33.4       -335.2       +8.7        138,982    7.2%
last RTL, detailed placement, scan_en free   -43.5       -67,651.1
===========================================  ==========  ===========  ==========  =========  ========

The placement goal of -48 ps (5% of the period) is met after detailed placement and missed after global
placement. With ``scan_en`` free the worst paths run from that port, with 476 ps of input delay, to scan enables
along the whole length (422 um, 253 ps of buffers and 156 ps of wire). They do not exist in the functional mode,
and in shift the clock is 5 ns.

Failing paths, last RTL
-----------------------

After detailed placement 21 register groups fail, of four kinds. Gates count cells on the path, buffers
included.

==========================================  ==========================  ========  ======  ========  ========
End (register)                              Start                       Slack     Gates   Logic     Wire
==========================================  ==========================  ========  ======  ========  ========
``g_mm[2].u_residue.queued``                ``u_alloc.gnt_valid``       -33.4     20      500 ps    186 ps
``g_mm[7].u_residue.queued``                ``u_alloc.gnt_lane``        -32.1     21      532 ps    185 ps
``u_csr.response_data``                     ``u_csr.xfer_address``      -24.7     16      391 ps    319 ps
``g_lane[14].u_lane.mark_count[7]``         ``g_lane[14].pick_fanout``  -14.0     24      496 ps    162 ps
``u_alloc.gnt_lane``                        ``u_alloc.loser_pair``      -10.6     17      603 ps    106 ps
==========================================  ==========================  ========  ======  ========  ========

- Residue insert (13 groups: ``queued``, ``queue_write`` and ``slots`` of the residue engines). In cycle 5 the
  grant leaves the allocator, selects one of 16 lane buses in ``msd_mm_port``, meets the counters' ``copy`` and
  gives ``ins_mask = fanout & ~copy``, whose OR pushes the insert queue and moves its pointers at E6. The grant
  crosses up to 290 um. The residue engine should push from the port's E6 registers (``mm_valid``, the fanout of
  ``mm_desc`` and ``mm_copy``) one cycle later, off the dispatch path. The residue window then grows by one
  cycle, so ``rspace`` and its reserve (``RES_SPAN_LIMIT``, ``RES_QUEUE_LIMIT``) must be derived again for two
  more residue-bound cells in flight.
- Counter read across the clocks. ``xfer_address``, held in the pclk domain during the handshake, selects one of
  the occupancy, credit and residue counters of all eight MMs in ``msd_csr`` and loads ``response_data`` under
  the 952 ps bound of the crossing. The counters lie along the whole length, so the path runs 615 um for two
  registers 24 um apart. The read should be pipelined: a clk-domain copy of the address, loaded when the
  synchronized request rises, and a registered select (per MM next to its counters, then one more) ahead of
  ``response_data``, answering a cycle or two later. The APB access has no latency bound.
- Pick loop (6 groups). ``pick_fanout`` is now the lane's own copy, but the lane's cells still spread along the
  die, pulled by the view broadcast and the bus to all MM ports (a tenth of lane 14's cells lie west of 6 um and
  a tenth east of 381 um), so the loop still
  carries 160 ps of wire on top of 17 to 18 gates: cover test, least effective level over eight MMs with their
  marks, and the mark update. The effective levels should be compared a cycle ahead: register the 28 pairwise
  orders of ``min(15, level + marks)``, updated from the next marks and view, so that cycle 0 only masks them
  with the cover test and picks.
- Allocator round 3 (1 group). ``gnt_lane`` from ``loser_pair`` still finishes the ranks, matches them and
  encodes the owner lane in one cycle (15 gates and 600 ps). The grant should leave the allocator one-hot
  (``owner``, 16 bits per port) at E5 without the 16-to-4 encoder, and ``msd_mm_port`` should select its bundle
  with that one-hot vector, which also shortens the residue insert path above.

The first RTL failed in three places that the RTL has since changed: the queue response into ``msd_csr`` (-36.4
ps, 313 ps of wire from IM 7, now registered as ``queue_word``), allocator round 3 from ``mm_order_r2`` (-28.5 ps,
670 ps of logic, now split over ``port_rank`` and ``loser_pair``) and the pick loop from the link register in
``msd_in_port`` (-12.4 ps, now ``pick_fanout`` in the lane).

Congestion at the first global route
------------------------------------

The global router read the placed design with the platform's layer adjustment of 0.25, routing with
congestion allowed (last RTL)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              835483        326941           39.13%             2 /  0 / 305
    M4              979102        591573           60.42%             2 /  0 / 695
    M6              727154        484517           66.63%             2 /  0 / 1807
    Total          5579159       2377854           42.62%             6 /  5 / 2914
    [INFO GRT-9011] Tightest area (310.1, 10.3) (312.4, 12.5) um: 116% of what detailed routing can fill;
    3.2% of the die is above 100%.
    [INFO GRT-0018] Total wirelength: 1712282 um

At vertical cuts, the nets whose guides cross the cut on the layers that run along the long axis are held
against the tracks there that are free of macros and straps (``flow/place_reports.tcl``):

=====================  ========  ==============  ==============  ==============  ===============
Cut                    x (um)    M2              M4              M6              all
=====================  ========  ==============  ==============  ==============  ===============
centre, queue column   229.0     550 / 1383      756 / 1280      831 / 1380      2137 / 4043
queue column 1|2       115.6     691 / 1383      718 / 1280      818 / 1380      2227 / 4043
queue column 5|6       342.4     400 / 1383      616 / 1280      702 / 1380      1718 / 4043
residue, slice 3       200.6     697 / 1507      916 / 1396      814 / 1380      2427 / 4283
residue, slice 5       314.0     704 / 1507      862 / 1396      802 / 1380      2368 / 4283
open, slice 2          143.9     750 / 2126      1091 / 1980     679 / 1380      2520 / 5486
open, slice 6          370.7     502 / 2126      693 / 1980      412 / 1380      1607 / 5486
=====================  ========  ==============  ==============  ==============  ===============

The centre cut, which is also a column of back-to-back queue macros, carries 1,587 nets on M4 and M6 against
2,660 free tracks (60%), near the plan's 1,500 wires over 2,000 tracks. No cut is over its capacity. The
overflow lies in the south band beside the residue macro of slice 5 (x = 310 um), where the ports, counters and
residue engines of two MMs meet their shared macro, and on M6 in general.

Not checked
-----------

No clock tree was built, so hold and skew are not judged. The north band was not held to 60%: a partial
placement blockage there was refused by the detailed placer's row check. Detailed routing and sign-off timing
were not run. ``signoff run signoff/msd.toml --early build/msd/placed.def`` on both snapshots passed lock,
taps, sdc, constrained and exceptions (SIGNOFF PARTIAL).
