First whole sign-off runs
=========================

The first whole run (``signoff run signoff/msd.toml -j 2``) on the layout of 9c0d58d could not read the routed
netlist: 299 names were both a cell and a net (runs/first-route.rst). It was stopped, and its checks that do not
read the netlist had passed: antennas (the kit has no rules), placement, grid, LVS and equivalence. The flow was
mended and the power grid made closer (0b9f91b), and the second whole run (``-j 3 --record``) read the layout that
``make final`` built at 345e83b. Its summary, with the stale rows of the pending list as the only failure of most
checks::

    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    FAIL  structure    7 of 8 items passed     (pending row only)
    FAIL  grid         7 of 8 items passed     (pending row only)
    FAIL  placement    4 of 5 items passed     (pending row only)
    FAIL  lvs          7 of 8 items passed     (pending row only)
    FAIL  crossings    6 of 7 items passed     (pending row only)
    FAIL  equiv        6 of 7 items passed     (pending row only)
    FAIL  rtl          7 of 8 items passed     (pending row only)
    OPEN  electrical   10 of 13 items passed
            fail slew/func/SS: 12 pins over; worst g_mm[7].u_port.g_port[1].u_icg.gate_copy1/SE 0.4264 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_pwdata[19]
    OPEN  slack        33 of 36 items passed
            fail hold/shift/SS: -0.031347 ns (at least 0), rst_n to u_core_reset.sync.sample$_DFF_P_/D; 2 of 60480
            endpoints miss
    FAIL  parasitics   3 of 4 items passed     (pending row only)
    FAIL  corners      11 of 12 items passed   (pending row only)
    FAIL  power        4 of 5 items passed     (pending row only)
    FAIL  macros       11 of 12 items passed   (pending row only)
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  ir           2 of 3 items passed     (pending row only; VDD 1.46%, VSS 1.14%)
    FAIL  routing      6 of 7 items passed     (pending row only)
    FAIL  gatesim      24 of 25 items passed   (pending row only)
    FAIL  drc          3 of 4 items passed     (pending row only; 87,534 markers in 13 rules that stock blocks break)

The worst paths at sign-off: setup +64.7 ps at SS in the functional mode, hold +2.5 ps at FF, hold +20.8 ps at SS.
The structure and crossings checks passed once ``apb_paddr[1:0]`` (ignored byte offset) and the crossing of
``u_csr.config_loaded`` were listed (345e83b).

Three misses remained, and each was mended after the run:

- 12 test-enable pins of clock-gate copies at 0.43 ns of slew: the net is constant in both modes, so repair never
  looked at it. The ECO stage frees it of its constant while it repairs (c529b7a); the flow's reading of the
  mended layout has no pin over 0.32 ns.
- ``apb_pwdata[19]`` without its port buffer: the ECO stage puts a buffer on every input port that lost it
  (c529b7a).
- Hold of ``rst_n`` and ``presetn`` in shift mode (-31.3 and -12.5 ps): both reach only their synchronizer's first
  stage, so shift mode takes the functional mode's exception for them, a bound of the shift budget from the port
  without a hold check (89b7abc and the commit after it, since sign-off's ``constrained`` check asks an asynchronous
  input for a maximum delay rather than a cut hold alone).

The checks that ran last read the constraints as committed by then. The exceptions check reported 2 of 18
exceptions matching no path in shift mode: the bound from clk to pclk and the hold cut from pclk to clk, at lines 54
and 57 of ``constraints/shift.sdc``. That reading was wrong. ``constraints/shift.sdc`` changed while the run went on
(b01b05d added the reset bound above the crossing exceptions), the audit of shift mode read the new file, where it
lists the two exceptions at lines 61 and 64 over 101 and 219 endpoints, and those are the exceptions at lines 54 and
57 of the old file. a01eb88 took the two exceptions out on that reading, and sign-off's slack check in the next
CI run failed shift hold at 156 endpoints from pclk to clk; 8eab9f2 puts both back (runs/shift-crossing-hold.rst).
The clocks, sdc, constrained, goals and record checks passed, and ``--record`` wrote the run's figures to
``runs/signoff.csv`` (setup slack +64.7 ps, power 203.8 mW at TT for the workload run); a later whole run replaces
them.

The run took 2 hours 50 minutes at three jobs. The audit of the constraints on the routed layout took about two
hours of it, so CI judges the constraints on the placed design and the routed layout by its macro, grid, routing,
slack and electrical checks. The DRC ran on 110 of the die's 550 windows of 10 um.
