source [file join [file dirname [info script]] .. scripts handoff_common.tcl]
set results $::env(FLOW_RESULTS)
set out $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# one corner a session, so that the model holds that corner's delays alone
read_libraries $corner
read_db $results/6_final.odb

# The model is written from the handed-over constraints without their driving cells. A driving cell on the clock
# port would otherwise be counted into every arc, and the top adds its own.
set constraints {}
foreach line [split [read_text $out/msd_$mode.sdc] \n] {
  if {![string match "set_driving_cell *" $line]} {
    lappend constraints $line
  }
}
set model_sdc $out/checks/model_${mode}_$corner.sdc
set handle [open $model_sdc w]
puts $handle [join $constraints \n]
close $handle
read_sdc $model_sdc
read_spef $results/6_final.spef

write_timing_model -library_name msd_${mode}_$corner $out/msd_${mode}_$corner.lib
puts "handoff: msd_${mode}_$corner.lib written"
