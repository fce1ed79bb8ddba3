Global route overflow
=====================

At 33c428f the global route ended 67 tracks over the adjusted capacity (M2 52, M6 33, M4 13), beside the residue
macros of slices 3 and 5. The congestion report placed the excess in two spots. Along each macro's west edge the
gcell that the macro half covers had a horizontal capacity of 8 and carried 9 wires, which cross the macro on M6,
the only horizontal layer above its obstructions. Below the macros the 2.16 um strip between core and die carried
28 wires where 27 fit. The MM port's logic lies on both sides of its residue macro, so its east-west wires must
pass over or under it.

Two changes follow from that (commit 0eb3532): the south margin grew to 4.32 um, and M6 keeps no reserve at global
route, since no cell pin sits on it and its straps already count as blockages. Each alone left 39 and 19 tracks,
both together 2. With the scan chains stitched again by clock leaf (next commit), which took 3,400 hold buffers
out, the same floorplan ended at 9 tracks.

Runs of one netlist then spread widely with small changes upstream, so further ideas were judged against that
spread. All runs below are ``make grt`` at SS with hold at FF, on the RTL of 33c428f.

=================================================  ========  =========  =========  ========  ========
Run                                                overflow  WNS (ps)   hold FF    cells     hold
                                                   (tracks)             (ps)                 buffers
=================================================  ========  =========  =========  ========  ========
33c428f                                            67        +22.1      +6.2       163,388   13,847
south margin 4.32 um                               39        +23.4      +7.5       163,757   14,450
M6 reserve 0                                       19        +14.4      +7.0       163,533   13,889
both (0eb3532)                                     2         +13.6      +7.7       163,460   14,225
both, placement seed 2                             8         +15.4      +7.0       164,086   15,225
both, placement seed 3                             31        +14.8      +7.5       163,213   13,858
both, scan stitched by clock leaf                  9         +22.2      +6.6       159,878   10,854
and M2 reserve 25% instead of 30%                  7         +15.3      +8.2       159,253   10,283
and placement density 0.62 instead of 0.64         21        +11.2      +7.2       158,900   9,698
and residue pin edges on gcell lines               38        +24.5      +7.5       159,683   10,399
and 300 rounds of congestion repair, not 100       49        n/a        n/a        n/a       n/a
and M3 and M5 closed over the macros' pin columns  17        +15.0      +8.2       158,976   10,305
=================================================  ========  =========  =========  ========  ========

A first try with region adjustments of 0 for M5 to M7 over every macro raised the overflow to 2,163 tracks, all
of it on M6 at the macros' edges, and was dropped.

Every run after the first two ended with overflow only on edges that still had free tracks, on M2 and M4 in the
allocator's region and at single macro corners, and the router's routability check on the M2-reserve run
predicted a clean detailed route. None of three further ideas (a smaller M2 reserve, a lower density, macro pin
edges on gcell lines) took the overflow to zero; each moved it within the spread of the seeds. Detailed routing
therefore starts from a global route whose overflow is at most 50 tracks, every one on an edge with free tracks
(``make route``). The rule of a route without overflow stays open in ``signoff/pending``: the flow as committed
ends at 17 tracks, and the best run at 2.

With the hold delay cells (runs/hold-buffers.rst, 9bf33eb) the committed flow ends at 6 tracks on six gcell
edges, each one track over: four in the allocator's region (x = 212 to 282 um, y = 41 to 58 um) and two just
below the south edge of slice 3's east queue macro, near its corner. None lies beside a residue macro any more. The
picture (``runs/global-route-congestion.png``, made from the clean run's ``grt.def`` and the congestion report with
``flow/layout_picture.py PLATFORM grt.def REPORT PNG 180,0,300,103.68``) shows x = 180 to 300 um: queue macros grey
along the north edge, the residue macro of slice 3 at the south edge, the allocator's lighter logic right of the
centre, and the six edges in red.

==========================  ========  =========  =========  ========  ========
Run                         overflow  WNS (ps)   hold FF    cells     hold
                            (tracks)             (ps)                 buffers
==========================  ========  =========  =========  ========  ========
7cb4ada, clean clone        6         +20.9      +8.7       155,827   6,852
==========================  ========  =========  =========  ========  ========
