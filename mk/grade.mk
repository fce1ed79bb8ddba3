# Release 2.0, the 1.10 GHz grade: the RTL of the tree built from synthesis to GDS at 909 ps, with the settings of
# flow/config.mk and then the grade's own (flow/grade.mk), on the outline, pins and grid of the layout of the
# Makefile. Its stages follow those of the Makefile, in a folder of their own.
GRADE_DIR := $(BUILD)/msd_grade
GRADE_STAMPS := $(GRADE_DIR)/stamps
GRADE_SDC := constraints/grade_func.sdc
GRADE_CONSTRAINTS := constraints/func.sdc $(GRADE_SDC)
GRADE_SETTINGS := $(FLOW_SETTINGS) flow/grade.mk
GRADE_DONT_USE := $(FLOW_DONT_USE)
GRADE_WORK := $(abspath $(GRADE_DIR)/flow)
GRADE_RESULTS := $(GRADE_WORK)/results/asap7/msd/base
GRADE_FLOW := $(FLOW_RUN) DESIGN_CONFIG=$(abspath flow/grade.mk) WORK_HOME=$(GRADE_WORK) \
	MSD_ROOT=$(CURDIR) MSD_PLATFORM=$(abspath $(PLATFORM_DIR)) MSD_DESIGN=$(abspath $(GRADE_DIR)) \
	DONT_USE_CELLS="$(GRADE_DONT_USE)"
GRADE_ENV := FLOW_RESULTS=$(GRADE_RESULTS) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	CLOCKED_SDC_FILE=$(CURDIR)/$(GRADE_SDC)

GRADE_SYNTH_HASH := $(call content_hash,$(PLATFORM_HASH) $(LANES) $(SYNTH_TOOL),$(RTL) tools/synth.tcl \
	$(GRADE_CONSTRAINTS))
GRADE_FLOORPLAN_HASH := $(call content_hash,$(GRADE_SYNTH_HASH) $(FLOW_TEXT) $(GRADE_DONT_USE),$(GRADE_SETTINGS) \
	flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl flow/grade_place.tcl \
	flow/grade_place_end.tcl)
GRADE_PLACE_HASH := $(call content_hash,$(GRADE_FLOORPLAN_HASH),flow/scan_stitch.tcl flow/place_reports.tcl flow/picture.py \
	tools/reports.tcl)
GRADE_CTS_HASH := $(call content_hash,$(GRADE_PLACE_HASH),flow/cts.tcl flow/trunk.tcl flow/cts_timing.tcl \
	flow/scan_order.tcl flow/stage_reports.tcl flow/corners.tcl)
GRADE_GRT_HASH := $(call content_hash,$(GRADE_CTS_HASH),flow/grt.tcl flow/grade_grt.tcl flow/layout_picture.py)
GRADE_ROUTE_HASH := $(call content_hash,$(GRADE_GRT_HASH),tools/route_reports.tcl)
GRADE_HASH := $(call content_hash,$(GRADE_ROUTE_HASH),flow/eco.tcl tools/eco.tcl tools/eco_route.tcl \
	flow/strap_ends.tcl)
GRADE_DESIGN_HASH := $(call content_hash,$(LANES),design.json mk/grade.mk)

GRADE_SYNTH_STAMP := $(GRADE_STAMPS)/synth-$(GRADE_SYNTH_HASH)
GRADE_FLOORPLAN_STAMP := $(GRADE_STAMPS)/floorplan-$(GRADE_FLOORPLAN_HASH)
GRADE_PLACE_STAMP := $(GRADE_STAMPS)/place-$(GRADE_PLACE_HASH)
GRADE_CTS_STAMP := $(GRADE_STAMPS)/cts-$(GRADE_CTS_HASH)
GRADE_GRT_STAMP := $(GRADE_STAMPS)/grt-$(GRADE_GRT_HASH)
GRADE_ROUTE_STAMP := $(GRADE_STAMPS)/route-$(GRADE_ROUTE_HASH)
GRADE_STAMP := $(GRADE_STAMPS)/final-$(GRADE_HASH)
GRADE_DESIGN_STAMP := $(GRADE_STAMPS)/design-$(GRADE_DESIGN_HASH)

.PHONY: grade-synth grade-floorplan grade-place grade-cts grade-grt grade-route grade grade-design
grade-synth: $(GRADE_SYNTH_STAMP)
grade-floorplan: $(GRADE_FLOORPLAN_STAMP)
grade-place: $(GRADE_PLACE_STAMP)
grade-cts: $(GRADE_CTS_STAMP)
grade-grt: $(GRADE_GRT_STAMP)
grade-route: $(GRADE_ROUTE_STAMP)
grade: $(GRADE_STAMP)
grade-design: $(GRADE_DESIGN_STAMP)

