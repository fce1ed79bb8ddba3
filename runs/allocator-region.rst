Allocator held to the centre
============================

The plan puts the allocator at the centre of the middle band. Left free, the placer put its registers west of
the centre (median x = 100 um on a 453.6 um core), and grants to the east MM ports crossed up to 290 um. A
placement region (an inclusive ``dbRegion`` of 90 x 27 um, between the residue and queue macro bands at the
centre) was given to the allocator's registers (about 1,400) in ``flow/floorplan.tcl``, and the same netlist was placed
with and without it (``make place``, and the stock flow with the region left out).

Results
-------

=======================================  ================  ================
Figure                                   region            no region
=======================================  ================  ================
global placement, WNS / TNS (ps)         -32.8 / -273.6    -75.9 / -985.0
detailed placement, WNS / TNS (ps)       -35.5 / -907.9    -33.4 / -335.2
global route overflow                    14,212            2,914
die above 100% of routing capacity       11.5%             3.2%
wire length (um)                         1,878,419         1,712,282
=======================================  ================  ================

The placer treats the region as a fence: other cells are kept out of it, and the allocator's logic is packed in
beside its registers. The middle band at the centre then holds the allocator and all the wires that pass it. The
slack after detailed placement is the same within noise, and the overflow is five times larger.

A second try gave each lane's registers a region over its own slice from the middle band up. The placer refused
it, since regions are taken out of the space for other cells::

    [ERROR GPL-0301] Utilization 169.029 % exceeds 100% in region top-level.

Decision
--------

The region was removed, and the allocator is placed freely. Its distance to the east ports is left to the RTL
changes listed in the placement record (one-hot grants and the residue push from the port's registers).
