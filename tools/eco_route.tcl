# A ring of wire that the ECO's finish_route leaves (one on a clock leaf net's M1 pin access) goes with its net's
# wire: the net gets a new guide and is routed again, and the wiring is checked once more. This runs in a session
# of its own, on the filled database, and without timing: in the ECO's session, with timing loaded, the net came
# back with the same ring.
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

lassign [wiring_rings reports/eco_wiring.rpt] faults rings
puts "eco wiring: $faults faults, rings on [llength $rings] nets: $rings"
if {[llength $rings] > 0} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $rings {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -end_incremental
  detailed_route -no_timing -output_drc reports/eco_rings_drc.rpt
  lassign [wiring_rings reports/eco_wiring.rpt] faults rings
  puts "eco wiring after routing them again: $faults faults, rings on [llength $rings] nets"
  write_db $::env(FLOW_RESULTS)/5_3_fillcell.odb
}
