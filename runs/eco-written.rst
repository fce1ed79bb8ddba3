ECO of release 1.2: a write changes only its own setting
========================================================

Releases 1.0 and 1.1 loaded all nine settings from every configuration transfer, so the first write of LEVEL_SHIFT or
of one CAPACITY[m] after an APB reset alone also loaded the slave's defaults for the other eight (V1 in
doc/design_review.rst). Release 1.2 sends a written flag for each setting with the transfer, and the core loads only
the flagged settings, or all nine on its first transfer after a core reset. It is made as an ECO on the routed
database of release 1.1: the RTL, patches and scripts of 1.0 and 1.1 are unchanged, ``make final`` and ``make eco``
still rebuild their databases, and ``make written`` adds the change to the 1.1 database.

RTL difference
--------------

``eco/written/rtl.patch`` goes on the copy after the patches of 1.1 and changes ``rtl/msd_csr.sv`` alone (32 lines
added, 2 removed).

=========================  ======  =========  ====================================================================
Register or signal         Domain  Reset      1.2
=========================  ======  =========  ====================================================================
``written[8:0]``           pclk    0 (APB)    set by a completed write of its setting, cleared when a transfer
                                              starts; a write at that edge keeps its flag
``xfer_written[8:0]``      pclk    none       held copy of ``written`` taken with ``xfer_settings`` when a
                                              transfer starts, held while the request is high
``level_shift``,           clk     defaults   a setting loads from a transfer when its flag is set, or when the
``capacity``                                  core's loaded flag is clear (the first transfer after a core reset)
=========================  ======  =========  ====================================================================

The flags cross to ``clk`` with the transfer's other held data, so they take the same qualified scheme, with an
entry of their own in ``signoff/msd_written.toml``. Bit 0 is LEVEL_SHIFT and bit ``m + 1`` is CAPACITY[m].
``xfer_written`` has no reset, as ``xfer_settings`` has none, so an APB reset cannot change what the core may still
load.

The ECO
-------

