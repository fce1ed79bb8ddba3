Hold buffers by class
=====================

The routed layout of 7880cda held 9,944 hold buffers (6.3% of its cells, 825.8 um2), all of them BUF cells,
because the platform's ``*xp*`` don't-use pattern also bars the kit's hold delay cells (HB1xp67 to HB4xp67). The
plan bounds the north band at 60% after placement, and the buffers that hold repair adds after placement took the
routed band to 61.77%.

``scripts/hold_buffers.tcl`` follows each hold buffer downstream to the pins it delays and upstream to the pin that
drives its chain, and counts it under one class: scan (a scan flop's SI), macro (a register file's input pin), input
port (the chain starts at an input port), output port, or internal.

Causes
------

- Input ports. The input minimum delays are 0 ps at the mean clock arrival, and the port registers are clocked up
  to 13.7 ps after that mean at FF, so with 8 ps of hold uncertainty a direct path from a pin to its register needs
  about 20 ps of added delay. ``im_desc`` carries most of them (1,626 of 1,769 after the change), about two cells a
  bit.
  The zero minimum delay is the locked interface budget, so the class stays.
- Macros. The register files' Liberty asks for 50 ps of hold on every input pin at every corner, against a launch
  from a flop a few microns away. The class is set by that view and stays.
- Scan. A chain's SI path is a short wire from the previous flop's QN, and consecutive flops on different clock
  leaves see the leaves' skew. Stitching by clock leaf (runs/global-route-zero.rst) already took 3,400 of them out.
- Internal and output ports. Short register-to-register paths under the tree's skew. With BUF cells alone each
  needed several buffers in series.

Fix
---

``flow/cts_timing.tcl`` now repairs setup first, then frees the four HB cells for hold repair alone and bars them
again after it (commit 9bf33eb). One delay cell replaces a chain of several buffers. Setup repair runs first so
that the hold cells are sized against the paths as setup repair leaves them.

============  ===========================  ============================================
Class         7880cda (BUF only)           7cb4ada (HB cells for hold), in north band
============  ===========================  ============================================
scan          2,252                        2,220 (726)
macro         1,462                        1,514 (1,163)
input port    2,744                        1,769 (1,679)
output port   371                          97 (0)
internal      3,115                        1,701 (1,051)
total         9,944 (825.8 um2)            7,301 (531.6 um2)
============  ===========================  ============================================

The figures of 7cb4ada come from ``scripts/hold_buffers.tcl`` on the routed layout that ``make signoff`` built from
a clean clone (runs/signoff-clean.rst), those of 7880cda from the same script on that commit's ``make final``. The
masters after the change are 2,322 HB1xp67, 953 HB2xp67, 648 HB3xp67, 489 HB4xp67, 2,572 BUFx2 and 317 BUFx4,
all of them LVT.

==============================  ==============  ==============
Figure                          before          7cb4ada
==============================  ==============  ==============
placed cells (sign-off)         158,855         157,636
cell area (sign-off, um2)       24,000.6        23,718.7
north band, placed              54.5%           54.33%
north band, routed              61.77%          60.02%
global route overflow (tracks)  5               6
setup at SS, sign-off (ps)      +63.9           +48.1
hold at FF, sign-off (ps)       +8.1            +8.0
setup at SS, flow (ps)          +51.7           +37.3
==============================  ==============  ==============

The figures before the change are those of the layout of 61befbc (runs/signoff.rst), which the flow of 7880cda
rebuilds with the same cells; those of 7cb4ada come from the clean run.

The placed band is below the plan's 60% with or without the change, since the buffers come after placement. The
band check (``scripts/check_bands.tcl``) judges the placed figure, where routability is decided, and prints the
routed one beside it. Setup lost 14 to 16 ps, which sign-off's record of 2% (19 ps) still accepts.
