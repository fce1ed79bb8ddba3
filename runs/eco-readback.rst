ECO of release 1.1: settings read back from the core
====================================================

Release 1.0 left LEVEL_SHIFT and CAPACITY reading their defaults after an APB reset alone, while the core kept
running on the values that it held (S8 in doc/design_review.rst). Release 1.1 reads both registers from the core and
sends a wanted configuration transfer ahead of a waiting core access (V3). It is made as an ECO on the routed database
of release 1.0: the RTL and scripts of 1.0 are unchanged and ``make final`` still rebuilds that database, and
``make eco`` adds the gates of the change to it.

RTL difference
--------------

``eco/rtl.patch`` changes ``rtl/msd_csr.sv`` alone (23 lines added, 5 removed).

=====================================  ==========================================  ===========================================
Signal                                 1.0                                         1.1
=====================================  ==========================================  ===========================================
``core_read`` (pclk)                   counter and ERROR addresses                 also reads of LEVEL_SHIFT and CAPACITY[m]
``start_access``, ``start_config``     a waiting access goes first                 a wanted transfer goes first
``read_value`` (clk)                   OR of the eight MMs' values                 also the setting that ``read_index`` names
                                                                                   when ``read_kind`` is none
=====================================  ==========================================  ===========================================

A settings read takes the counter-read path unchanged (``read_kind`` none, ``read_index`` from the address), so
the core answers it three clk cycles after it takes it, and no register or crossing is added.

The ECO
-------