``eco/written/written.tcl`` reads the 1.1 ``6_final.odb``, takes the fill out, adds 18 scan flops and two groups of
gates that synthesis maps alone from ``eco/written/*_gates.sv`` on the outputs of the 1.1 registers (QN), and
routes the touched nets again with the router's incremental global route and detailed route. The stock final report
and the GDS merge then run on the result as the flow variant ``written``.

=========================  =====  ==================================================  ===========================
Group                      Cells  Function                                            Rewired
=========================  =====  ==================================================  ===========================
registers                  18     ``written[8:0]`` and ``xfer_written[8:0]``, each    new D, QN, CLK, SE and SI
                                  an ``SDFHx1_ASAP7_75t_L`` named as synthesis names  nets
                                  it in the patched RTL (``u_csr.written[0]$_DFFE_PP_``)
``csr_written_gates``      40     next state of the flags and of their held copy      none
input buffers              16     one ``BUFx4_ASAP7_75t_L`` for each input of the     the 13 APB input ports, the
                                  flags' gates                                        slave's ready and reset, the
                                                                                      start of a transfer
``csr_load_gates``         102    each bit of the core's load takes the held value    154 pins of the 83 gates
                                  or the setting's own one, by its flag               ahead of ``level_shift`` and
                                                                                      ``capacity``
=========================  =====  ==================================================  ===========================

In the 1.1 netlist each held setting reaches the gate ahead of the setting's register through an inverter that the
held register's own enable also reads. The script therefore moves only that gate's pins on the held value, found by
tracing the held register's output through buffers and inverters, and leaves the held register's own loop and its
scan path as they were. Two of those gates (CAPACITY[0][8] and CAPACITY[5][8]) read the held value inverted, and
their two bits leave ``csr_load_gates`` inverted.

The 176 cells were placed without moving a 1.1 cell: each new gate starts at the middle of the cells that its output
drives and is legalized with every 1.1 cell locked. 160 of them stand beside the csr (x = 159 to 173 um, y = 37 to
68 um), 14 input buffers beside the APB port buffers at the west edge and one beside the APB reset flop. The script
touched 447 nets, and the router moved 703 in all (sign-off's ``frozen`` figure). From the 1.1 database to the GDS
the run takes about four minutes on eight threads.

.. image:: eco-written-before.png
   :width: 45%

.. image:: eco-written-after.png
   :width: 45%

The csr and its neighbours (x = 150 to 185 um, y = 30 to 75 um) on the 1.1 layout and on the 1.2 layout: flops
dark, logic light, the cells of release 1.2 red (``make written-pictures``, 162 of the 176 in the window).

New registers
-------------

Every new register is a scan flop on ``pclk``. Each takes the nearest leaf buffer of the ``pclk`` tree as its clock,
its scan enable from the nearest flop on that leaf, and all 18 are stitched into chain 16 (the ``pclk`` chain) ahead
of ``u_csr.xfer_address[6]``, in a walk that ends on the leaf that holds most of them. Chain 16 grows from 323 to 341
flops, and its inversion is unchanged. None is left out of scan.

=========================  =========================================  ======  =================================
Registers                  Leaf (buffer ``clkbuf_leaf_N_pclk``)       Count   Sinks on the leaf, 1.1 then 1.2
=========================  =========================================  ======  =================================
``written[0,2:5]``,        ``clknet_leaf_7_pclk``                     9       20, then 29
``xfer_written[0,2:4]``
``written[1]``,            ``clknet_leaf_8_pclk``                     2       21, then 23
``xfer_written[1]``
``written[6:8]``,          ``clknet_leaf_3_pclk``                     7       20, then 27
``xfer_written[5:8]``
=========================  =========================================  ======  =================================

Clock arrival on those leaves (``make written-paths``, extracted wires, func; shift gives the same):

=====================  =====================  ===========================  ===========================
Leaf                   Corner                 1.1 sinks                    1.2 sinks, then new sinks
=====================  =====================  ===========================  ===========================
``clknet_leaf_7_pclk`` SS                     169.5 to 170.0 ps            175.1 to 176.3, 175.5 to 177.1 ps
``clknet_leaf_8_pclk`` SS                     169.7 to 170.3 ps            170.9 to 171.7, 171.7 to 171.8 ps
``clknet_leaf_3_pclk`` SS                     169.4 to 169.7 ps            173.9 to 174.7, 174.1 to 175.1 ps
``clknet_leaf_7_pclk`` FF                     104.0 to 104.5 ps            106.8 to 108.2, 107.2 to 109.0 ps
``clknet_leaf_8_pclk`` FF                     104.0 to 104.7 ps            104.6 to 105.6, 105.6 to 105.7 ps
``clknet_leaf_3_pclk`` FF                     104.0 to 104.4 ps            106.3 to 107.2, 106.5 to 107.6 ps
=====================  =====================  ===========================  ===========================

The ``pclk`` mean over all sinks moves from 170.1 to 171.1 ps at SS and from 105.3 to 105.8 ps at FF, so the leaf
that took nine sinks runs 6 ps late against the mean at SS, against 30 ps allowed for port registers.

Paths before and after
----------------------

Worst slack of the endpoints that the ECO changed, on the 1.1 and 1.2 layouts (``make written-paths``, the router's
timer on the flow's extraction, scan_en held as sign-off holds it). Shift mode gives the same hold figures, and its
setup follows its 5 ns period.

===================================  ======  ====================  ====================
Endpoints                            Corner  1.1 setup, hold       1.2 setup, hold
===================================  ======  ====================  ====================
settings in the core (D)             SS      +275.1, +86.9 ps      +271.1, +93.0 ps
settings in the core (D)             FF      +550.9, +37.9 ps      +549.3, +40.6 ps
held settings (D)                    SS      +9515.3, +65.8 ps     +9507.2, +65.8 ps
held settings (D)                    FF      +9720.5, +25.1 ps     +9716.7, +25.1 ps
new registers (D and SI)             SS      none                  +4481.6, +46.0 ps
new registers (D and SI)             FF      none                  +4689.8, +17.4 ps
every endpoint, func                 SS      +37.3, +23.0 ps       +37.3, +23.0 ps
every endpoint, func                 FF      +202.4, +8.4 ps       +202.4, +8.4 ps
every endpoint, shift                SS      +148.9, +23.0 ps      +143.8, +23.0 ps
===================================  ======  ====================  ====================

The worst setup path into the settings is the core's reset flop, which the ECO does not touch. The shortest new hold
path is the scan step from ``xfer_address[0]`` into ``written[6]`` (+17.4 ps at FF), so no delay cell was needed.

What failed on the way
----------------------

- The first script moved every load of each held setting outside the scan chain. In the 1.1 netlist the inverter
  behind the held register also feeds that register's own enable, so the held settings would have taken the
  setting's value whenever no transfer started. The ECO's path report showed it first, as a path from
  ``config_loaded`` to ``xfer_settings[57]``. The script now moves only the pins of the gate ahead of each setting's
  register.
- The first guess for the polarity took every bit that resets to 1 as read inverted. Only two of those nine gates
  are, and the script's check stopped on ``level_shift[2]``. It now stops on any pin whose polarity differs from what
  the gates give.
- ``frozen`` first counted 701 nets rerouted, against twice the 350 nets whose wires the script destroyed. The
  router had also rewired the 81 nets that lost pins to the new gates (the held values' inverter outputs), which the
  script had not counted as touched. They are touched, so the script now destroys their wires too and the bound is
  twice 447.
- A sign-off run of ``electrical`` on that layout found 33 pins over the slew limit of 0.32 ns in both modes (worst
  ``eco_read_data_038/B`` at 0.375 ns), on the APB address nets, which run from the port buffers at the west edge to
  the csr, and on the start of a transfer (0.322 ns). A buffer for each input of the flags' gates, tapped on the 1.1
  nets beside their drivers, left two pins at 0.321 ns in the ECO's own report. The APB inputs' buffers now take the
  port beside the port's own buffer, the 1.1 nets keep their pins, and the ECO's report lists no pin over.
- The first stitch took every new register's scan enable from the flop ahead of which the chain was opened, which
  put 18 more loads on one branch of the enable's tree (largest fanout 82). Each now takes the enable of the nearest
  flop on its own leaf (largest fanout 74).
- The first clean ``make signoff``, of c424f06, was stopped after 4,503 s, when ``parasitics`` had failed at all
  three corners: ``43 of 161573 loaded nets have no or partial parasitics (unrouted or open?): _016434_,
  clknet_leaf_3_pclk, clknet_leaf_7_pclk, clknet_leaf_8_pclk, eco_written_n_0 and 38 more``. The 43 are exactly the
  nets on the new registers' pins (18 D, 18 QN, three leaves, three scan-enable nets and the chain's input). The
  script had named the registers with bare brackets (``u_csr.written[6]$_DFFE_PP_``), where the flow's registers
  escape them (``u_csr.xfer_address\[0\]$_DFFE_PP_``), so the layout as sign-off reads it took the index for a bus
  bit. The script now escapes them. Every other check that had ended by then had passed (lock, size, placement,
  design, structure, grid, crossings, frozen, equiv, lvs, rtl, electrical, slack, corners and macros), and so had
  the 12 own checks.
- The first T3 step of the bench polled STATUS[0] right after a 10-cycle core reset, saw the old 1, and its next
  settings reads ended with ``apb_pslverr``. STATUS[0] lags ``rst_n`` by up to about 24 ns, and the step now holds
  the reset for 40 cycles there.

The bench on 1.1
----------------

The bench of release 1.2 (``eco/written/tests.patch``) fails on the 1.1 RTL in its ``apb_reset`` run alone, with 163
model errors and 2 bench errors (sign-off ``bench`` on the 1.1 tree with the 1.2 test patch). The fault already shows
in the run's older steps: after an APB reset the first rewrite also loads the default 256 for CAPACITY[2], and MM 2,
held at 45, is granted past it. The model prints its first 40 errors::

    ERROR 5250.9 ns cycle 5516: MM 2 holds 46 cells, capacity 45
    ERROR 12363.3 ns: CAPACITY[7] read 256 after an APB reset and a write of CAPACITY[6], apb_pslverr 0
    ERROR 14818.7 ns: APB reset: MM 7 held 256 cells after one write of CAPACITY[6], past its capacity of 128

Of the 163, 127 are MMs above their capacity (64 of them MM 7, up to 256 cells after the write of CAPACITY[6]), 17
token counts, 17 CAPACITY reads and 2 LEVEL_SHIFT reads that differ from the core's values. On the patched copy all
twelve runs pass in 22.1 s, with dispatch latency 7, credit latency 3 and 16 descriptors per cycle. Coverage is 100%
of lines and 99.68% of branches, and every line of the csr is reached, the core's error answer (T3) among them. The
mutants are 30 of 30 and 17 of 20 in control, with the three survivors that doc/plan.rst lists. None of the drawn
mutants falls on the new flag logic. A flag lost at the edge at which a transfer starts, tried by hand on a copy,
fails ``apb_reset`` (``CAPACITY[1] read 171 after a write, the transfer carried 172``).

The bench cannot see inside the design, so three meeting cases rest on the bench's fixed phase of ``clk`` and
``pclk``: two flags in one transfer, a write at the edge at which a transfer starts, and the short core reset of T3.
Probes on a copy of the RTL showed each reached (13 transfers with two or more flags, one write at the start edge).
A change of the clock periods or of the bench's APB timing could lose them without a check failing, and only
coverage would show the loss of T3.

Sign-off
--------

Release 1.2 is signed off by one clean ``make signoff`` of 7478b77: a fresh clone with an empty build folder and the
locked limits beside it, the machine to itself. It rebuilt release 1.0, the ECO of 1.1 and the ECO of 1.2 at 8
threads in 528 s, then ran the whole sign-off of ``signoff/msd_written.toml`` at 3 jobs beside the 12 own checks on
the 1.2 layout, and ended after 9,475 s in all with exit 0. The sign-off report (``build/signoff/msd_written``), in
the order the checks ended::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 63 s
    PASS  placement    4 of 4 items passed, 127 s
    PASS  structure    7 of 7 items passed, 130 s
    PASS  design       14 of 14 items passed, 165 s
    PASS  grid         7 of 7 items passed, 473 s
    PASS  frozen       7 of 7 items passed, 521 s
    PASS  equiv        6 of 6 items passed, 761 s
    PASS  crossings    7 of 7 items passed, 1198 s
    PASS  coverage     3 of 3 items passed, 1380 s
    PASS  lvs          7 of 7 items passed, 1791 s
    PASS  macros       11 of 11 items passed, 1924 s
    PASS  bench        16 of 16 items passed, 2273 s
    PASS  electrical   13 of 13 items passed, 2619 s
    PASS  parasitics   3 of 3 items passed, 2629 s
    PASS  corners      11 of 11 items passed, 2636 s
    PASS  slack        36 of 36 items passed, 2637 s
    PASS  power        4 of 4 items passed, 2737 s
    PASS  rtl          7 of 7 items passed, 2958 s
            note: not a full proof: 17 of 92542 compare points rest on 20000 random cycles (u_alloc.gnt_lane[5],
                  u_alloc.gnt_lane[6], u_alloc.gnt_lane[9] and 14 more)
    PASS  ir           2 of 2 items passed, 3572 s
    PASS  gatesim      24 of 24 items passed, 5656 s
    PASS  routing      6 of 6 items passed, 5819 s
    PASS  drc          3 of 3 items passed, 6840 s
            note: the deck ran on 110 of the die's 550 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 7362 s
    PASS  exceptions   3 of 3 items passed, 8874 s
    PASS  clocks       16 of 16 items passed, 8874 s
    PASS  constrained  19 of 19 items passed, 8874 s
    PASS  sdc          23 of 23 items passed, 8876 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s

    SIGNOFF PASS msd: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks (``build/signoff/own/summary.txt``): check-floorplan, check-floorplan-selftest, check-routed,
checks-selftest, equivalence, equivalence-selftest, scan-sim, scan-sim-selftest, fourstate, fourstate-selftest,
handoff and handoff-selftest, 12 of 12 passed. Scan shift simulation went through all 17 chains of the ECO netlist,
29,265 flops, chain 16 at 341 with no mismatch.

Goals and record of that run:

=========================  ==================  ==================================================
Item                       Measured            Bound
=========================  ==================  ==================================================
descriptors per cycle      16                  at least 16
dispatch latency, worst    7                   at most 7
credit latency, worst      3                   at most 3
die area                   50,836 um2          at most 51,000 um2
cells added                176                 at most 176
cells removed              0                   0
cells moved                0                   0
cells resized              0                   0
nets rerouted              703                 at most 894 (twice the 447 nets that the ECO touches)
record                     18 of 18 items      within runs/signoff.csv's tolerance (setup 0.049 ns
                                               against 0.064 recorded, within 0.019; power 203.27 mW
                                               against 203.84)
=========================  ==================  ==================================================

``frozen`` found no change to the ports, pins, pin order, outline or placement of the 1.1 layout, and none to its
clock tree beyond the 18 that its ``except`` list allows (the new registers' sinks). The S8, V1 and V3 checks are
runs of the bench (``apb_reset``, ``core_reset`` and the rest of the twelve), which ``bench`` passed with
16 of 16 items.

The timing reports of that run give these worst paths; release 1.1's come from its clean run at acb07d2.

===========================  ==================  ==================
Worst slack (sign-off)       Release 1.1         Release 1.2
===========================  ==================  ==================
setup, func, SS              +48.1 ps            +49.2 ps
setup, func, TT              +158.4 ps           +157.6 ps
setup, func, FF              +195.9 ps           +195.2 ps
setup, shift, SS             +199.4 ps           +195.7 ps
setup, shift, TT             +420.3 ps           +418.3 ps
setup, shift, FF             +547.2 ps           +545.7 ps
hold, both modes, SS         +22.4 ps            +22.4 ps
hold, both modes, TT         +13.1 ps            +13.1 ps
hold, both modes, FF         +8.0 ps             +8.0 ps
static IR drop, VDD and VSS  1.46%, 1.14%        1.46%, 1.14%
power at TT, workload run    203.3 mW            203.3 mW
placed cells                 157,768             157,944
===========================  ==================  ==================

Equivalence: ``equiv`` proved the final netlist equal to the synthesis of the patched RTL. ``rtl`` compared the
final netlist with the patched RTL and left 17 of 92,542 compare points on 20,000 random cycles, so those points
were simulated there and not proved. ``make equivalence`` (an own check of the same run) proved the final netlist
equal to the patched RTL as a whole, those points included: EQUIVALENT, exit 0, with ``scan_en`` and ``test_mode``
held at 0 as in ``rtl``.

Sign-off's DRC runs its deck on 110 windows of about 11 x 10.6 um drawn from the die's 550. Of the 176 new cells,
taken at their placed origins in that run's layout, 110 lie in three of the sampled windows: 79 in the window at
x = 164.9 to 178.4 um, y = 37.0 to 47.8 um, 29 in the one at x = 151.8 to 168.6 um, y = 46.6 to 57.1 um, and two
input buffers in the one at x = 155.0 to 168.6 um, y = 65.5 to 76.0 um. The deck found no judged marker in any
window. The other 66, the 14 buffers at the APB ports among them, lie in no sampled window, so the deck did not
check their surroundings; the router's own check (0 markers in ``make written``) and sign-off's ``routing`` and
``lvs`` cover every net of them.

Earlier runs
~~~~~~~~~~~~

The first clean run, of c424f06, is described under the failures above. The clean ``make signoff`` of 099a64a, which
escapes the new registers' names, rebuilt every stage from an empty build folder in 17 minutes. Its sign-off process
was then killed by the kernel for want of memory after 424 s of checks (lock, size, design, placement, structure and
grid had passed), because a CI run and a separate ``signoff run --only parasitics,frozen`` were running beside it and
the machine's 47 GB ran out. ``make signoff`` was started again in the same clone, with every stage up to date, so
it redid only the sign-off and the own checks. All 12 own checks passed again. Sign-off passed 20 checks, with the
same slack, IR drop and ``rtl`` figures as the run of 7478b77 above, and was still running ``drc`` (47 of its 110
windows done), ``mutants``, ``gatesim`` and the constraint audit after 9,000 s, when it was stopped at the end of
the working session, so ``goals`` and ``record`` did not run. The run of 7478b77 had the machine
to itself.
