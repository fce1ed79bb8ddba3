Hand-off views
==============

``make THREADS=4 handoff`` at b57fdc3 built every view from the routed layout of the ``final`` stage and read each
one back in a session of its own. The views stand in ``build/msd/handoff``. With the views built afresh the target
took 2 minutes 32 seconds, and ``make handoff-selftest`` took 15 seconds. The target fails on one figure, the hold
of the ``om_`` inputs in the slow models, described below.

Views and read-backs
--------------------

===============================  ===================================================  ==============================
View                             Read back by                                         Result
===============================  ===================================================  ==============================
``msd.gds``                      layer check, byte compare with ``final.gds``         no shape above M7, identical
``msd.lef``                      the router with the seven-metal technology LEF       size, edges, layers met
``asap7_tech_seven_metal.lef``   from ``technology/``, which the seven-metal script   M1 to M7 only
                                 writes afresh for each run
``msd_MODE_CORNER.lib``          a top with one instance, against the block           106 of 108 figures within 5 ps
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
   lef_VDD_pins_on_M7                 45             at least 1                   ok
   lef_routing_layers_unobstructed    0              0 of M1 to M7                ok

The final netlist links 160,149 instances. The copy with supply ports has 331,269, of which 171,120 are fillers,
decaps and taps without a timing view and without signal pins. The SPEF leaves 197 drivers without parasitics, all
of them adder outputs (``CON``) whose nets have no load. ASAP7 has one set of extraction rules here, so one SPEF
serves every corner.

The constraints are written by the timer after the project's own constraints are sourced as sign-off sources them.
Neither file names a path of the build machine or holds a branch. ``check_setup`` lists six items, each of them
bounded or unread: ``rst_n`` and ``presetn`` and the first stages of their synchronizers (``set_max_delay``), and
``apb_paddr[1:0]``, which drive nothing. The worst slacks of the read-back equal those of the project's constraints
and the flow's final report (+51.7 ps setup at SS, +8.7 ps hold at FF):

=====  =======  ==========  =========  ===============
Mode   Corner   Setup (ps)  Hold (ps)  Own constraints
=====  =======  ==========  =========  ===============
func   slow     51.71       23.93      equal
func   typical  170.62      14.89      equal
func   fast     219.56      8.75       equal
shift  slow     210.09      23.93      equal
shift  typical  431.74      14.89      equal
shift  fast     559.44      8.75       equal
=====  =======  ==========  =========  ===============

Timing models
-------------

Each model is written from the handed-over constraints without their driving cells, one mode and corner a session.
The check builds a top with one instance of the model and gives it the block's port budgets. A Liberty model has
no internal pin, so each input and output delay moves by the clock arrival at the block's reference register
(for clk at SS, 315.03 ps early and 367.02 ps late). The worst setup and hold of each port group and direction are
compared with the block itself (``msd.v``, ``msd.spef``, the same mode and corner, propagated clocks).

Two effects were traced before the figures were judged:

- The block's output paths get common-path credit against the reference register, up to 31.11 ps (``im_``
  outputs at SS). The model's arcs start at its clock pin and cannot carry it, so the model is pessimistic by that
  credit. The check compares with the block's figures without the credit and prints the credit beside each.
- The ``om_`` inputs miss. Their port nets carry up to 21 fF of wire ahead of the input buffer, near the middle
  modules' counters. In the block the driving cell sees the wire's resistance (22.15 ps at ``om_credit[34]``), but
  in the top it drives the model pin's lumped 20.51 fF (30.48 ps). The top's data therefore arrives later, and the
  model's hold is optimistic.

=============================  ======  =======  =====  ======
Figure (func and shift alike)  Model   Block    Gap    Result
=============================  ======  =======  =====  ======
om input hold, slow (ps)       44.42   38.29    +6.13  FAIL
om input setup, fast (ps)      216.55  219.56   -3.01  ok
apb input hold, fast (ps)      27.65   24.83    +2.82  ok
=============================  ======  =======  =====  ======

Every other group is within 2.4 ps. No port was timed in the block and not through a model, or the other way
round. The miss is not loosened and stays a FAIL line. It can be mended by an input buffer at each ``om_credit``
pin on the east edge, which is a change to the layout, or by timing hold on these inputs flat at the chip level.
Single ports differ by up to 9.6 ps (``om_credit[39]`` and ``apb_pwdata[14]`` hold at SS) where their groups' worst
ports do not.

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
   msd_unresolved_cells               4              0 of 160149                  FAIL
   spef_loaded_nets_unannotated       1              0                            FAIL

Not checked
-----------

DRC and LVS were not run again on ``msd.gds``, which is byte for byte the GDS that sign-off checked. The supply
netlist was linked but not compared with the layout. The LEF abstract was not placed in a top. Register-to-register
paths stay inside the models. ``rst_n`` and ``presetn`` are timed through the models, but their bound ignores
clock latency while the models' setup arcs subtract it, so the models show up to 315 ps more slack at SS than the
block. Paths through the register files rest on their typical-only view and are estimates.
