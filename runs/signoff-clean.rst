Clean make signoff
==================

Run: ``make signoff`` in a fresh clone of 7cb4ada with an empty build folder. Every stage was rebuilt from the
committed files at ``THREADS = 8``, the whole sign-off run (``signoff run signoff/msd.toml -j 3``, signoff 1.6d) ran
with its ``record`` check judged against runs/signoff.csv, and the 12 own checks ran beside it one after another.
From synthesis to GDS the flow took 7 minutes, and the target ended after 8,257 s (2 hours 18 minutes) with exit 0.
The clone has no copy of the locked limits beside it, so its ``lock`` check was N/A; ``signoff run --only lock`` in
the working checkout passed it (2 of 2 items). The verdict and summary, as printed (notes and the lock line
shortened)::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         no locked copy beside the clone, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    7 of 7 items passed, 89 s
    PASS  design       14 of 14 items passed, 100 s
    PASS  placement    4 of 4 items passed, 103 s
    PASS  grid         7 of 7 items passed, 127 s
    PASS  crossings    6 of 6 items passed, 280 s
    PASS  lvs          7 of 7 items passed, 457 s
    PASS  equiv        6 of 6 items passed, 804 s
    PASS  macros       11 of 11 items passed, 900 s
    PASS  bench        16 of 16 items passed, 1398 s
    PASS  rtl          7 of 7 items passed, 2560 s
            note: not a full proof: 14 of 92488 compare points rest on 20000 random cycles
    PASS  parasitics   3 of 3 items passed, 2572 s
    PASS  electrical   13 of 13 items passed, 2572 s
    PASS  slack        36 of 36 items passed, 2576 s
    PASS  corners      11 of 11 items passed, 2576 s
    PASS  power        4 of 4 items passed, 2676 s
    PASS  coverage     3 of 3 items passed, 2765 s
    PASS  ir           2 of 2 items passed, 3211 s
    PASS  routing      6 of 6 items passed, 3233 s
    PASS  gatesim      24 of 24 items passed, 4440 s
    PASS  drc          3 of 3 items passed, 5438 s
            note: the deck ran on 110 of the die's 550 windows; --seed draws others
            note: 87010 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 5847 s
    PASS  exceptions   3 of 3 items passed, 7896 s
    PASS  constrained  19 of 19 items passed, 7897 s
    PASS  clocks       16 of 16 items passed, 7897 s
    PASS  sdc          23 of 23 items passed, 7899 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS msd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    own checks: 12 of 12 passed

The goals check holds the outline to the locked goal (``die_area_um2`` 50,836 of at most 51,000). The own checks
were check-floorplan, check-routed (straps, Vt share, bands, GDS layers, IR estimate), equivalence, scan-sim,
fourstate and handoff, each with its self-test; the self-tests all failed their damaged inputs as they must.

Worst paths
-----------

==============  ==========  ==========  ====================================================================
Mode, corner    Setup       Hold        Worst setup path / worst hold path
==============  ==========  ==========  ====================================================================
func, SS        +48.1 ps    +22.4 ps    ``im_valid[3]`` to ``g_in[3]`` ``lk_desc[17]`` / residue 3 ``head[5]``
                                        to ``mask[12][7]``
func, TT        +158.4 ps   +13.1 ps    ``om_credit[12]`` to MM 1's credit register / as SS
func, FF        +196.0 ps   +8.0 ps     ``om_credit[4]`` to MM 0's credit register / as SS
shift, SS       +201.5 ps   +22.4 ps    ``u_csr`` ``xfer_address[4]`` to ``response_data[13]`` / as func
shift, TT       +421.7 ps   +13.1 ps    as SS, to ``response_data[15]`` / as func
shift, FF       +548.1 ps   +8.0 ps     as TT / as func
==============  ==========  ==========  ====================================================================

Against the last whole run
--------------------------

runs/signoff.rst recorded the layout of 61befbc. Since then hold repair uses the kit's delay cells
(runs/hold-buffers.rst), the ECO stage reroutes a clock leaf net, extends the M7 straps to the die edges and moves
the input ports' first cells beside their pins. The ``record`` check found every recorded figure within its 2%, so
runs/signoff.csv stays as it was.

===============================  ==================  ==================
Figure                           runs/signoff.rst    this run
===============================  ==================  ==================
setup, func SS                   +63.9 ps            +48.1 ps
hold, FF                         +8.1 ps             +8.0 ps
setup, shift SS                  +247.5 ps           +201.5 ps
cell area                        24,000.6 um2        23,718.7 um2
placed cells                     158,855             157,636
wire                             1,458,353 um        1,452,534 um
vias                             1,874,749           1,858,984
power at TT, workload            203.8 mW            203.3 mW
static IR, VDD and VSS           1.46%, 1.14%        1.46%, 1.14%
clock skew, slew at TT           39.2 ps, 30.8 ps    35.0 ps, 30.6 ps
port registers against the mean  19.5 ps at SS       17.6 ps at SS
DRC markers in stock rules       87,532              87,010
whole run                        2 h 40 min          2 h 12 min
===============================  ==================  ==================

Setup lost 15.8 ps at SS, within the record's 19 ps. The worst path is still an IM link's input register at the
north edge, now link 3 instead of link 6.

Other figures: power 203.3 mW (internal 158.6, switching 21.6, leakage 3.0, clock 23.1, register files 135.7 mW);
IR drop worst at the queue-state macro of slice 0 (VDD, 10.2 mV) and the residue macro of slice 5 (VSS, 7.99 mV);
coverage 99.65% of lines and 99.32% of branches; mutants 30 of 30, 17 of 20 in control, with the same three
survivors as before, which no port shows (doc/plan.rst).

Not checked
-----------

- DRC ran on 110 of the 550 windows that the run's default seed drew; the other 440 were not checked in this run.
- 14 of 92,488 compare points of the netlist-to-RTL check (``u_alloc.token_rank``) rest on 20,000 random cycles in
  64 runs, not on a proof. ``make equivalence`` in the same run proved the final netlist equal to the RTL with the
  test inputs held at 0, in 27 s, after its check of the tree's clock-gate copies.
- Equivalence compared the design with ``scan_en`` at 0, so the scan outputs were not compared there; the scan
  shift simulation covers the chains.
- Power, IR drop and paths through the register files rest on their typical-only views and are estimates.
- ``lock`` ran in the working checkout, not in the clean clone.
