Trial synthesis at two lanes and one lane
=========================================

The complete RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) with LVT and SLVT, registers kept as
written and instantiated clock gates kept, for the 952 ps clock of the functional constraints, with
``make synth`` and ``make synth LANES=1``. The RTL changed while the trials ran, so two snapshots are given: the
first, which sized the outline, and the last, on which the final placement ran.

Results
-------

==========================  ==========  ==========  ==========  ==========
Figure                      first, 2    first, 1    last, 2     last, 1
==========================  ==========  ==========  ==========  ==========
standard cells              121,366     89,209      123,020     90,042
cell area (um2)             17,482      12,958      17,790      13,229
registers                   26,872      20,167      27,532      20,611
inverters                   24,501      16,540      24,673      16,049
clock gates                 224         184         224         184
SLVT share of cells         4.3%        4.6%        5.2%        4.1%
estimated slack (ps)        +4          +5          +6          0
==========================  ==========  ==========  ==========  ==========

The last synthesis report closes with::

    [FLOW-040] 123040 cells, 27532 of them registers, area 23110.3; the clock of 952 ps is met with 6 ps to spare
    [FLOW-040] 90536 cells, 20411 of them registers, area 18469.2; the clock of 952 ps is met with 1 ps to spare
    [FLOW-040] 90062 cells, 20611 of them registers, area 18549.6; the clock of 952 ps is met with 0 ps to spare

These counts include the 20 macros (5,320 um2). The middle line is an intermediate one-lane build.

Findings
--------

At two lanes the design is half as large again as the plan's estimate of 80,000 cells and 12,000 um2. ASAP7 has
no flop with a true output, so every register that is read in true polarity costs an inverter behind its QN
(most of the 24,673 inverters), and the registers number 27,532 against the 17,000 that the plan expected. Scan
and repair add more (138,982 cells after placement).

One lane saves 27% of cells and 26% of cell area rather than the requirements' 40%, as the review expected (R17),
since the residue engines and MM ports do not scale with lanes.

The sign-off run is known to fit this machine up to about 110,000 synthesized cells in one level on ASAP7. Two
lanes exceed that by 12%, one lane fits with 18% to spare. The choice of the sizing parameter is left open here.

The outline was sized from the first two-lane figures: 22,802 um2 of cells and macros at 56% ask for 40,718 um2,
which on the 2.16 um grid of rows and macro pins gives a 5:1 core of 453.6 x 90.72 um (55.4%, 56.2% at the last
synthesis), in place of the plan's 395 x 79 um.
