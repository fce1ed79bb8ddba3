SYNTH_TOOL := gatesyn
PNR_TOOL := /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow

# synthesis, run as tools/synth.tcl LANES NETLIST REPORT_DIR
SYNTH_RUN = PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) PROJECT_ROOT=$(CURDIR) THREADS=$(THREADS) \
	$(SYNTH_TOOL) tools/synth.tcl

# the stock flow on the router
FLOW_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(THREADS) SKIP_REPORT_METRICS=1

# one script in the router
PNR_RUN = $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit

# equivalence of the placed netlist
include tools/eqcheck.mk
