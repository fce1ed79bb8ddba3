Placement from a clean clone at d39ba37
=======================================

The CI command (``make ci``) was run on a fresh clone of commit d39ba37, with an empty build folder, as CI runs
it. It took 29 minutes on this machine and ended ``9 passed, 0 failed``. The run carries every RTL change since
the trial placement: the queue answer and counter reads registered before the APB slave, round 3's partial sums
at E4, the lane's own copy of the accepted descriptor, and the reset synchronizers without their test bypass. The
flow constraints give ``scan_en`` three core periods in the flow only.

Results
-------

=====================================  ==================  ==================
Figure                                 trial placement     d39ba37
=====================================  ==================  ==================
synthesized cells                      123,020             128,336
WNS after global placement, func       -75.9 ps            +16.0 ps
WNS after detailed placement, func     -33.4 ps            +18.1 ps
TNS after detailed placement, func     -335 ps             0
hold, ideal clocks                     +8.7 ps             +8.6 ps
cells after placement                  138,982             141,954
SLVT share                             7.2%                12.3%
global-route overflow                  2,914               2,275
utilization at floorplan               61.7%               62.4%
=====================================  ==================  ==================

Timing is read with ideal clocks at the slow corner, 5% derates and 30 ps of setup uncertainty, from placement
parasitics. The first global route still overflows beside the residue macro of slice 5 (tightest 112% at x = 310
um, 3.0% of the die above 100%), and no vertical cut is over its tracks::

    cut                      x_um  M2             M4             M6             total
    centre                  229.0    643 /  1383    814 /  1280    848 /  1380   2305 /  4043
    residue slice 5         314.0    761 /  1507    900 /  1396    811 /  1380   2472 /  4283

Other steps of the run: the bench passed on the RTL (15 of 15 items), the placed netlist was proved equal to the
RTL, the early sign-off run passed sdc, constrained, exceptions and taps, and the floorplan check passed 22 of 23
items, with utilization at the floorplan open. The mutants check caught too few (open, ``signoff/pending``).

Not checked: clock tree, hold at the fast corner, routing.
