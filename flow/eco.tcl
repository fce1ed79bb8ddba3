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

# An input port's first cell sat up to 105 um from its pin, near the loads, so the port net's wire reached the
# pin as one lumped load in the timing model (om_credit hold at SS 6 ps better in the model than in the block).
# Each such cell moves beside its pin, and repair then times the longer net behind it.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk pclk} || [$bterm getNet] eq "NULL"} {
    continue
  }
  set loads [lmap pin [[$bterm getNet] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  if {[llength $loads] != 1} {
    continue
  }
  set inst [[lindex $loads 0] getInst]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set cell [$inst getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$cell getDX])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$cell getDY])}]
  if {abs([$cell xMin] - $x) + abs([$cell yMin] - $y) > [ord::microns_to_dbu 10]} {
    $inst setLocation $x $y
    incr moved
  }
}
puts "eco: $moved input port cells moved beside their pins"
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
