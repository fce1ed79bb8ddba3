# Route repairs on the filled database, in a session of their own and without timing. A ring of wire that the ECO's
# finish_route leaves (one on a clock leaf net's M1 pin access) goes with its net's wire, and the net is routed again
# from a new guide; in the ECO's own session, with timing loaded, the net came back with the same ring. The M7 strap
# ends (flow/strap_ends.tcl) then go in, and the signal wires that they meet are routed again.
read_db $::env(FLOW_RESULTS)/5_3_fillcell.odb
file mkdir reports

proc wiring_rings {file} {
  sta::redirect_file_begin $file
  set faults [check_wiring -verbose]
  sta::redirect_file_end
  set handle [open $file]
  set nets {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Loop (\S+) } $line -> name]} { lappend nets $name }
  }
  close $handle
  return [list $faults [lsort -unique $nets]]
}

# signal nets in the router's violations
proc violating_nets {file} {
  drt::check_drc -output_file $file
  set handle [open $file]
  set nets {}
  set count 0
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} { incr count }
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS}} { lappend nets $name }
    }
  }
  close $handle
  return [list $count [lsort -unique $nets]]
}

proc route_again {names} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $names {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -end_incremental
  detailed_route -no_timing -output_drc reports/eco_route_drc.rpt
}

lassign [wiring_rings reports/eco_wiring.rpt] faults rings
puts "eco wiring: $faults faults, rings on [llength $rings] nets: $rings"
if {[llength $rings] > 0} {
  route_again $rings
  lassign [wiring_rings reports/eco_wiring.rpt] faults rings
  puts "eco wiring after routing them again: $faults faults, rings on [llength $rings] nets"
}

source $::env(STRAP_ENDS_TCL)
lassign [violating_nets reports/eco_strap_ends.drc.rpt] count nets
puts "eco strap ends: $count violations, on [llength $nets] signal nets"
if {[llength $nets] > 0} {
  route_again $nets
  lassign [violating_nets reports/eco_strap_ends.drc.rpt] count nets
  puts "eco strap ends after routing those nets again: $count violations"
}
write_db $::env(FLOW_RESULTS)/5_3_fillcell.odb
