set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
set mode $::env(MODE)
source $::env(MSD_ROOT)/flow/corners.tcl

read_db $results/6_final.odb
set ::clock_tree_built 1
source $::env(MSD_ROOT)/constraints/$mode.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}
set_propagated_clock [all_clocks]

# scan_en is held as sign-off holds it in each mode
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# endpoints that the ECO changed, or whose paths it changed
set groups [dict create \
  "settings in the core" [get_pins -of_objects [get_cells -regexp {u_csr\.(capacity|level_shift)\[[0-9]+\].*}] \
    -filter "name == D"] \
  "held settings" [get_pins -of_objects [get_cells u_csr.xfer_settings*] -filter "name == D"] \
  "written flags" [get_pins -quiet -of_objects [get_cells -quiet {u_csr.written* u_csr.xfer_written*}] \
    -filter "name == D || name == SI"] \
  "every endpoint" {}]

foreach {label pins} $groups {
  foreach corner {slow fast} {
    if {$label ne "every endpoint" && [llength $pins] == 0} {
      puts [format "paths %s %s %-20s none" $mode $corner $label]
      continue
    }
    set line [format "paths %s %s %-20s" $mode $corner $label]
    foreach {kind delay} {setup max hold min} {
      if {$label eq "every endpoint"} {
        set ends [find_timing_paths -path_delay $delay -corner $corner]
      } else {
        set ends [find_timing_paths -to $pins -path_delay $delay -corner $corner]
      }
      if {[llength $ends] == 0} {
        error "no $kind path to $label in $mode at $corner"
      }
      set end [lindex $ends 0]
      foreach other $ends {
        if {[get_property $other slack] < [get_property $end slack]} {
          set end $other
        }
      }
      append line [format " %s %.1f ps (%s to %s)" $kind [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    puts $line
  }
}

# clock arrival on the leaves that took new registers, at their old sinks and at the new ones
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
foreach {corner arrivals} [::clock_arrival::sinks pclk] {
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  foreach leaf $::env(LEAVES) {
    set net [$block findNet $leaf]
    if {$net eq "NULL"} {
      error "no leaf net $leaf"
    }
    set old {}
    set new {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
      set sta_pin [get_pins $name]
      if {![dict exists $arrivals $sta_pin]} {
        error "no arrival at $name"
      }
      if {[regexp {^u_csr\.(xfer_)?written\\?\[} $name]} {
        lappend new [dict get $arrivals $sta_pin]
      } else {
        lappend old [dict get $arrivals $sta_pin]
      }
    }
    set line [format "clock %s %s %s: %d sinks %.1f to %.1f ps" $mode $corner $leaf [llength $old] \
      [tcl::mathfunc::min {*}$old] [tcl::mathfunc::max {*}$old]]
    if {[llength $new] > 0} {
      append line [format ", %d new sinks %.1f to %.1f ps" [llength $new] [tcl::mathfunc::min {*}$new] \
        [tcl::mathfunc::max {*}$new]]
    }
    append line [format "; pclk mean %.1f ps over %d sinks" $mean [dict size $arrivals]]
    puts $line
  }
}
