add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid; the M7 straps become the supply pins, which flow/strap_ends.tcl cuts down to the strap ends
define_pdn_grid -name core -voltage_domains CORE -pins M7

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps alternate VDD and VSS. The chip feeds the M7 straps only at their ends on the north and south die edges,
# so the supply runs up to 52 um along them to the middle rows. M7 is drawn at the widest strap that the kit allows,
# as densely as 30% of its tracks permits (a strap costs 10 tracks, 20 of the 67.5 in a 4.32 um pitch). At a pitch
# of 10.8 um the drop from the strap ends was 5.1% on either rail.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.592 -pitch 5.76 -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 1.08

# The register files at the north and south core edges draw two thirds of the power close to the feeds. One more M6
# strap of the net whose regular strap lies farther from each edge (VDD at the south, VSS at the north) joins the M7
# strap ends to the M5 straps over those macros.
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 97.2 -offset 0.6 -nets VDD -number_of_straps 1
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 97.2 -offset 96.6 -nets VSS -number_of_straps 1

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts of the default array stand closer than the 45 nm that the rules ask for
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# the macros' M4 rails join the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo {1.5 1.08 1.5 1.08}
add_pdn_connect -grid macros -layers {M4 M5}
