# worst setup path of each group of a stage at the slow corner, in the functional mode
set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
set stage $::env(REPORT_STAGE)
source [file join [file dirname [info script]] corners.tcl]

switch $stage {
  place {
    read_db $results/3_place.odb
    read_sdc $results/3_place.sdc
  }
  cts {
    read_db $results/4_cts.odb
    read_sdc $results/4_cts.sdc
  }
  grt {
    read_db $results/5_1_grt.odb
    read_sdc $results/5_1_grt.sdc
  }
  final {
    read_db $results/6_final.odb
  }
}
if {$stage eq "final"} {
  set ::clock_tree_built 1
  source $::env(CLOCKED_SDC_FILE)
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
switch $stage {
  place - cts { estimate_parasitics -placement }
  grt { estimate_parasitics -global_routing }
  final { read_spef -corner slow $results/6_final.spef; read_spef -corner fast $results/6_final.spef }
}
set_case_analysis 0 [get_ports scan_en]

# registers of a unit, by the flat name of their instance
proc registers {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "no register matches $pattern"
  }
  return $found
}

set macros [get_cells -filter "ref_name =~ fakeregfile*" *]
set lane [registers {^g_lane\[[0-9]+\]\.u_lane\.}]
set groups [list \
  "im_valid, im_desc in" [list -from [get_ports {im_valid[*] im_desc[*]}]] \
  "im_ready out" [list -to [get_ports {im_ready[*]}]] \
  "mm_credit in" [list -from [get_ports {mm_credit[*]}]] \
  "om_credit in" [list -from [get_ports {om_credit[*]}]] \
  "mm_* out" [list -to [get_ports -filter "direction == output" {mm_*}]] \
  "apb in and out" [list -from [get_ports {apb_*}] -to [get_ports {apb_*}]] \
  "pick loop" [list -from $lane -to $lane] \
  "allocator" [list -to [registers {^u_alloc\.}]] \
  "residue engines" [list -to [registers {^g_mm\[[0-9]+\]\.u_residue\.}]] \
  "macro reads" [list -from $macros] \
  "macro writes" [list -to $macros] \
  "clk to pclk" [list -from [get_clocks clk] -to [get_clocks pclk]] \
  "pclk to clk" [list -from [get_clocks pclk] -to [get_clocks clk]] \
  "all" {}]

foreach {label selection} $groups {
  if {$label eq "apb in and out"} {
    set ends [concat [find_timing_paths -path_delay max -corner slow -group_path_count 1 -from [lindex $selection 1]] \
      [find_timing_paths -path_delay max -corner slow -group_path_count 1 -to [lindex $selection 3]]]
  } else {
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1 {*}$selection]
  }
  if {![llength $ends]} {
    error "no path in group $label"
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  puts [format "paths %s, %s: %.1f ps, %s to %s" $stage $label [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