``eco/readback.tcl`` reads the 1.0 ``6_final.odb``, takes the fill out, adds four groups of gates, each mapped alone
by synthesis from ``eco/*_gates.sv`` on the outputs of the 1.0 registers (QN), and routes the touched nets again
with the router's incremental global route and detailed route. The stock final report and the GDS merge then run on
the result as the flow variant ``eco``. Three 1.0 nets lose their loads to new gates. ``eco/find_net.py`` finds
each one as the only net in a register's fan-in whose function of the named inputs equals the RTL signal, so the
script names no net of the 1.0 netlist.

=========================  =====  ============================================  ===================================
Group                      Cells  Function                                      Loads moved, rewired pins
=========================  =====  ============================================  ===================================
``csr_access_gates``       5      core-access decode with the settings reads    2 loads of the decode (``_062217_``)
``csr_read_data_gates``    44     next state of ``prdata_reg[9:0]`` for a       10 D pins
                                  settings read
``csr_order_gates``        4      ``start_access`` and ``start_config``         2 + 2 loads (``_038464_``,
                                                                                ``_075390_``)
``csr_setting_gates``      79     settings joined to ``read_value[9:0]``        10 D pins
=========================  =====  ============================================  ===================================

The 132 cells stand in the sites that the fill leaves beside the csr (around x = 165 to 170 um, y = 40 to 68 um),
legalized with every 1.0 cell locked. 289 nets were routed again, and the router moved 386 in all (sign-off's
``frozen`` figure). The run from the 1.0 database to the GDS takes under two minutes on eight threads.

.. image:: eco-csr-before.png
   :width: 45%

.. image:: eco-csr-after.png
   :width: 45%

The csr and its neighbours (x = 150 to 185 um, y = 30 to 75 um) before and after the ECO: flops dark, logic light,
the ECO's cells red (``make eco-pictures``). The lower group is the settings mux beside the ``capacity`` registers,
the upper one the APB slave's gates beside ``prdata_reg``.

What failed on the way
----------------------

- The first placement put the decode gates at (75.8, 17.4) um, the middle of the address nets' pins, which include
  the port buffers at the west edge. Each group of the slave now starts beside the driver or register whose loads it
  takes.
- Sign-off's ``equiv`` found ``prdata_reg[9:0]`` different from the patched RTL's synthesis. For the settings'
  addresses the 1.0 gates of those bits load the slave's copy without looking at the decode, which synthesis could
  take as 0 there. The group ``csr_read_data_gates`` gives those bits their next state for a settings read.
- Its first version took the synchronized ready flag with the wrong polarity (QN), and ``equiv`` still failed. A
  random evaluation of the new next state against the RTL's, 20,000 draws on the ten bits, found the case (setup with
  the core not ready), and after the fix ``equiv`` proved all 29,247 registers.
- The bench of the first RTL patch, which sent a waiting access first, failed on the corrected specification: two
  writes in a row, then CAPACITY[5] read 333 after a write of 77 (V3).
- The whole sign-off run of a clean clone of a381858 failed ``electrical`` at 2,452 s (``port_buffers: 1 ports
  meet logic with no buffer or pad between: apb_psel``) and was stopped. The port buffer of ``apb_psel`` is a pair of
  inverters, and the script took a port's net itself unless a single BUF followed it, so the read-data gates met the
  port directly. It now follows the buffers and inverters behind each port to the first net of even inversion. Every
  other check that had ended by then had passed: lock, size, placement, structure, grid, design, crossings, frozen,
  lvs, equiv, macros, power, coverage, bench, ir, parasitics, slack, corners and rtl.

The bench on 1.0
----------------

The bench of release 1.1 (``eco/tests.patch``) fails on the 1.0 RTL, in its ``apb_reset`` run with 42 errors and in
``core_reset`` with 3, where CAPACITY[6] is now a core access (``signoff run signoff/msd.toml --only bench`` on the
1.0 tree with the test patch alone)::

    ERROR 1738.3 ns cycle 1826: LEVEL_SHIFT read 4, the core uses 5
    ERROR 1768.3 ns cycle 1857: CAPACITY[2] read 256, the core uses 45
    ERROR 2483.3 ns: LEVEL_SHIFT read in the first cycle after an APB reset: apb_pslverr 0, data 00000004
    ERROR 2598.3 ns cycle 2729: CAPACITY[1] read 256, the core uses 683

On the patched copy all twelve runs pass in 13.0 s, with dispatch latency 7, credit latency 3 and 16 descriptors
per cycle. Coverage is 99.66% of lines and 99.33% of branches, and the mutants are 30 of 30 and 17 of 20 in
control, with the three survivors that doc/plan.rst lists for 1.0.

Sign-off
--------

``make signoff`` in a fresh clone of acb07d2, with an empty build folder and the locked limits beside it, rebuilt
release 1.0's layout (the same figures as in runs/signoff-clean.rst: global route 20.9 ps and 6 tracks over,
final 37.3 ps and 8.4 ps), made the ECO, and ran the whole sign-off of ``signoff/msd_eco.toml`` at three jobs with
the 12 own checks beside it on the ECO's layout. It ended after 7,933 s (2 hours 12 minutes) with exit 0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 584 s
    PASS  equiv        6 of 6 items passed, 856 s
    PASS  electrical   13 of 13 items passed, 1607 s
    PASS  slack        36 of 36 items passed, 1613 s
    PASS  bench        16 of 16 items passed, 2016 s
    PASS  rtl          7 of 7 items passed, 2487 s
            note: not a full proof: 14 of 92488 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 5386 s
    PASS  mutants      2 of 2 items passed, 5859 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS msd: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks: 12 of 12 passed

The configuration keeps the name ``msd``, so ``record`` held the ECO's figures to release 1.0's record in
runs/signoff.csv, and all 18 lie within 2% of it. ``frozen`` reported 132 cells added, none removed, moved or
resized, and 386 nets rerouted.

=============================  =================================  =================================
Worst path (sign-off)          Release 1.0 (7cb4ada)              Release 1.1 (acb07d2)
=============================  =================================  =================================
setup, func, SS                +48.1 ps, ``im_valid[3]``          +48.1 ps, the same path
setup, func, TT                +158.4 ps, ``om_credit[12]``       +158.4 ps, the same path
setup, func, FF                +196.0 ps, ``om_credit[4]``        +195.9 ps, the same path
setup, shift, SS               +201.5 ps, csr ``xfer_address[4]`` +199.4 ps, the same path
                               to ``response_data[13]``
setup, shift, TT               +421.7 ps                          +420.3 ps, the same path
setup, shift, FF               +548.1 ps                          +547.2 ps, the same path
hold, func and shift, SS       +22.4 ps, residue 3 ``head[5]``    +22.4 ps, the same path
hold, func and shift, TT       +13.1 ps                           +13.1 ps
hold, func and shift, FF       +8.0 ps                            +8.0 ps
static IR drop, VDD and VSS    1.46%, 1.14%                       1.46%, 1.14%
power at TT, workload          203.3 mW                           203.3 mW
placed cells                   157,636                            157,768
=============================  =================================  =================================

The shift paths lose up to 2.1 ps, since the router moved csr nets beside the new gates. The new paths keep their
margin: in the ECO's own session at the slow corner the worst through the settings gates reached ``read_value`` with
+118.0 ps of setup, and the worst hold into ``read_value`` at the fast corner was +31.7 ps. The 1.0 cells keep their
places, so the IR drop and the north band (60.04% routed, against 60.02%) hardly move.

Not run for this record: the hand-off views' model figures were read back by ``make handoff`` in the own checks
(all passed) but are not compared here with runs/handoff-views.rst, and the DRC deck ran on the same 110 of 550
windows as for 1.0, which may not include the ECO's sites.
