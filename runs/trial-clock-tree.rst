Trial clock tree
================

The clock tree of ``clk`` is built by ``flow/cts.tcl`` ahead of the stock tree step, which keeps it (``make
cts``). A root buffer at the pin in the middle of the south edge drives a binary trunk along the middle band
(y = 44.7 um): one buffer at the centre, two at x = 115.6 and 342.4 um, four at the boundaries of the slice pairs
and eight taps at the slice centres, all BUFx16f. The tree builder then builds one tree below each tap for the
registers of its slice. The register files leave the clock net during the build, and each then gets a buffer of
its own beside the nearest leaf buffer, driven from that buffer's input net, or one level further up for the
queue banks. ``flow/cts_timing.tcl`` reads the
constraints again against the built tree and repairs setup and hold at the slow and fast corners, the register
files with their one view at both. Figures are read from placement wires with both corners loaded (``make cts``,
``flow/stage_reports.tcl``).

Cause and fix
-------------

The first tree listed the tap nets and the nets behind the 224 clock gates in one call. The tree builder balances
each listed net alone, so the gated registers came 300 ps after the others (setup skew 310.3 ps, gated registers
at up to 545 ps against 249 ps). The trees behind some gates were also five levels deep, because their registers
spread over up to 269 um: the descriptor stages of lanes 0 and 1 (``g_stage_gate[1]`` to ``[5]``) and the port
gates of MMs 0 and 1, which follow the lane buses along the die.

Three changes followed, each tried on the tree before repair:

- The gated trees are built first and the slice trees after them, so that the second call balances against the
  delay behind the gates (setup skew 133 ps).
- Each clock gate is copied for every group of its registers within 40 um, placed at the group's centre and
  clocked from its slice's tap (170 copies). The gated trees then have two or three levels.
- Each tap's tree is balanced alone, so the slices came out 42 ps apart (tap means 299.5 to 341.8 ps). One or two
  BUFx16f ahead of the earlier taps bring them within 10 ps of the latest (339.1 to 350.8 ps). The register files
  hung on leaf nets had slowed their leaf's registers by 20 ps, so each now has a buffer of its own.
- The queue banks' inputs have over 200 ps of setup slack (write data 398 ps, read address 244 ps at global
  route), while their hold times took 2,300 hold buffers at the pin edges. Their buffers hang one level higher,
  which clocks them about 30 ps earlier and saves 2,200 hold buffers. The residue macros stay level with their
  registers, since their write data has 3 ps of setup slack.

The stock tree builder from the pin, for comparison, gave 80 ps of estimated skew and -135.1 ps before repair,
against -92.6 ps for the trunk with the gated trees built first. The first four rows of the table below were
tried on the placement of the RTL before commit a26c3c9 (-28.6 ps after detailed placement), the last on the
current one (+18.1 ps), which also gives 170 gate copies where the older one gave 155.

==============================================  ============  =========  ===========  ========
Tree, before repair                             Setup skew    WNS (ps)   Hold (ps)    Gate
                                                (ps)                                  copies
==============================================  ============  =========  ===========  ========
trunk, taps and gated nets in one call          310.3         -254.4     -239.3       0
trunk, gated trees first                        211.5         -92.6      -103.0       0
stock builder from the pin, no trunk            210.7         -135.1     -83.6        0
trunk, gated trees first, gates copied          150.8         -195.2     -131.6       155
as above, taps evened out, own file buffers     148.3         -          -            170
==============================================  ============  =========  ===========  ========

The setup skew of the last three rows is that of the clock gates' enables, which are clocked earlier by the depth of
their trees. Those paths are repaired, and the WNS before repair includes enable nets that the gate copies made
longer.

Results
-------

After repair (``make cts``)::

    timing cts, func: wns 1.3 ps, tns 0.0 ps, hold slow 13.0 ps, hold fast 5.0 ps
    clock cts slow: 27531 registers, arrival 304.5 to 350.0 ps, mean 319.7 ps; 2641 port registers -10.6 to +16.7 ps
    clock cts fast: 27531 registers, arrival 191.5 to 224.9 ps, mean 200.8 ps; 2641 port registers -5.6 to +13.2 ps
    cells cts: 154411, area 22939 um2, SLVT 3.7%, hold buffers 10607
    cells cts: scan_en tree of 545 buffers and inverters in 21 levels, largest fanout 70

==================================================  ========  ========  ============  ===========  ========  =======
Run                                                 WNS (ps)  TNS (ps)  Hold slow /   Port         Hold      Cells
                                                                        fast (ps)     registers    buffers
==================================================  ========  ========  ============  ===========  ========  =======
placement, ideal clocks                             +18.1     0         +8.6 / -      -            0         141,954
first full stage, hold margin 10 ps                 +0.3      0         12.9 / 10.0   -10.3/+17.0  15,662    159,919
hold margin 5 ps, scan_en trunk                     0.0       0         12.3 / 3.1    -10.3/+16.9  12,779    156,606
queue banks clocked one level earlier (final)       +1.3      0         13.0 / 5.0    -10.6/+16.7  10,607    154,411
==================================================  ========  ========  ============  ===========  ========  =======

The port registers (2,641, found by walking the netlist from the ``im_``, ``mm_`` and ``om_credit`` ports to the
first registers) arrive within 17 ps of the mean at both corners, inside the 30 ps of the port-skew rule. The
hold repair aims 5 ps past the 8 ps of hold uncertainty, to cover the step from estimated and global-route wires
to extraction. With 10 ps it had 19,160 hold buffers by global routing against 15,417 with 5 ps, and the extra
ones sat in the congested middle of the die. Of the hold buffers of the first full stage, 3,195 served the scan
inputs of the residue insert-queue entries, 1,809 the link registers behind ``im_desc``, 2,358 the register-file
inputs and most of the rest the scan inputs of lane stages.

Scan enable
-----------

The placement left ``scan_en`` a repair tree of 1,185 buffers and inverters in 22 levels, grown against the
single-cycle bound that the constraints had before scan_en got three core periods in the flow. ``flow/cts.tcl``
replaces it by a trunk like the clock's, from the port on the west edge to a tap per slice, and a grid of four
by four BUFx12f per slice at the centres of their load groups (128 buffers). Repair buffers the groups further,
which leaves 545 cells in 21 levels. At the pclk registers the clock-crossing bound of 952 ps wins over the
constraints' multicycle path, so ``flow/cts_timing.tcl`` sets the same three periods there as a bound of its
own. That bound belongs in the flow-only block of the constraints.

Not checked
-----------

Sign-off timing on extracted wires, clock-pin slew at the typical corner and the equivalence of the netlist with
the clock-gate copies were not run. The hold figures rest on the register files' typical-only view and are
estimates there.