# the design description of sign-off, with clk at 909 ps and the grade's constraints
$(GRADE_DESIGN_STAMP):
	rm -f $(GRADE_STAMPS)/design-*
	mkdir -p $(GRADE_STAMPS)
	python3 -c 'import json, sys; \
		design = json.load(open(sys.argv[1])); \
		clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]; \
		assert len(clocks) == 1, "one clk in " + sys.argv[1]; \
		clocks[0].update(period_ns=0.909, target_ns=0.909); \
		design["flow"] = {"config": "flow/grade.mk", "sdc": ["$(GRADE_SDC)"]}; \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' design.json $(GRADE_DIR)/design.json
	touch $@

$(GRADE_SYNTH_STAMP): $(PLATFORM_STAMP)
	rm -f $(GRADE_STAMPS)/synth-*
	mkdir -p $(GRADE_DIR)/synth $(GRADE_STAMPS)
	PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) PROJECT_ROOT=$(CURDIR) THREADS=$(THREADS) \
		SYNTH_SDC=$(CURDIR)/$(GRADE_SDC) $(SYNTH_TOOL) tools/synth.tcl $(LANES) $(GRADE_DIR)/synth.v $(GRADE_DIR)/synth \
		> $(GRADE_DIR)/synth/synth.log 2>&1 || { tail -30 $(GRADE_DIR)/synth/synth.log; exit 1; }
	grep '^cells' $(GRADE_DIR)/synth/results.rpt
	touch $@

# The grade's constraint file reads func.sdc beside it, so both go into the results.
$(GRADE_FLOORPLAN_STAMP): $(GRADE_SYNTH_STAMP)
	rm -f $(GRADE_STAMPS)/floorplan-* $(GRADE_STAMPS)/place-* $(GRADE_STAMPS)/cts-* $(GRADE_STAMPS)/grt-* \
		$(GRADE_STAMPS)/route-* $(GRADE_STAMPS)/final-*
	rm -rf $(GRADE_WORK)
	mkdir -p $(GRADE_RESULTS)
	cp $(GRADE_DIR)/synth.v $(GRADE_RESULTS)/1_2_yosys.v
	cp $(GRADE_SDC) $(GRADE_RESULTS)/1_2_yosys.sdc
	cp constraints/func.sdc $(GRADE_RESULTS)/func.sdc
	$(GRADE_FLOW) do-1_synth do-floorplan
	touch $@

$(GRADE_PLACE_STAMP): $(GRADE_FLOORPLAN_STAMP)
	rm -f $(GRADE_STAMPS)/place-*
	$(GRADE_FLOW) do-place
	for stage in global detailed; do \
		(cd $(GRADE_DIR) && PLACE_STAGE=$$stage $(GRADE_ENV) $(PNR_RUN) $(CURDIR)/flow/place_reports.tcl \
			> place_$$stage.log 2>&1) || { tail -30 $(GRADE_DIR)/place_$$stage.log; exit 1; }; \
	done
	grep -h '^timing\|^cells' $(GRADE_DIR)/place_global.log $(GRADE_DIR)/place_detailed.log
	python3 flow/picture.py $(PLATFORM_DIR) $(GRADE_DIR)/placed.def $(GRADE_DIR)/placement.png
	touch $@

GRADE_CONGESTION := $(GRADE_WORK)/reports/asap7/msd/base/congestion_post_recover_power.rpt
GRADE_REPORT = (cd $(GRADE_DIR) && REPORT_STAGE=$(1) $(GRADE_ENV) CONGESTION_REPORT=$(GRADE_CONGESTION) \
	$(PNR_RUN) $(CURDIR)/flow/stage_reports.tcl > $(1)_reports.log 2>&1) \
	|| { tail -30 $(GRADE_DIR)/$(1)_reports.log; exit 1; }; \
	grep -h '^timing\|^clock\|^cells\|^overflow\|^route' $(GRADE_DIR)/$(1)_reports.log

$(GRADE_CTS_STAMP): $(GRADE_PLACE_STAMP)
	rm -f $(GRADE_STAMPS)/cts-* $(GRADE_STAMPS)/grt-* $(GRADE_STAMPS)/route-* $(GRADE_STAMPS)/final-*
	$(GRADE_FLOW) do-cts
	$(call GRADE_REPORT,cts)
	touch $@

$(GRADE_GRT_STAMP): $(GRADE_CTS_STAMP)
	rm -f $(GRADE_STAMPS)/grt-* $(GRADE_STAMPS)/route-* $(GRADE_STAMPS)/final-*
	$(GRADE_FLOW) do-grt
	$(call GRADE_REPORT,grt)
	python3 flow/layout_picture.py $(PLATFORM_DIR) $(GRADE_DIR)/grt.def $(GRADE_CONGESTION) $(GRADE_DIR)/grt.png
	touch $@

