set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
set stage $::env(REPORT_STAGE)
file mkdir reports
source [file join [file dirname [info script]] corners.tcl]

switch $stage {
  cts {
    read_db $results/4_cts.odb
    read_sdc $results/4_cts.sdc
  }
  grt {
    read_db $results/5_1_grt.odb
    read_sdc $results/5_1_grt.sdc
  }
  route {
    read_db $results/5_2_route.odb
  }
  final {
    read_db $results/6_final.odb
  }
}
if {$stage in {route final}} {
  set ::clock_tree_built 1
  source $::env(CLOCKED_SDC_FILE)
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
switch $stage {
  cts { estimate_parasitics -placement }
  grt { estimate_parasitics -global_routing }
  default { extract_wires reports/$stage.spef }
}

proc timing_line {label} {
  set setup [sta::worst_slack -max]
  set total [sta::total_negative_slack -max]
  set slow_hold [sta::worst_slack -min -corner slow]
  set fast_hold [sta::worst_slack -min -corner fast]
  puts [format "timing %s, %s: wns %.1f ps, tns %.1f ps, hold slow %.1f ps, hold fast %.1f ps" $::stage $label \
    $setup $total $slow_hold $fast_hold]
}

# timing as the flow sees it, then in the functional mode as signed off
timing_line "scan_en free"
set_case_analysis 0 [get_ports scan_en]
timing_line func
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 > reports/$stage.paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  > reports/$stage.hold.rpt
source $::env(TOOL_REPORTS_TCL)
report_clock_skew -digits 1 > reports/$stage.skew.rpt

# Port registers: the first registers behind the inputs and the last ones ahead of the outputs, found by walking
# the netlist through logic.
set block [ord::get_db_block]
proc port_registers {block ports forward} {
  set found [dict create]
  set frontier {}
  foreach name $ports {
    lappend frontier [[$block findBTerm $name] getNet]
  }
  set seen [dict create]
  for {set depth 0} {$depth < 40 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach pin [$net getITerms] {
        if {$forward ? ![$pin isInputSignal] : ![$pin isOutputSignal]} {
          continue
        }
        set inst [$pin getInst]
        if {[[$inst getMaster] isSequential]} {
          dict set found [string map {\\ {}} [$inst getName]] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}
set input_names {}
set output_names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(im_valid|im_desc|mm_credit|om_credit)} $name]} {
    lappend input_names $name
  } elseif {[regexp {^(im_ready|mm_)} $name] && [$bterm getIoType] eq "OUTPUT"} {
    lappend output_names $name
  }
}
set port_names [dict merge [port_registers $block $input_names 1] [port_registers $block $output_names 0]]

# clock arrival at the registers of clk at each corner, against its mean as the constraints take it
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
dict for {corner pins} [::clock_arrival::sinks clk] {
  set times [dict values $pins]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set port_times {}
  dict for {pin time} $pins {
    if {[dict exists $port_names [string map {\\ {}} [get_full_name [$pin instance]]]]} {
      lappend port_times $time
    }
  }
  set port_low [expr {[tcl::mathfunc::min {*}$port_times] - $mean}]
  set port_high [expr {[tcl::mathfunc::max {*}$port_times] - $mean}]
  puts [format "clock %s %s: %d registers, arrival %.1f to %.1f ps, mean %.1f ps; %d port registers %+.1f to %+.1f ps" \
    $stage $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
    [llength $port_times] $port_low $port_high]
}

# cells, area and threshold mix
set cells 0
set slvt 0
set area 0.0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr buffers
  }
}
puts [format "cells %s: %d, area %.0f um2, SLVT %.1f%%, hold buffers %d" $stage $cells $area \
  [expr {100.0 * $slvt / $cells}] $buffers]

# the scan enable tree: buffers, levels and the largest fanout of a net in it
set frontier [list [[$block findBTerm scan_en] getNet]]
set levels 0
set tree_cells 0
set largest 0
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    set loads 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      incr loads
      set inst [$pin getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        incr tree_cells
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set largest [expr {max($largest, $loads)}]
  }
  incr levels
  set frontier $next
}
puts "cells $stage: scan_en tree of $tree_cells buffers and inverters in $levels levels, largest fanout $largest"

if {$stage in {route final}} {
  source $::env(TOOL_ROUTE_REPORTS_TCL)
}
if {$stage ne "grt"} {
  exit
}
write_def grt.def

# overflow left by the last incremental route, from its congestion report, which the router writes only where
# edges are over their capacity
set tracks 0
set edges 0
if {[file exists $::env(CONGESTION_REPORT)]} {
  set handle [open $::env(CONGESTION_REPORT)]
  foreach {match excess} [regexp -all -inline {congestion:([0-9]+)} [read $handle]] {
    incr tracks $excess
    incr edges
  }
  close $handle
}
puts "overflow grt: $tracks tracks on $edges gcell edges"

# demand against free tracks on the horizontal layers at vertical cuts, from the routing guides
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set slice_width [expr {([ord::dbu_to_microns [$core xMax]] - $core_left) / 8.0}]

proc blocked_spans {block layer x} {
  set spans {}
  if {[$layer getRoutingLevel] <= 4} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        if {[$box xMin] <= $x && $x <= [$box xMax]} {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] eq $layer && [$wire xMin] <= $x && $x <= [$wire xMax]} {
          lappend spans [list [$wire yMin] [$wire yMax]]
        }
      }
    }
  }
  return $spans
}

proc free_tracks {block layer x} {
  set grid [$block findTrackGrid $layer]
  set spans [blocked_spans $block $layer $x]
  set free 0
  foreach y [$grid getGridY] {
    set open 1
    foreach span $spans {
      if {[lindex $span 0] <= $y && $y <= [lindex $span 1]} {
        set open 0
        break
      }
    }
    incr free $open
  }
  return $free
}

set cuts [list [list centre 4.0] [list "queue column 1|2" 2.0] [list "queue column 5|6" 6.0] \
  [list "residue slice 3" 3.5] [list "residue slice 5" 5.5] [list "open slice 2" 2.5] [list "open slice 6" 6.5]]
set layers {M2 M4 M6}

set demand [dict create]
foreach net [$block getNets] {
  set crossed [dict create]
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {[lsearch -exact $layers $layer] < 0} {
      continue
    }
    set box [$guide getBox]
    foreach cut $cuts {
      set x [ord::microns_to_dbu [expr {$core_left + [lindex $cut 1] * $slice_width}]]
      if {[$box xMin] < $x && $x < [$box xMax]} {
        dict set crossed "[lindex $cut 0],$layer" 1
      }
    }
  }
  foreach key [dict keys $crossed] {
    dict incr demand $key
  }
}

set report [open reports/cuts_$stage.rpt w]
puts $report [format "%-20s %8s  %-14s %-14s %-14s %s" cut x_um M2 M4 M6 total]
foreach cut $cuts {
  lassign $cut label position
  set x [ord::microns_to_dbu [expr {$core_left + $position * $slice_width}]]
  set fields {}
  set demand_total 0
  set capacity_total 0
  foreach name $layers {
    set used [expr {[dict exists $demand "$label,$name"] ? [dict get $demand "$label,$name"] : 0}]
    set capacity [free_tracks $block [$tech findLayer $name] $x]
    lappend fields [format "%5d / %5d" $used $capacity]
    incr demand_total $used
    incr capacity_total $capacity
  }
  puts $report [format "%-20s %8.1f  %-14s %-14s %-14s %5d / %5d" $label [ord::dbu_to_microns $x] {*}$fields \
    $demand_total $capacity_total]
}
close $report
puts [exec cat reports/cuts_$stage.rpt]
