# the router's own repair loop on extracted wires: repair, route again, extract again, undo rounds that lose
# Hold is aimed 2 ps past the constraints' 8 ps of uncertainty, for the step to sign-off's extraction.
repair_routed_timing -rounds 3 -hold_margin 2 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# rings of wire that the repair's routing left
finish_route
