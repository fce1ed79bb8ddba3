# views for chip integration, each read back: GDS, LEF abstract, a timing model for each mode and corner, netlists,
# SPEF, constraints by mode and the seven-metal technology
HANDOFF_DIR := $(CHECKED_DIR)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/checks
HANDOFF_CORNERS := slow typical fast

# modes as sign-off gives them, each as NAME=SDC[,SDC]
HANDOFF_MODES := $(shell python3 -c 'import tomllib; \
	[print(m["name"] + "=" + ",".join(m["sdc"])) for m in tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["mode"]]')
HANDOFF_MODE_NAMES := $(foreach entry,$(HANDOFF_MODES),$(firstword $(subst =, ,$(entry))))

HANDOFF_VIEW_SCRIPTS := flow/handoff.tcl flow/handoff_sdc.tcl flow/handoff_layout.tcl flow/platform/seven_metal.py \
	scripts/handoff_common.tcl scripts/layout_common.tcl $(SIGNOFF_CONFIG) $(wildcard constraints/*.sdc) mk/handoff.mk
HANDOFF_CHECK_SCRIPTS := scripts/handoff_port_timing.tcl $(wildcard scripts/check_handoff_*.tcl) \
	scripts/check_gds_layers.py
HANDOFF_VIEWS_HASH := $(call content_hash,$(CHECKED_HASH) $(HANDOFF_MODES),$(HANDOFF_VIEW_SCRIPTS))
HANDOFF_HASH := $(call content_hash,$(HANDOFF_VIEWS_HASH),$(HANDOFF_CHECK_SCRIPTS))
HANDOFF_VIEWS_STAMP := $(CHECKED_STAMPS)/handoff-views-$(HANDOFF_VIEWS_HASH)
HANDOFF_STAMP := $(CHECKED_STAMPS)/handoff-$(HANDOFF_HASH)

HANDOFF_RUN = PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) FLOW_RESULTS=$(CHECKED_RESULTS) HANDOFF_DIR=$(abspath $(HANDOFF_DIR))
# one view-building session, logged, stopping the stage on a failure: $(1) log name, $(2) settings and script
HANDOFF_VIEW = $(HANDOFF_RUN) $(2) > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }
# one read-back, logged, its figures printed, a failure noted and the rest run: $(1) log name, $(2) command
HANDOFF_FIGURES := '^([a-z][A-Za-z0-9_]* {2,}|  |FAIL|note:|latency |check_)'
HANDOFF_CHECK = { $(HANDOFF_RUN) $(2) > $(HANDOFF_WORK)/$(1).log 2>&1 || failed="$$failed $(1)"; \
	grep -E $(HANDOFF_FIGURES) $(HANDOFF_WORK)/$(1).log; }

.PHONY: handoff handoff-views handoff-selftest
handoff: $(HANDOFF_STAMP)
handoff-views: $(HANDOFF_VIEWS_STAMP)

$(HANDOFF_VIEWS_STAMP): $(CHECKED_STAMP)
	rm -f $(CHECKED_STAMPS)/handoff-*
	test -n "$(HANDOFF_MODE_NAMES)" || { echo "handoff: no mode in $(SIGNOFF_CONFIG)"; exit 1; }
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_WORK)
	python3 flow/platform/seven_metal.py $(HANDOFF_DIR)/technology > $(HANDOFF_WORK)/technology.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/technology.log; exit 1; }
	cp $(HANDOFF_DIR)/technology/lef/asap7_tech_1x_201209.lef $(HANDOFF_DIR)/asap7_tech_seven_metal.lef
	cp $(CHECKED_DIR)/final.gds $(HANDOFF_DIR)/msd.gds
	cp $(CHECKED_DIR)/final.v $(HANDOFF_DIR)/msd.v
	cp $(CHECKED_RESULTS)/6_final.spef $(HANDOFF_DIR)/msd.spef
	$(call HANDOFF_VIEW,layout,$(PNR_RUN) flow/handoff_layout.tcl)
	for entry in $(HANDOFF_MODES); do \
		mode=$${entry%%=*}; \
		$(call HANDOFF_VIEW,sdc_$$mode,HANDOFF_MODE=$$mode HANDOFF_MODE_SDC="$$(echo $${entry#*=} | tr , ' ')" \
			$(PNR_RUN) flow/handoff_sdc.tcl); \
		for corner in $(HANDOFF_CORNERS); do \
			$(call HANDOFF_VIEW,model_$${mode}_$$corner,HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
				$(PNR_RUN) flow/handoff.tcl); \
		done; \
	done
	ls $(HANDOFF_DIR)
	touch $@

# Every read-back runs, and the stage fails after them if any failed.
$(HANDOFF_STAMP): $(HANDOFF_VIEWS_STAMP)
	rm -f $(CHECKED_STAMPS)/handoff-[0-9a-f]*
	failed=""; \
	$(call HANDOFF_CHECK,gds,python3 scripts/check_gds_layers.py $(HANDOFF_DIR)/msd.gds); \
	if cmp $(CHECKED_DIR)/final.gds $(HANDOFF_DIR)/msd.gds; then verdict=ok; else verdict=FAIL; failed="$$failed gds_copy"; fi; \
	printf '%-34s %-14s %-28s %s\n' gds_same_as_final gds "byte for byte" $$verdict; \
	$(call HANDOFF_CHECK,lef,ROUTED_DEF=$(abspath $(CHECKED_DIR))/final.def $(PNR_RUN) scripts/check_handoff_lef.tcl); \
	$(call HANDOFF_CHECK,netlist,HANDOFF_NETLIST=$(HANDOFF_DIR)/msd.v $(PNR_RUN) scripts/check_handoff_netlist.tcl); \
	$(call HANDOFF_CHECK,netlist_supply,HANDOFF_NETLIST=$(HANDOFF_DIR)/msd_supply.v HANDOFF_SUPPLIES="VDD VSS" \
		$(PNR_RUN) scripts/check_handoff_netlist.tcl); \
	$(call HANDOFF_CHECK,spef,$(PNR_RUN) scripts/check_handoff_spef.tcl); \
	for mode in $(HANDOFF_MODE_NAMES); do \
		$(call HANDOFF_CHECK,sdc_check_$$mode,HANDOFF_MODE=$$mode $(PNR_RUN) scripts/check_handoff_sdc.tcl); \
		for corner in $(HANDOFF_CORNERS); do \
			$(HANDOFF_RUN) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(PNR_RUN) scripts/handoff_port_timing.tcl \
				> $(HANDOFF_WORK)/block_$${mode}_$$corner.log 2>&1 || failed="$$failed block_$${mode}_$$corner"; \
			$(call HANDOFF_CHECK,model_check_$${mode}_$$corner,HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
				$(PNR_RUN) scripts/check_handoff_model.tcl); \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff: failed read-backs:$$failed"; exit 1; fi
	echo "handoff: every view read back"
	touch $@

# each read-back fails on a view damaged on purpose
HANDOFF_SELFTEST = $(SELFTEST_DIR)/handoff
HANDOFF_DAMAGED = PENDING=/dev/null $(HANDOFF_RUN) $(2) > $(HANDOFF_SELFTEST)/$(1).log 2>&1; test $$? -eq 1 \
	|| { tail -5 $(HANDOFF_SELFTEST)/$(1).log; exit 1; }

handoff-selftest: $(HANDOFF_VIEWS_STAMP)
	rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)/platform/lef $(HANDOFF_SELFTEST)/platform/lib/NLDM
	python3 -c 'import klayout.db as k; l = k.Layout(); t = l.create_cell("msd"); \
		t.shapes(l.layer(80, 0)).insert(k.Box(0, 0, 1000, 1000)); l.write("$(HANDOFF_SELFTEST)/m8.gds")'
	$(call HANDOFF_DAMAGED,gds,python3 scripts/check_gds_layers.py $(HANDOFF_SELFTEST)/m8.gds)
	grep -E '^gds_shapes_above_M7 +1 .*FAIL$$' $(HANDOFF_SELFTEST)/gds.log
	sed '/^  PIN im_valid\[0\]$$/,/^  END im_valid\[0\]$$/ s/RECT .*/RECT  245 50 245.024 50.084 ;/' \
		$(HANDOFF_DIR)/msd.lef > $(HANDOFF_SELFTEST)/moved_pin.lef
	$(call HANDOFF_DAMAGED,lef_pin,ROUTED_DEF=$(abspath $(CHECKED_DIR))/final.def \
		HANDOFF_LEF=$(HANDOFF_SELFTEST)/moved_pin.lef $(PNR_RUN) scripts/check_handoff_lef.tcl)
	grep -E '^lef_pins_off_their_edge +1 .*FAIL$$' $(HANDOFF_SELFTEST)/lef_pin.log
	grep -F 'off its edge: im_valid[0]:inside' $(HANDOFF_SELFTEST)/lef_pin.log
	sed 's/^  OBS$$/  OBS\n    LAYER M8 ;\n     RECT  0 0 10 10 ;/' $(HANDOFF_DIR)/msd.lef > $(HANDOFF_SELFTEST)/m8.lef
	$(call HANDOFF_DAMAGED,lef_layer,ROUTED_DEF=$(abspath $(CHECKED_DIR))/final.def \
		HANDOFF_LEF=$(HANDOFF_SELFTEST)/m8.lef $(PNR_RUN) scripts/check_handoff_lef.tcl)
	grep -E '^lef_layers_outside_technology +1 .*FAIL$$' $(HANDOFF_SELFTEST)/lef_layer.log
	python3 tests/cases/drop_liberty_arc.py $(HANDOFF_DIR)/msd_func_slow.lib $(HANDOFF_SELFTEST)/msd_func_slow.lib \
		'im_valid[0]' hold_rising
	$(HANDOFF_RUN) HANDOFF_WORK=$(abspath $(HANDOFF_SELFTEST)) HANDOFF_MODE=func HANDOFF_CORNER=slow \
		$(PNR_RUN) scripts/handoff_port_timing.tcl > $(HANDOFF_SELFTEST)/block.log 2>&1 \
		|| { tail -5 $(HANDOFF_SELFTEST)/block.log; exit 1; }
	$(call HANDOFF_DAMAGED,model,HANDOFF_WORK=$(abspath $(HANDOFF_SELFTEST)) HANDOFF_MODE=func HANDOFF_CORNER=slow \
		HANDOFF_MODEL=$(abspath $(HANDOFF_SELFTEST))/msd_func_slow.lib $(PNR_RUN) scripts/check_handoff_model.tcl)
	grep -E '^func_slow_ports_timed_apart +1 .*FAIL$$' $(HANDOFF_SELFTEST)/model.log
	grep -F 'timed apart: im_valid[0]:hold' $(HANDOFF_SELFTEST)/model.log
	grep -v 'im_ready\[0\]' $(HANDOFF_DIR)/msd_func.sdc > $(HANDOFF_SELFTEST)/msd_func.sdc
	$(call HANDOFF_DAMAGED,sdc,HANDOFF_MODE=func HANDOFF_SDC=$(abspath $(HANDOFF_SELFTEST))/msd_func.sdc \
		$(PNR_RUN) scripts/check_handoff_sdc.tcl)
	grep -E '^func_sdc_check_setup +[1-9][0-9]* .*FAIL$$' $(HANDOFF_SELFTEST)/sdc.log
	grep -F 'im_ready[0]' $(HANDOFF_SELFTEST)/sdc.log
	ln -s $(abspath $(PLATFORM_DIR))/lef/* $(HANDOFF_SELFTEST)/platform/lef/
	ln -s $(abspath $(PLATFORM_DIR))/lib/NLDM/* $(HANDOFF_SELFTEST)/platform/lib/NLDM/
	rm $(HANDOFF_SELFTEST)/platform/lib/NLDM/fakeregfile_64x64.lib
	sed -E 's/cell *\( *"?fakeregfile_64x64"? *\)/cell (fakeregfile_64x64_removed)/' \
		$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib > $(HANDOFF_SELFTEST)/platform/lib/NLDM/fakeregfile_64x64.lib
	! cmp -s $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(HANDOFF_SELFTEST)/platform/lib/NLDM/fakeregfile_64x64.lib
	$(call HANDOFF_DAMAGED,netlist,PLATFORM_DIR=$(abspath $(HANDOFF_SELFTEST))/platform \
		HANDOFF_NETLIST=$(HANDOFF_DIR)/msd.v $(PNR_RUN) scripts/check_handoff_netlist.tcl)
	grep -E '^msd_unresolved_cells +4 .*FAIL$$' $(HANDOFF_SELFTEST)/netlist.log
	python3 tests/cases/drop_spef_net.py $(HANDOFF_DIR)/msd.spef $(HANDOFF_SELFTEST)/msd.spef 'om_credit[34]'
	$(call HANDOFF_DAMAGED,spef,HANDOFF_SPEF=$(abspath $(HANDOFF_SELFTEST))/msd.spef $(PNR_RUN) scripts/check_handoff_spef.tcl)
	grep -E '^spef_loaded_nets_unannotated +1 .*FAIL$$' $(HANDOFF_SELFTEST)/spef.log
	echo "handoff-selftest: every read-back failed on its damaged view"
