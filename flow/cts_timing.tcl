# port budgets move to the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(CLOCKED_SDC_FILE)

source [file join [file dirname [info script]] scan_order.tcl]

# the scan_en groups still carry a hundred or more scan flops each
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
