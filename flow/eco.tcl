set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
file mkdir reports
source [file join [file dirname [info script]] corners.tcl]

# port budgets follow the routed tree, as in sign-off
read_db $results/5_2_route.odb
set ::clock_tree_built 1
source $::env(CLOCKED_SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# timing on extracted wires before the repair
extract_wires reports/eco_before.spef
puts [format "eco before: wns %.1f ps, tns %.1f ps, hold fast %.1f ps" [sta::worst_slack -max] \
  [sta::total_negative_slack -max] [sta::worst_slack -min -corner fast]]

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
