set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# one corner a session, so that the view holds that corner's delays alone
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT SLVT RVT} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_${vt}_${tag}_nldm_2\[12\]*]] {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $results/6_final.odb

# Port budgets follow the routed tree. The view is written without the driving cell of the ports, which would
# otherwise be counted into every arc of the clock port.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set handle [open $::env(CLOCKED_SDC_FILE)]
set constraints [read $handle]
close $handle
set copy [open $out/view_$corner.sdc w]
foreach line [split $constraints \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $copy $line
  }
}
close $copy
source $out/view_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

write_timing_model -library_name msd_$corner $out/msd_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $out/msd.lef
}
puts "handoff: msd_$corner.lib written"
