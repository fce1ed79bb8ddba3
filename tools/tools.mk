SYNTH_TOOL := gatesyn
PNR_TOOL := /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow

# synthesis, run as tools/synth.tcl LANES NETLIST REPORT_DIR
SYNTH_RUN = PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) PROJECT_ROOT=$(CURDIR) THREADS=$(THREADS) \
	$(SYNTH_TOOL) tools/synth.tcl

# synthesis of one small module for an ECO, run as tools/eco_synth.tcl TOP SOURCE NETLIST
ECO_SYNTH_RUN = PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) $(SYNTH_TOOL) tools/eco_synth.tcl

# the stock flow on the router
# flow/cts.tcl builds the trees, so the stock step keeps them (-keep_tree). Only the trunk gets the wider spacing
# rule, since the rule on half the levels of every slice tree took M4 and M6 tracks where the lane buses cross.
FLOW_OPTIONS := OPENROAD_EXE=$(PNR_TOOL) SKIP_REPORT_METRICS=1 CTS_ARGS="-keep_tree -apply_ndr root_only"
FLOW_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(THREADS) $(FLOW_OPTIONS)

# the router's own options for the slice and gated trees of flow/cts.tcl: skew bounded at 20 ps
export CTS_TREE_ARGS := -max_skew 20

# the router's own reports, sourced by the flow's report scripts
export TOOL_REPORTS_TCL := $(abspath tools/reports.tcl)

# one script in the router, and one at two threads for reports that run four at a time
PNR_RUN = $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit
PNR_RUN_SMALL = $(PNR_TOOL) -threads 2 -no_init -no_splash -exit

# equivalence of the checked layout's netlist, included by the Makefile once mk/checked.mk has chosen that layout
TOOL_RULES := tools/eqcheck.mk

# the router's own checks of a routed stage, and its repair loop for the ECO stage
export TOOL_ROUTE_REPORTS_TCL := $(abspath tools/route_reports.tcl)
export TOOL_ECO_TCL := $(abspath tools/eco.tcl)

# true if the router's last summary of a global route log $(1) says that every edge over its adjusted capacity
# still has free tracks
GRT_FREE_TRACKS = tail -n 200 $(1) | grep -h 'exceed the adjusted capacity' | tail -1 | grep -q 'all have free tracks'
