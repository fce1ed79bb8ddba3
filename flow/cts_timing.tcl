# port budgets move to the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(CLOCKED_SDC_FILE)

source [file join [file dirname [info script]] scan_order.tcl]

# the scan_en groups still carry a hundred or more scan flops each
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup
# Hold repair alone may use the kit's hold delay cells, which the don't-use list bars as *xp* cells
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells
detailed_placement
check_placement
estimate_parasitics -placement
