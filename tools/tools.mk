SYNTH_TOOL := gatesyn
PNR_TOOL := /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow

# synthesis, run as tools/synth.tcl LANES NETLIST REPORT_DIR
SYNTH_RUN = PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) PROJECT_ROOT=$(CURDIR) THREADS=$(THREADS) \
	$(SYNTH_TOOL) tools/synth.tcl

# the stock flow on the router
# flow/cts.tcl builds the trees, so the stock step keeps them (-keep_tree). Only the trunk gets the wider spacing
# rule, since the rule on half the levels of every slice tree took M4 and M6 tracks where the lane buses cross.
FLOW_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(THREADS) SKIP_REPORT_METRICS=1 CTS_ARGS="-keep_tree -apply_ndr root_only"

# the router's own options for the slice and gated trees of flow/cts.tcl: skew bounded at 20 ps
export CTS_TREE_ARGS := -max_skew 20

# the router's own reports, sourced by the flow's report scripts
export TOOL_REPORTS_TCL := $(abspath tools/reports.tcl)

# one script in the router
PNR_RUN = $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit

# equivalence of the placed netlist
include tools/eqcheck.mk
