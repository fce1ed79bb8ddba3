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
# The first synthesis (two lanes) gave 17,482 um2 of cells and 5,320 um2 of macros, so 56% asks for 40,718 um2.
# The 5:1 core with edges on a 2.16 um grid (rows and the macros' pin grid) is 453.6 x 90.72 um (55.4%).
export CORE_AREA = 2.160 2.160 455.760 92.880
export DIE_AREA = 0 0 457.920 95.040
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
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(MSD_ROOT)/flow/scan_stitch.tcl
export TNS_END_PERCENT = 100

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
