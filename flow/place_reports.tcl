set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
set stage $::env(PLACE_STAGE)
file mkdir reports

foreach vt {LVT SLVT RVT} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_${vt}_SS_nldm_*]] {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

if {$stage eq "global"} {
  read_db $results/3_3_place_gp.odb
} else {
  read_db $results/3_place.odb
}
read_sdc $results/3_place.sdc
source $platform/setRC.tcl

# timing as the flow sees it, with scan_en free
estimate_parasitics -placement
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts [format "timing %s placement, scan_en free: wns %.1f ps, tns %.1f ps" $stage $wns $tns]

# timing in the functional mode as signed off, with scan_en held low
set_case_analysis 0 [get_ports scan_en]
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
puts [format "timing %s placement, func: wns %.1f ps, tns %.1f ps, hold %.1f ps" $stage $wns $tns $hold]
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 > reports/$stage.paths.rpt
source $::env(TOOL_REPORTS_TCL)

# cell count and threshold mix
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0.0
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
}
puts [format "cells %s placement: %d, area %.0f um2, SLVT %.1f%%" $stage $cells $area [expr {100.0 * $slvt / $cells}]]

if {$stage eq "global"} {
  exit
}

# first global route, then demand against free tracks on the horizontal layers at vertical cuts
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $platform/fastroute.tcl
global_route -allow_congestion -congestion_report_file reports/congestion.rpt -verbose

set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set slice_width [expr {([ord::dbu_to_microns [$core xMax]] - $core_left) / 8.0}]

# spans of one layer blocked at a cut by macros (M1 to M4) and supply wires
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

# nets whose guides cross each cut, by layer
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

set report [open reports/cuts.rpt w]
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
puts [exec cat reports/cuts.rpt]

write_def placed.def
