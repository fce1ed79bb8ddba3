Shift hold from pclk to clk in CI
=================================

Run: CI on a clean clone of 61befbc (``make ci``, 3,574 s). Sixteen steps passed; ``ci-layout`` failed, in
sign-off's slack check on the routed layout::

    FAIL  slack        33 of 36 items passed, 1222 s
        fail hold/shift/SS: -0.14297 ns (at least 0), u_csr.xfer_settings[11]$_DFFE_PP_/QN to
             u_csr.capacity[8]$_SDFFE_PP1P_/D; 156 of 60478 endpoints miss, by 14.51 ns in all
        fail hold/shift/TT: -0.1157 ns (at least 0), same path; 157 of 60478 endpoints miss
        fail hold/shift/FF: -0.1034 ns (at least 0), same path; 169 of 60478 endpoints miss

Diagnosis. The path starts at a pclk register of the configuration (``u_csr.xfer_settings``), passes one AOI22 and
ends at the D pin of a clk register (``u_csr.capacity``), which loads the settings once the handshake from pclk has
been synchronised. In shift mode the scan enable selects SI at every scan flop, but timing still checks the D pin.
The flow's timing of the same layout with ``constraints/shift.sdc`` reads the path at -101.7 ps at FF, with the
pclk register clocked at 95.6 ps and the clk register at 228.2 ps (the clk tree runs through a longer trunk).
Commit a01eb88 had taken the hold cut from pclk to clk out of shift mode, on a reading of the first whole sign-off
run that was wrong (runs/signoff-first.rst): the audit of that run lists the cut over 219 endpoints.

Fix (8eab9f2): the bound from clk to pclk and the hold cut from pclk to clk are back in shift mode, with the reason
written above them. The flow's timing of the layout of 61befbc in shift mode then reads:

=========  ===========  ==========
Corner     Setup        Hold
=========  ===========  ==========
SS         +210.1 ps    +23.9 ps
FF         +559.4 ps    +8.7 ps
=========  ===========  ==========

The layout is unchanged, since the flow times the functional constraints only. The whole sign-off run on this
layout is recorded in runs/signoff.rst.