# Detailed routing starts only from a global route within 20 ps of the clock whose overflow is at most 10 tracks, each
# on an edge with free tracks. The grade's route aims at none, and three attempts ended at 5, 3 and 1 track
# (runs/grade.rst).
GRADE_OVERFLOW_LIMIT := 10
$(GRADE_ROUTE_STAMP): $(GRADE_GRT_STAMP)
	rm -f $(GRADE_STAMPS)/route-* $(GRADE_STAMPS)/final-*
	@awk '/^overflow grt:/ { found++; if ($$3 > $(GRADE_OVERFLOW_LIMIT)) { print "route: overflow of " $$3 " tracks"; failed = 1 } } \
		/^timing grt, func/ { found++; if ($$5 + 0 < -20) { print "route: wns " $$5 " ps"; failed = 1 } } \
		END { if (found != 2) { print "route: no global route report"; failed = 1 } exit failed }' \
		$(GRADE_DIR)/grt_reports.log
	@overflow=$$(awk '/^overflow grt:/ { print $$3 }' $(GRADE_DIR)/grt_reports.log); \
	if [ "$$overflow" -gt 0 ] && ! $(call GRT_FREE_TRACKS,$(GRADE_WORK)/logs/asap7/msd/base/5_1_grt.log); then \
		echo "route: global route leaves edges without free tracks, or no summary of them"; exit 1; fi
	$(GRADE_FLOW) do-5_2_route
	$(call GRADE_REPORT,route)
	touch $@

$(GRADE_STAMP): $(GRADE_ROUTE_STAMP)
	rm -f $(GRADE_STAMPS)/final-*
	(cd $(GRADE_DIR) && $(GRADE_ENV) FILL_CELLS="$(FILL_CELLS)" DONT_USE_CELLS="$(GRADE_DONT_USE)" \
		$(PNR_RUN) $(CURDIR)/flow/eco.tcl > eco.log 2>&1) || { tail -30 $(GRADE_DIR)/eco.log; exit 1; }
	(cd $(GRADE_DIR) && FLOW_RESULTS=$(GRADE_RESULTS) STRAP_ENDS_TCL=$(CURDIR)/flow/strap_ends.tcl \
		$(PNR_RUN) $(CURDIR)/tools/eco_route.tcl > eco_route.log 2>&1) || { tail -30 $(GRADE_DIR)/eco_route.log; exit 1; }
	grep -h '^eco\|^strap' $(GRADE_DIR)/eco.log $(GRADE_DIR)/eco_route.log
	$(GRADE_FLOW) do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(call GRADE_REPORT,final)
	cp $(GRADE_RESULTS)/6_final.def $(GRADE_DIR)/final.def
	cp $(GRADE_RESULTS)/6_final.gds $(GRADE_DIR)/final.gds
	cp $(GRADE_RESULTS)/6_final.v $(GRADE_DIR)/final.v
	python3 flow/layout_picture.py $(PLATFORM_DIR) $(GRADE_DIR)/final.def none $(GRADE_DIR)/layout.png
	touch $@



GRADE_PATHS_DIR := $(GRADE_DIR)/paths
.PHONY: grade-paths
grade-paths: $(FINAL_STAMP) $(GRADE_STAMP)
	rm -rf $(GRADE_PATHS_DIR) && mkdir -p $(GRADE_PATHS_DIR)
	for stage in place cts grt final; do \
		results=$(FLOW_RESULTS); \
		(cd $(GRADE_PATHS_DIR) && REPORT_STAGE=$$stage FLOW_RESULTS=$$results PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
			CLOCKED_SDC_FILE=$(CURDIR)/constraints/func.sdc $(PNR_RUN_SMALL) $(CURDIR)/flow/path_groups.tcl \
			> base-$$stage.log 2>&1; echo $$? > base-$$stage.status) & \
		(cd $(GRADE_PATHS_DIR) && REPORT_STAGE=$$stage $(GRADE_ENV) \
			$(PNR_RUN_SMALL) $(CURDIR)/flow/path_groups.tcl > grade-$$stage.log 2>&1; echo $$? > grade-$$stage.status) & \
		wait; \
	done
	for log in base-place grade-place base-cts grade-cts base-grt grade-grt base-final grade-final; do \
		grep -h '^paths' $(GRADE_PATHS_DIR)/$$log.log; \
		test "$$(cat $(GRADE_PATHS_DIR)/$$log.status)" = 0 || { tail -5 $(GRADE_PATHS_DIR)/$$log.log; exit 1; }; \
	done
