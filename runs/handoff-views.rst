Hand-off views
==============

``make handoff`` builds every view from the routed layout of the ``final`` stage and reads each one back in a
session of its own. The views stand in ``build/msd/handoff``. The first run, ``make THREADS=4 handoff`` at b57fdc3,
failed on one figure, the hold of the ``om_`` inputs in the slow models, described below. After the ECO of ec3af86
every read-back passes: in the clean ``make signoff`` at 7cb4ada (runs/signoff-clean.rst) ``make handoff`` took
182 seconds with 146 figures within their limits, and ``make handoff-selftest`` took 17 seconds. The figures below
are those of that run unless a line names b57fdc3.

Views and read-backs
--------------------

===============================  ===================================================  ==============================
View                             Read back by                                         Result
===============================  ===================================================  ==============================
``msd.gds``                      layer check, byte compare with ``final.gds``         no shape above M7, identical
``msd.lef``                      the router with the seven-metal technology LEF       size, edges, layers met
``asap7_tech_seven_metal.lef``   from ``technology/``, which the seven-metal script   M1 to M7 only
                                 writes afresh for each run
``msd_MODE_CORNER.lib``          a top with one instance, against the block           108 of 108 figures within 5 ps
``msd.v``, ``msd_supply.v``      the timer, linked against cells and register files   no unresolved cell
``msd.spef``                     the timer on ``msd.v``                               every loaded net annotated
``msd_MODE.sdc``                 a fresh session with ``msd.v`` and ``msd.spef``      clean, slacks equal
===============================  ===================================================  ==============================

The LEF abstract is 490.32 x 103.68 um, the die of the routed layout. Its pins lie on their plan edges:

.. code-block:: text

   pin shapes E M4         64
   pin shapes N M5         800
   pin shapes S M5         1618
   pin shapes W M4         119
   lef_pins_off_their_edge            0              0 of 2601                    ok
   lef_VDD_pins_on_M7                 90             at least 1                   ok
   lef_routing_layers_unobstructed    0              0 of M1 to M7                ok

The VDD and VSS pins are the 45 straps of each net, each as two shapes: the strap over the core and its length
from die edge to die edge (``flow/strap_ends.tcl``). The final netlist links 157,656 instances. The copy with supply
ports has 330,935, the rest being fillers, decaps and taps without a timing view and without signal pins. Every
loaded net of the SPEF is annotated and no driver is partly annotated. ASAP7 has one set of extraction rules here,
so one SPEF serves every corner.

The constraints are written by the timer after the project's own constraints are sourced as sign-off sources them.
Neither file names a path of the build machine or holds a branch. ``check_setup`` lists six items, each of them
bounded or unread: ``rst_n`` and ``presetn`` and the first stages of their synchronizers (``set_max_delay``), and
``apb_paddr[1:0]``, which drive nothing. The worst slacks of the read-back equal those of the project's constraints
and the flow's final report (+37.3 ps setup at SS, +8.4 ps hold at FF):

=====  =======  ==========  =========  ===============
Mode   Corner   Setup (ps)  Hold (ps)  Own constraints
=====  =======  ==========  =========  ===============
func   slow     37.33       23.04      equal
func   typical  160.44      13.76      equal
func   fast     202.48      8.43       equal
shift  slow     151.41      23.04      equal
shift  typical  389.09      13.76      equal
shift  fast     524.67      8.43       equal
=====  =======  ==========  =========  ===============

Timing models
-------------

Each model is written from the handed-over constraints without their driving cells, one mode and corner a session.
The check builds a top with one instance of the model and gives it the block's port budgets. A Liberty model has
no internal pin, so each input and output delay moves by the clock arrival at the block's reference register
(for clk at SS, 317.81 ps early and 369.42 ps late). The worst setup and hold of each port group and direction are
compared with the block itself (``msd.v``, ``msd.spef``, the same mode and corner, propagated clocks).

Two effects were traced before the figures were judged:

- The block's output paths get common-path credit against the reference register, up to 31.38 ps (``im_``
  outputs at SS). The model's arcs start at its clock pin and cannot carry it, so the model is pessimistic by that
  credit. The check compares with the block's figures without the credit and prints the credit beside each.
- At b57fdc3 the ``om_`` inputs missed. Their port nets carried up to 21 fF of wire ahead of the input buffer, near the
  middle modules' counters. In the block the driving cell saw the wire's resistance (22.15 ps at ``om_credit[34]``), but
  in the top it drove the model pin's lumped 20.51 fF (30.48 ps). The top's data therefore arrived later, and the
  model's hold was optimistic. The ECO stage now moves each input port's first cell beside its pin (116 cells,
  ``flow/eco.tcl``, ec3af86), so the wire lies behind that cell, inside the model.

=============================  ===============  ==================  ======
Figure (func and shift alike)  Gap at b57fdc3   Gap at 7cb4ada      Result
=============================  ===============  ==================  ======
om input hold, slow (ps)       +6.13 (FAIL)     -0.24               ok
om input setup, fast (ps)      -3.01            -0.26               ok
apb input hold, fast (ps)      +2.82            -0.43               ok
=============================  ===============  ==================  ======

At 7cb4ada every group of every mode and corner lies within 0.67 ps of the block (``mm_`` output setup at SS, model
117.58 ps against 118.26 ps). No port was timed in the block and not through a model, or the other way round.

Self-test
---------

``make handoff-selftest`` damages one view for each check, and each check fails on it:

.. code-block:: text

   gds_shapes_above_M7                1              0                            FAIL
   lef_pins_off_their_edge            1              0 of 2601                    FAIL
     off its edge: im_valid[0]:inside
   lef_layers_outside_technology      1              0 (top M7)                   FAIL
   func_slow_ports_timed_apart        1              0 of 2599                    FAIL
     timed apart: im_valid[0]:hold
   func_sdc_check_setup               2              0                            FAIL
   msd_unresolved_cells               4              0 of 157656                  FAIL
   spef_loaded_nets_unannotated       1              0                            FAIL

Not checked
-----------

DRC and LVS were not run again on ``msd.gds``, which is byte for byte the GDS that sign-off checked. The supply netlist
was linked but not compared with the layout. The LEF abstract was not placed in a top. Register-to-register paths stay
inside the models. ``rst_n`` and ``presetn`` are timed through the models, but their bound ignores clock latency while
the models' setup arcs subtract it, so the models show up to 318 ps (the early latency of ``clk`` at SS) more slack than
the block. Paths through the register files rest on their typical-only view and are estimates.
