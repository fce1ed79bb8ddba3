set out $::env(HANDOFF_DIR)

read_db $::env(FLOW_RESULTS)/6_final.odb
write_abstract_lef -bloat_occupied_layers $out/msd.lef

# the chip's LVS needs the supplies of every cell, fillers and taps included
write_verilog -include_pwr_gnd $out/msd_supply.v
puts "handoff: msd.lef and msd_supply.v written"
