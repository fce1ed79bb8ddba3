BUILD := build
LANES ?= 2
THREADS := 8
PLATFORM_DIR := $(BUILD)/platform/asap7_7m
DESIGN_DIR := $(if $(filter 2,$(LANES)),$(BUILD)/msd,$(BUILD)/msd_lanes$(LANES))
STAMPS := $(DESIGN_DIR)/stamps

include tools/tools.mk

.PHONY: all platform synth floorplan place cts grt route final handoff picture clean
all: place picture

# A stage is redone when the content of its inputs changes, since each stamp is named by a hash of them.
content_hash = $(shell { echo '$(1)'; cat $(2) 2>&1; } | sha256sum | cut -c1-16)

RTL := $(sort $(wildcard rtl/*.sv))
# The platform sets DONT_USE_CELLS after the design's settings, so the list goes on the command line.
# DFFHQx4 has no scan twin, and RVT is loaded only for the instantiated clock gate and the ports' drivers.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* *_ASAP7_75t_R

# the stock flow's settings and options, thread count aside
FLOW_SETTINGS := flow/config.mk
FLOW_TEXT := $(FLOW_OPTIONS) $(CTS_TREE_ARGS) $(FLOW_DONT_USE)

PLATFORM_HASH := $(call content_hash,$(FLOW_HOME),flow/platform/seven_metal.py)
SYNTH_HASH := $(call content_hash,$(PLATFORM_HASH) $(LANES) $(SYNTH_TOOL),$(RTL) constraints/func.sdc tools/synth.tcl)
FLOORPLAN_HASH := $(call content_hash,$(SYNTH_HASH) $(FLOW_TEXT),$(FLOW_SETTINGS) flow/floorplan.tcl flow/pins.tcl \
	flow/pdn.tcl flow/scan_swap.tcl)
PLACE_HASH := $(call content_hash,$(FLOORPLAN_HASH),flow/scan_stitch.tcl flow/place_reports.tcl tools/reports.tcl)
CTS_HASH := $(call content_hash,$(PLACE_HASH),flow/cts.tcl flow/trunk.tcl flow/cts_timing.tcl flow/scan_order.tcl \
	flow/stage_reports.tcl flow/corners.tcl)
GRT_HASH := $(call content_hash,$(CTS_HASH),flow/grt.tcl flow/layout_picture.py)
ROUTE_HASH := $(call content_hash,$(GRT_HASH),tools/route_reports.tcl)
FINAL_HASH := $(call content_hash,$(ROUTE_HASH),flow/eco.tcl tools/eco.tcl tools/eco_route.tcl \
	flow/strap_ends.tcl constraints/func.sdc)
PICTURE_HASH := $(call content_hash,$(PLACE_HASH),flow/picture.py)

PLATFORM_STAMP := $(BUILD)/platform/stamp-$(PLATFORM_HASH)
SYNTH_STAMP := $(STAMPS)/synth-$(SYNTH_HASH)
FLOORPLAN_STAMP := $(STAMPS)/floorplan-$(FLOORPLAN_HASH)
PLACE_STAMP := $(STAMPS)/place-$(PLACE_HASH)
CTS_STAMP := $(STAMPS)/cts-$(CTS_HASH)
GRT_STAMP := $(STAMPS)/grt-$(GRT_HASH)
ROUTE_STAMP := $(STAMPS)/route-$(ROUTE_HASH)
FINAL_STAMP := $(STAMPS)/final-$(FINAL_HASH)
PICTURE_STAMP := $(STAMPS)/picture-$(PICTURE_HASH)

platform: $(PLATFORM_STAMP)
synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
grt: $(GRT_STAMP)
route: $(ROUTE_STAMP)
final: $(FINAL_STAMP)

# settings handed to the stock flow
FLOW_WORK := $(abspath $(DESIGN_DIR)/flow)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/msd/base
FLOW := $(FLOW_RUN) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
	MSD_ROOT=$(CURDIR) MSD_PLATFORM=$(abspath $(PLATFORM_DIR)) MSD_DESIGN=$(abspath $(DESIGN_DIR)) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

$(PLATFORM_STAMP):
	rm -f $(BUILD)/platform/stamp-*
	python3 flow/platform/seven_metal.py $(PLATFORM_DIR)
	touch $@

$(SYNTH_STAMP): $(PLATFORM_STAMP)
	rm -f $(STAMPS)/synth-*
	mkdir -p $(DESIGN_DIR)/synth $(STAMPS)
	$(SYNTH_RUN) $(LANES) $(DESIGN_DIR)/synth.v $(DESIGN_DIR)/synth > $(DESIGN_DIR)/synth/synth.log 2>&1 \
		|| { tail -30 $(DESIGN_DIR)/synth/synth.log; exit 1; }
	touch $@

$(FLOORPLAN_STAMP): $(SYNTH_STAMP)
	rm -f $(STAMPS)/floorplan-* $(STAMPS)/place-* $(STAMPS)/cts-* $(STAMPS)/route-*
	rm -rf $(FLOW_WORK)
	mkdir -p $(FLOW_RESULTS)
	cp $(DESIGN_DIR)/synth.v $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan
	touch $@

$(PLACE_STAMP): $(FLOORPLAN_STAMP)
	rm -f $(STAMPS)/place-*
	$(FLOW) do-place
	for stage in global detailed; do \
		(cd $(DESIGN_DIR) && PLACE_STAGE=$$stage FLOW_RESULTS=$(FLOW_RESULTS) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
			$(PNR_RUN) $(CURDIR)/flow/place_reports.tcl > place_$$stage.log 2>&1) \
			|| { tail -30 $(DESIGN_DIR)/place_$$stage.log; exit 1; }; \
	done
	grep -h '^timing\|^cells' $(DESIGN_DIR)/place_global.log $(DESIGN_DIR)/place_detailed.log
	touch $@

# timing, clock and congestion reports of a stage, read with both corners
CONGESTION_REPORT := $(FLOW_WORK)/reports/asap7/msd/base/congestion_post_recover_power.rpt
STAGE_REPORT = (cd $(DESIGN_DIR) && REPORT_STAGE=$(1) FLOW_RESULTS=$(FLOW_RESULTS) \
	PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) CONGESTION_REPORT=$(CONGESTION_REPORT) CLOCKED_SDC_FILE=$(CURDIR)/constraints/func.sdc \
	$(PNR_RUN) $(CURDIR)/flow/stage_reports.tcl > $(1)_reports.log 2>&1) \
	|| { tail -30 $(DESIGN_DIR)/$(1)_reports.log; exit 1; }; \
	grep -h '^timing\|^clock\|^cells\|^overflow\|^route' $(DESIGN_DIR)/$(1)_reports.log

$(CTS_STAMP): $(PLACE_STAMP)
	rm -f $(STAMPS)/cts-* $(STAMPS)/grt-* $(STAMPS)/route-*
	$(FLOW) do-cts
	$(call STAGE_REPORT,cts)
	touch $@

# The route is kept with overflow, so that its congestion can be read.
$(GRT_STAMP): $(CTS_STAMP)
	rm -f $(STAMPS)/grt-* $(STAMPS)/route-*
	$(FLOW) do-grt
	$(call STAGE_REPORT,grt)
	python3 flow/layout_picture.py $(PLATFORM_DIR) $(DESIGN_DIR)/grt.def $(CONGESTION_REPORT) $(DESIGN_DIR)/grt.png
	touch $@

# Detailed routing starts only from a global route within 20 ps of the clock whose overflow over the adjusted
# capacity is at most 50 tracks, every one of them on an edge that still has free tracks. Runs of one netlist end
# anywhere from 2 to 49 tracks with small changes upstream (runs/global-route-zero.rst).
ROUTE_OVERFLOW_LIMIT := 50
$(ROUTE_STAMP): $(GRT_STAMP)
	rm -f $(STAMPS)/route-*
	@awk '/^overflow grt:/ { found++; if ($$3 > $(ROUTE_OVERFLOW_LIMIT)) { print "route: overflow of " $$3 " tracks"; failed = 1 } } \
		/^timing grt, func/ { found++; if ($$5 + 0 < -20) { print "route: wns " $$5 " ps"; failed = 1 } } \
		END { if (found != 2) { print "route: no global route report"; failed = 1 } exit failed }' \
		$(DESIGN_DIR)/grt_reports.log
	@overflow=$$(awk '/^overflow grt:/ { print $$3 }' $(DESIGN_DIR)/grt_reports.log); \
	if [ "$$overflow" -gt 0 ] && ! $(call GRT_FREE_TRACKS,$(FLOW_WORK)/logs/asap7/msd/base/5_1_grt.log); then \
		echo "route: global route leaves edges without free tracks, or no summary of them"; exit 1; fi
	$(FLOW) do-5_2_route
	$(call STAGE_REPORT,route)
	touch $@

# ECO on the routed database (timing repair on extracted wires, antennas, fillers), then the stock final report
# and the GDS merge
FILL_CELLS := $(foreach vt,L SL,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))

$(FINAL_STAMP): $(ROUTE_STAMP)
	rm -f $(STAMPS)/final-*
	(cd $(DESIGN_DIR) && FLOW_RESULTS=$(FLOW_RESULTS) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
		CLOCKED_SDC_FILE=$(CURDIR)/constraints/func.sdc FILL_CELLS="$(FILL_CELLS)" DONT_USE_CELLS="$(FLOW_DONT_USE)" \
		$(PNR_RUN) $(CURDIR)/flow/eco.tcl > eco.log 2>&1) \
		|| { tail -30 $(DESIGN_DIR)/eco.log; exit 1; }
	(cd $(DESIGN_DIR) && FLOW_RESULTS=$(FLOW_RESULTS) STRAP_ENDS_TCL=$(CURDIR)/flow/strap_ends.tcl \
		$(PNR_RUN) $(CURDIR)/tools/eco_route.tcl > eco_route.log 2>&1) || { tail -30 $(DESIGN_DIR)/eco_route.log; exit 1; }
	grep -h '^eco\|^strap' $(DESIGN_DIR)/eco.log $(DESIGN_DIR)/eco_route.log
	$(FLOW) do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(call STAGE_REPORT,final)
	cp $(FLOW_RESULTS)/6_final.def $(DESIGN_DIR)/final.def
	cp $(FLOW_RESULTS)/6_final.gds $(DESIGN_DIR)/final.gds
	cp $(FLOW_RESULTS)/6_final.v $(DESIGN_DIR)/final.v
	python3 flow/layout_picture.py $(PLATFORM_DIR) $(DESIGN_DIR)/final.def none $(DESIGN_DIR)/layout.png
	cp $(DESIGN_DIR)/layout.png doc/layout.png
	touch $@

# picture of the placement, drawn from the placed DEF with KLayout
picture: $(PICTURE_STAMP)

$(PICTURE_STAMP): $(PLACE_STAMP)
	rm -f $(STAMPS)/picture-*
	python3 flow/picture.py $(PLATFORM_DIR) $(DESIGN_DIR)/placed.def $(DESIGN_DIR)/placement.png
	cp $(DESIGN_DIR)/placement.png doc/placement.png
	touch $@

clean:
	rm -rf $(DESIGN_DIR)

-include mk/*.mk

# the tools' own rules for the layout that mk/checked.mk chooses
include $(TOOL_RULES)
