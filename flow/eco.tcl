set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
file mkdir reports
source [file join [file dirname [info script]] corners.tcl]

# port budgets follow the routed tree, as in sign-off
read_db $results/5_2_route.odb
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(CLOCKED_SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# timing on extracted wires before the repair
extract_wires reports/eco_before.spef
puts [format "eco before: wns %.1f ps, tns %.1f ps, hold fast %.1f ps" [sta::worst_slack -max] \
  [sta::total_negative_slack -max] [sta::worst_slack -min -corner fast]]

# Repair left one input port without its buffer, which sign-off asks of every port.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk pclk} || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  if {[llength $loads] == 0 || [llength $loads] == 1 && [regexp {^(BUF|INV)x} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name port_buffer -net_name port_buffer
  puts "eco: buffer added on [$bterm getName]"
}
detailed_placement

# The clock gates' test enable is constant in both modes, so repair never saw its slew, which sign-off limits all
# the same (0.43 ns at the gate copies that the tree added, against 0.32 ns). It is freed of its constant and of
# timing for the repair.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]

# setup and hold repair with routing and extraction after each round
source $::env(TOOL_ECO_TCL)

extract_wires reports/eco_after.spef
puts [format "eco after: wns %.1f ps, tns %.1f ps, hold fast %.1f ps" [sta::worst_slack -max] \
  [sta::total_negative_slack -max] [sta::worst_slack -min -corner fast]]

# antennas left by the repair's routing
set antennas [check_antennas -report_file reports/eco_antennas.rpt]
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc reports/eco_drc.rpt
  set antennas [check_antennas -report_file reports/eco_antennas.rpt]
}
puts "eco antennas: $antennas nets"

# fillers and decaps into the gaps
filler_placement $::env(FILL_CELLS)
check_placement
write_db $results/5_3_fillcell.odb
