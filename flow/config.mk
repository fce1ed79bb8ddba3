export DESIGN_NAME = msd
export DESIGN_NICKNAME = msd
export PLATFORM = asap7
export PLATFORM_DIR = $(MSD_PLATFORM)

# netlist and constraints
export SYNTH_NETLIST_FILES = $(MSD_DESIGN)/synth.v
export SDC_FILE = $(MSD_ROOT)/constraints/func.sdc

# slow-corner libraries, LVT first for flops and clock buffers
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT RVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*
export KLAYOUT_DRC_FILE = $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc

# floorplan
# After the scan swap the floorplan holds 26,483 um2 of cells and macros (commit bc9167a), so 56% asks for
# 47,291 um2. The 5:1 core with edges on a 2.16 um grid (rows and the macros' pin grid) is 486.0 x 97.2 um (56.1%).
# The south margin is twice the others: the residue macros stand on the core's edge, and the MM ports' wires that
# pass under them overflowed a 2.16 um strip.
export CORE_AREA = 2.160 4.320 488.160 101.520
export DIE_AREA = 0 0 490.320 103.680
# The stock floorplan step would repair timing under the library's wire load model, before any placement, and
# swapped most cells to SLVT when tried. Taking out synthesis's few buffers instead skips that repair.
export REMOVE_ABC_BUFFERS = 1
export FOOTPRINT_TCL = $(MSD_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(MSD_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(MSD_ROOT)/flow/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.08
# taps go in with the macros, in floorplan.tcl
export TAPCELL_TCL = $(SCRIPTS_DIR)/noop.tcl
export PDN_TCL = $(MSD_ROOT)/flow/pdn.tcl

# placement
export PLACE_DENSITY = 0.64
# The M7 straps of the grid fed at its edges take 29% of the layer, and the global route of the timing-driven
# placement then overflowed by 74 tracks, mostly on M2 in the allocator's region. Cells swell to 0.9 of the router's
# capacity instead of the stock target, as in the 1.10 GHz grade.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(MSD_ROOT)/flow/scan_stitch.tcl
export TNS_END_PERCENT = 100

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree
# Placement is repaired at the slow corner alone. From the tree on, hold is repaired at the fast corner too, with
# the register files' only view at both.
ifneq ($(filter do-4% do-5% do-cts do-grt do-route,$(MAKECMDGOALS)),)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
endif
export PRE_CTS_TCL = $(MSD_ROOT)/flow/cts.tcl
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CLOCK_GATE_SPAN = 40
export CLOCK_TAP_TOLERANCE = 10
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MSD_ROOT)/flow/cts_timing.tcl
export CLOCKED_SDC_FILE = $(MSD_ROOT)/constraints/func.sdc
# Hold is repaired 5 ps past the 8 ps of hold uncertainty, for the step from estimated and global-route wires to
# extraction. A margin of 10 ps cost 3,800 more hold buffers, most of them where routing is tightest.
export HOLD_SLACK_MARGIN = 5

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(MSD_ROOT)/flow/grt.tcl
# The route is kept with overflow, so that its congestion and timing can be read. Detailed routing refuses it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -allow_congestion -verbose
