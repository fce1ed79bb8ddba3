# Release 2.0, the 1.10 GHz grade. The settings of release 1.2 (flow/config.mk) hold, apart from those below.
include $(MSD_ROOT)/flow/config.mk

# clk at 909 ps
export SDC_FILE = $(MSD_ROOT)/constraints/grade_func.sdc
export CLOCKED_SDC_FILE = $(MSD_ROOT)/constraints/grade_func.sdc

# placement
# At 909 ps the timing-driven placement ended with the top 5% of horizontal routing demand 7% over its target, and the
# global route then overflowed on M2 in the allocator's region (50 tracks against 5 in the 952 ps placement). The
# swelling of cells aims under the router's capacity instead.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
export PRE_GLOBAL_PLACE_TCL = $(MSD_ROOT)/flow/grade_place.tcl
export POST_GLOBAL_PLACE_TCL = $(MSD_ROOT)/flow/grade_place_end.tcl

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(MSD_ROOT)/flow/grade_grt.tcl
