source [file join [file dirname [info script]] .. scripts handoff_common.tcl]
set results $::env(FLOW_RESULTS)
set out $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)

define_corners slow typical fast
foreach corner {slow typical fast} {
  read_libraries $corner -corner $corner
}
read_db $results/6_final.odb

# the mode's constraints as sign-off reads them, after the tree
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
foreach file $::env(HANDOFF_MODE_SDC) {
  source $file
}
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

# With several corners loaded, the writer names the first corner's library of each driving cell, which a session of
# another corner lacks, so the library goes and the cell is found by name.
write_sdc -digits 4 $out/checks/msd_$mode.sdc
set handle [open $out/msd_$mode.sdc w]
puts -nonewline $handle [regsub -all -line {^(set_driving_cell) -library \S+ } [read_text $out/checks/msd_$mode.sdc] {\1 }]
close $handle

# worst slacks under the project's own constraints, for the read-back of the written file
set figures [open $out/checks/sdc_$mode.figures w]
foreach corner {slow typical fast} {
  puts $figures [list $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
close $figures
puts "handoff: msd_$mode.sdc written"
