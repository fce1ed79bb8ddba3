Global route on the 56% core
============================

The core was resized to 481.68 x 95.04 um (56.1% at the floorplan, commit a747d5e) and the design taken through
``make grt`` three times: on a747d5e, with a soft blockage west of the residue macros, and on 0bb7970, which
registers the residue write data a cycle ahead and the queue answer per IM. Timing is at SS with global-route
parasitics, hold at FF, both with the constraints read again after the tree.

==============================  ==========  ===========  ==========  ===========  ==========  =========
Run                             WNS (ps)    TNS (ps)     hold FF     overflow     cells       hold
                                                         (ps)        (tracks)                 buffers
==============================  ==========  ===========  ==========  ===========  ==========  =========
trial, 453.6 x 90.72 um core    -10.9       -10.9        +7.2        131          157,403     13,197
a747d5e                         +5.3        0            +6.4        9            157,581     12,973
a747d5e, blockage, new RTL      -0.0        -0.0         +7.3        31           163,945     13,855
0bb7970                         -4.9        -7.0         +7.4        53           165,511     14,981
0bb7970, 6 um pin gap           -8.4        -8.4         +7.5        8            -           -
b8dd8ee                         +11.0       0            +7.3        80           167,924     15,900
e4e318b, 486.0 x 97.2 um core   +8.8        0            +7.2        24           165,146     13,544
33c428f, pick loop shortened    +22.1       0            +6.2        67           163,388     13,847
==============================  ==========  ===========  ==========  ===========  ==========  =========

The larger core took the overflow from 131 tracks to 9. What remains sits at the west edges of the residue
macros, whose pins face west, where their own wires meet the south pins of the MM ports (tightest beside the macro
of slice 5 on a747d5e, x = 329 um, y = 0 to 2 um and at the macro's top corner). A soft blockage of 4 um there was
tried together with the RTL of 0bb7970; the hot spot moved to the macro of slice 1 and the overflow rose to 31, so
the blockage was not kept. On 0bb7970 alone the overflow is 53 tracks, mostly beside the macro of slice 3 (x =
200 to 215 um), on M2 (56), M6 (23) and M4 (17). Runs with small differences upstream move the figure by tens of
tracks, so the residue macro corners are the limit, not a single net group.

The port registers stay within the 30 ps port-skew rule at both corners after global route (0bb7970: -15.5 to
+20.7 ps at SS, -12.0 to +19.1 ps at FF). The cell count grows from 148,807 after placement to 165,511 after global
route, of which 14,981 are hold buffers.

Two more runs followed. Leaving a 6 um gap between the MM ports' south pins and each residue macro's pin edge
(commit b8dd8ee) gave 8 tracks on 0bb7970. Its only failing path ran from ``om_credit[12]`` at the east edge to
MM 1's input register, 404 um away (-8.4 ps, of which 21 ps was the AND with ``core_ready`` ahead of the
register)::

    om_credit[12] -> g_mm[1].u_counters.om_credit_reg[4]  slack -8.4  input delay 520.0  buffers 187.7  wire 118.0

Commit 6b42d1b moved that gate behind the input registers. With both, setup is met at global route (+11.0 ps, TNS
0, hold +7.3 ps at FF), but the overflow came out at 80 tracks (M2 64, M6 23, M4 12), again around the residue
macros of slices 3 and 5 and the MM ports west of them. The overflow moves between 8 and 80 tracks with small
changes upstream, so the pin gap's effect is not established by these runs.

The last RTL changes grew the floorplan's content to 57.85% of that core, so the core became 486.0 x 97.2 um (56.3%,
e4e318b). There detailed placement missed by 67.3 ps in the pick loop of lane 15, with 317 ps of repair buffers on
it, though the tree stage's repair closed it (+24.4 ps). The lane was then changed to register ``open`` directly and
to form both saturated level sums ahead of its newest mark (33c428f): detailed placement +5.8 ps, the tree +15.0 ps,
global route +22.1 ps with hold +6.2 ps at FF and the port registers within -19.2 to +22.0 ps of the mean at SS.

Detailed routing was not started, since the global route still overflows (67 tracks at 33c428f: M2 52, M6 33,
M4 13).

Next: take demand away from the residue macro corners rather than moving it: turn the residue macros so their pins
face the middle band, or give the MM ports' logic of slices 2 to 5 more room there, and judge each over several
placement seeds at global route, since single runs differ by tens of tracks.
