# opens by metal, router DRC and antennas of a routed stage
set opens [check_wiring]
drt::check_drc -output_file reports/$stage.drc.rpt
set violations 0
set handle [open reports/$stage.drc.rpt]
foreach line [split [read $handle] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $handle
set antennas [check_antennas -report_file reports/$stage.antennas.rpt]
puts "route $stage: $violations drc violations, $opens wiring faults, $antennas antenna violations"
