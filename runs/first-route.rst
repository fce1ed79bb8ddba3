First detailed route
====================

The first detailed route (``make route`` after d5e8206, global route 9 tracks over the adjusted capacity) stopped
after four rounds with 1,615 markers, since their count no longer fell::

    Violations left: 574 Metal Spacing on M4, 232 Lef58SpacingEndOfLine on M4, 202 Lef58EolKeepOut on M4,
    153 Short on M4, 136 Corner Spacing on M4, 87 Short on M6, 60 Cut Spacing on V4, 47 Cut Spacing on V5.

Nearly all lay on the pin edges of four queue banks (x = 115.3, 132.0, 314.3 and 419.1 um) and the residue macro of
slice 3, for example::

    Corner Spacing  net:_030210_ net:VDD  (131.972, 68.280) - (131.989, 68.304) on M4

The register files draw their M4 supply rails across the whole macro to 48 nm from its edge, and their signal pins
are 24 nm squares at the edge, some on the rails' own tracks. The router entered such a pin with a via from M5,
whose M4 landing reached toward the rail end and broke corner and end-of-line spacing. Macros where no M5 or M3
track crossed the pin column were entered along M4 and were clean. Routing obstructions on M3 and M5 over each
macro's pin column (0.06 um either side of the pins, e5be7ab) leave only the M4 entry, and the same design routed
in 22 s with no marker.

Three more faults came to light on the routed design.

- The flow's own timing of the routed stages took extracted parasitics straight from extraction, in a session with
  both corners. The clock then read up to 120 ps faster than from the same extraction written to SPEF and read
  back (setup +116.4 ps and hold -35.2 ps at FF, against +25.5 ps and +5.0 ps). The sign-off timing of that layout
  agreed with the SPEF reading (hold +4.4 ps at FF). The routed stages now read their parasitics through SPEF
  (9c0d58d).
- The sign-off run could not read the routed netlist: 299 names were both a cell and a net, since each buffer of the
  clock and scan-enable trunks and each clock-gate copy gave its output net its own name. The nets now end in
  ``_net`` (ee2b6de).
- A static drop estimate of the routed layout (TT, 10% input activity, the register files' Liberty power, fed at
  the M7 straps) gave 6.25% on VDD and 3.58% on VSS, worst at the residue macro of slice 1 and along the rails
  between M5 straps 5.4 um apart. With M5 straps at 2.7 um and M6 straps at 5.76 um the estimate at placement fell
  from 6.23% and 4.54% to 1.75% and 2.04% (0b9f91b).

==============================================  ==========  ==========  =========  ========  =======
Run                                             overflow    router      setup SS   hold FF   cells
                                                (tracks)    markers     (ps)       (ps)
==============================================  ==========  ==========  =========  ========  =======
d5e8206, detailed route                         9           1,615       n/a        n/a       159,878
9c0d58d, pin columns closed, final              17          0           +25.5      +5.0      158,976
0b9f91b, closer M5 and M6 straps, final         5           0           +51.7      +5.1      158,336
==============================================  ==========  ==========  =========  ========  =======

The ECO stage found nothing to repair on either routed design. Detailed routing takes under a minute and the whole
flow from synthesis to GDS about 15 minutes on 8 threads.
