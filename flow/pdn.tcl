add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, supply pins on the M7 straps where the chip grid lands
define_pdn_grid -name core -voltage_domains CORE -pins M7

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps alternate VDD and VSS at half their pitch. Each strap takes its width plus one spacing and one wire on
# either side, so a pitch costs M5 8 of 56 tracks (14%), M6 12 of 90 (13%) and M7 22 of 169 (13%). At pitches of
# 5.4 um on M5 and 8.64 um on M6 a static estimate (TT, 10% input activity) dropped 6.2% on VDD and 4.5% on VSS,
# in the cell rails and at the register files; at 2.7 and 5.76 um it drops 1.8% and 2.0%.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.592 -pitch 5.76 -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts of the default array stand closer than the 45 nm that the rules ask for
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# the macros' M4 rails join the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo {1.5 1.08 1.5 1.08}
add_pdn_connect -grid macros -layers {M4 M5}
