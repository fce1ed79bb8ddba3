# These rules made the ECOs of releases 1.1 and 1.2 on the tree of commit 14f6510, whose Makefile included them from
# mk/. The tree now holds both changes in rtl/ and tb/, so its patches no longer apply, and nothing includes this file.
# Release 1.1: the configuration read back from the core, made as an ECO on the routed layout of release 1.0. The
# patches in eco/ go on a copy of the tree, whose RTL is synthesized for the equivalence checks, and eco/readback.tcl
# adds the gates of the change to the 1.0 database. The stock final report and GDS merge then run on it as the
# flow variant eco.
ECO_DIR := $(BUILD)/msd_eco
ECO_TREE := $(ECO_DIR)/tree
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_RESULTS := $(FLOW_WORK)/results/asap7/msd/eco
ECO_PATCHES := eco/rtl.patch eco/tests.patch
ECO_RTL = $(addprefix $(ECO_TREE)/,$(RTL))

ECO_TREE_HASH := $(call content_hash,$(LANES),$(RTL) $(wildcard tb/*.sv tb/model/*.v) design.json constraints/func.sdc \
	$(ECO_PATCHES))
ECO_SYNTH_HASH := $(call content_hash,$(ECO_TREE_HASH) $(PLATFORM_HASH) $(SYNTH_TOOL),tools/synth.tcl)
ECO_GATE_GROUPS := csr_access_gates csr_read_data_gates csr_order_gates csr_setting_gates
ECO_GATES_HASH := $(call content_hash,$(PLATFORM_HASH) $(SYNTH_TOOL),tools/eco_synth.tcl \
	$(ECO_GATE_GROUPS:%=eco/%.sv))
ECO_HASH := $(call content_hash,$(FINAL_HASH) $(ECO_GATES_HASH),eco/readback.tcl eco/find_net.py flow/corners.tcl)

ECO_TREE_STAMP := $(ECO_STAMPS)/tree-$(ECO_TREE_HASH)
ECO_SYNTH_STAMP := $(ECO_STAMPS)/synth-$(ECO_SYNTH_HASH)
ECO_GATES_STAMP := $(ECO_STAMPS)/gates-$(ECO_GATES_HASH)
ECO_STAMP := $(ECO_STAMPS)/eco-$(ECO_HASH)

.PHONY: eco-tree eco-synth eco
eco-tree: $(ECO_TREE_STAMP)
eco-synth: $(ECO_SYNTH_STAMP)
eco: $(ECO_STAMP)

# The copy holds what the patches and synthesis read. Its design description names the copy's files, since sign-off
# reads paths from the project's root.
$(ECO_TREE_STAMP):
	rm -f $(ECO_STAMPS)/tree-*
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE) $(ECO_STAMPS)
	cp -r rtl tb constraints design.json $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c 'import json, sys; \
		tree = sys.argv[2]; design = json.load(open(sys.argv[1])); \
		design["files"] = [tree + "/" + name for name in design["files"]]; \
		design["bench"]["files"] = [tree + "/" + name for name in design["bench"]["files"]]; \
		design["model"] = tree + "/" + design["model"]; \
		json.dump(design, open(sys.argv[3], "w"), indent=2)' design.json $(ECO_TREE) $(ECO_DIR)/design.json
	touch $@

$(ECO_SYNTH_STAMP): $(ECO_TREE_STAMP) $(PLATFORM_STAMP)
	rm -f $(ECO_STAMPS)/synth-*
	mkdir -p $(ECO_DIR)/synth
	PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) PROJECT_ROOT=$(abspath $(ECO_TREE)) THREADS=$(THREADS) \
		$(SYNTH_TOOL) tools/synth.tcl $(LANES) $(ECO_DIR)/synth.v $(ECO_DIR)/synth > $(ECO_DIR)/synth/synth.log 2>&1 \
		|| { tail -30 $(ECO_DIR)/synth/synth.log; exit 1; }
	grep '^cells' $(ECO_DIR)/synth/results.rpt
	touch $@

# gates of the change, each group synthesized alone
$(ECO_GATES_STAMP): $(PLATFORM_STAMP)
	rm -f $(ECO_STAMPS)/gates-*
	mkdir -p $(ECO_DIR)/gates $(ECO_STAMPS)
	for top in $(ECO_GATE_GROUPS); do \
		$(ECO_SYNTH_RUN) $$top eco/$$top.sv $(ECO_DIR)/gates/$$top.v > $(ECO_DIR)/gates/$$top.log 2>&1 \
			|| { tail -20 $(ECO_DIR)/gates/$$top.log; exit 1; }; \
	done
	grep -c '_ASAP7_75t_' $(ECO_DIR)/gates/*.v
	touch $@

# Nets of the 1.0 netlist whose loads move to the new gates, each found as the one net in a register's fan-in that
# equals the RTL's signal as a function of the given inputs (x, in their order): the core-access decode of the
# address and direction, and the starts of a core access and of a configuration transfer from the slave's
# registers, whose outputs are inverted.
ECO_CELL_LIBS = $(foreach vt,LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*))
ECO_FIND = python3 eco/find_net.py $(DESIGN_DIR)/final.v $(addprefix --lib ,$(ECO_CELL_LIBS)) --roots \
	--instance '\u_csr.$(1)' --pin D --inputs $(2) --target '$(3)'

ECO_ADDRESS := $(foreach bit,2 3 4 5 6 7 8 9 10 11,'apb_paddr[$(bit)]') apb_pwrite
ECO_CORE_ACCESS := (lambda a, w: (not w and ((a >> 3) == 0x08 or (a >> 6) == 0x2 or (a >> 3) == 0x18 or a == 0xC8)) \
	or (w and (a == 0x10 or a == 0xC8)))(sum(x[i] << i for i in range(10)), x[10])
ECO_SLAVE := $(foreach register,access_wait$$_DFFE_PP_ acknowledge_synchronizer.q$$_DFF_P_ \
	config_pending$$_DFFE_PP_ loaded_synchronizer.q$$_DFF_P_ ready_synchronizer.q$$_SDFF_PP0_ request$$_DFFE_PP_,\
	'\u_csr.$(register)/QN')
ECO_START_ACCESS := not x[0] and x[1] and not x[4] and x[5]
ECO_START_CONFIG := x[0] and x[1] and x[5] and (not x[2] or x[3])

$(ECO_STAMP): $(FINAL_STAMP) $(ECO_GATES_STAMP)
	rm -f $(ECO_STAMPS)/eco-*
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	$(call ECO_FIND,access_wait$$_DFFE_PP_,$(ECO_ADDRESS),$(ECO_CORE_ACCESS)) > $(ECO_DIR)/core_access.txt
	$(call ECO_FIND,xfer_address[0]$$_DFFE_PP_,$(ECO_SLAVE),$(ECO_START_ACCESS)) > $(ECO_DIR)/start_access.txt
	$(call ECO_FIND,xfer_settings[0]$$_DFFE_PP_,$(ECO_SLAVE),$(ECO_START_CONFIG)) > $(ECO_DIR)/start_config.txt
	for signal in core_access start_access start_config; do \
		cat $(ECO_DIR)/$$signal.txt; \
		test $$(grep -c '^match ' $(ECO_DIR)/$$signal.txt) -eq 1 || { echo "eco: no single net for $$signal"; exit 1; }; \
	done
	(cd $(ECO_DIR) && PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) MSD_ROOT=$(CURDIR) GATES_DIR=$(abspath $(ECO_DIR))/gates \
		BASE_DB=$(FLOW_RESULTS)/6_final.odb ECO_DB=$(ECO_RESULTS)/6_1_fill.odb \
		CORE_ACCESS_NET=$$(awk '/^match / { print $$2 }' core_access.txt) \
		START_ACCESS_NET=$$(awk '/^match / { print $$2 }' start_access.txt) \
		START_CONFIG_NET=$$(awk '/^match / { print $$2 }' start_config.txt) \
		CLOCKED_SDC_FILE=$(CURDIR)/constraints/func.sdc FILL_CELLS="$(FILL_CELLS)" \
		$(PNR_RUN) $(CURDIR)/eco/readback.tcl > readback.log 2>&1) || { tail -30 $(ECO_DIR)/readback.log; exit 1; }
	grep -h '^eco' $(ECO_DIR)/readback.log
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/
	$(FLOW) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	(cd $(ECO_DIR) && REPORT_STAGE=final FLOW_RESULTS=$(ECO_RESULTS) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
		CLOCKED_SDC_FILE=$(CURDIR)/constraints/func.sdc $(PNR_RUN) $(CURDIR)/flow/stage_reports.tcl > final_reports.log 2>&1) \
		|| { tail -30 $(ECO_DIR)/final_reports.log; exit 1; }
	grep -h '^timing\|^clock\|^cells\|^route' $(ECO_DIR)/final_reports.log
	cp $(ECO_RESULTS)/6_final.def $(ECO_DIR)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/final.v
	python3 flow/layout_picture.py $(PLATFORM_DIR) $(ECO_DIR)/final.def none $(ECO_DIR)/layout.png
	touch $@

# Release 1.2: a write changes only its own setting, made as an ECO on the routed layout of release 1.1. Its
# patches go on the copy after those of 1.1, and eco/written/written.tcl adds the written flags, their held copy and
# the core's load gates to the 1.1 database, as the flow variant written.
WRITTEN_DIR := $(BUILD)/msd_written
WRITTEN_TREE := $(WRITTEN_DIR)/tree
WRITTEN_STAMPS := $(WRITTEN_DIR)/stamps
WRITTEN_RESULTS := $(FLOW_WORK)/results/asap7/msd/written
WRITTEN_PATCHES := $(ECO_PATCHES) eco/written/rtl.patch eco/written/tests.patch
WRITTEN_RTL = $(addprefix $(WRITTEN_TREE)/,$(RTL))

WRITTEN_TREE_HASH := $(call content_hash,$(LANES),$(RTL) $(wildcard tb/*.sv tb/model/*.v) design.json \
	constraints/func.sdc $(WRITTEN_PATCHES))
WRITTEN_SYNTH_HASH := $(call content_hash,$(WRITTEN_TREE_HASH) $(PLATFORM_HASH) $(SYNTH_TOOL),tools/synth.tcl)
WRITTEN_GATE_GROUPS := csr_written_gates csr_load_gates
WRITTEN_GATES_HASH := $(call content_hash,$(PLATFORM_HASH) $(SYNTH_TOOL),tools/eco_synth.tcl \
	$(WRITTEN_GATE_GROUPS:%=eco/written/%.sv))
WRITTEN_HASH := $(call content_hash,$(ECO_HASH) $(WRITTEN_GATES_HASH),eco/written/written.tcl flow/corners.tcl)

WRITTEN_TREE_STAMP := $(WRITTEN_STAMPS)/tree-$(WRITTEN_TREE_HASH)
WRITTEN_SYNTH_STAMP := $(WRITTEN_STAMPS)/synth-$(WRITTEN_SYNTH_HASH)
WRITTEN_GATES_STAMP := $(WRITTEN_STAMPS)/gates-$(WRITTEN_GATES_HASH)
WRITTEN_STAMP := $(WRITTEN_STAMPS)/written-$(WRITTEN_HASH)

.PHONY: written-tree written-synth written
written-tree: $(WRITTEN_TREE_STAMP)
written-synth: $(WRITTEN_SYNTH_STAMP)
written: $(WRITTEN_STAMP)

$(WRITTEN_TREE_STAMP):
	rm -f $(WRITTEN_STAMPS)/tree-*
	rm -rf $(WRITTEN_TREE) && mkdir -p $(WRITTEN_TREE) $(WRITTEN_STAMPS)
	cp -r rtl tb constraints design.json $(WRITTEN_TREE)/
	for patch in $(WRITTEN_PATCHES); do patch -d $(WRITTEN_TREE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c 'import json, sys; \
		tree = sys.argv[2]; design = json.load(open(sys.argv[1])); \
		design["files"] = [tree + "/" + name for name in design["files"]]; \
		design["bench"]["files"] = [tree + "/" + name for name in design["bench"]["files"]]; \
		design["model"] = tree + "/" + design["model"]; \
		json.dump(design, open(sys.argv[3], "w"), indent=2)' design.json $(WRITTEN_TREE) $(WRITTEN_DIR)/design.json
	touch $@

$(WRITTEN_SYNTH_STAMP): $(WRITTEN_TREE_STAMP) $(PLATFORM_STAMP)
	rm -f $(WRITTEN_STAMPS)/synth-*
	mkdir -p $(WRITTEN_DIR)/synth
	PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) PROJECT_ROOT=$(abspath $(WRITTEN_TREE)) THREADS=$(THREADS) \
		$(SYNTH_TOOL) tools/synth.tcl $(LANES) $(WRITTEN_DIR)/synth.v $(WRITTEN_DIR)/synth \
		> $(WRITTEN_DIR)/synth/synth.log 2>&1 || { tail -30 $(WRITTEN_DIR)/synth/synth.log; exit 1; }
	grep '^cells' $(WRITTEN_DIR)/synth/results.rpt
	touch $@

$(WRITTEN_GATES_STAMP): $(PLATFORM_STAMP)
	rm -f $(WRITTEN_STAMPS)/gates-*
	mkdir -p $(WRITTEN_DIR)/gates $(WRITTEN_STAMPS)
	for top in $(WRITTEN_GATE_GROUPS); do \
		$(ECO_SYNTH_RUN) $$top eco/written/$$top.sv $(WRITTEN_DIR)/gates/$$top.v > $(WRITTEN_DIR)/gates/$$top.log 2>&1 \
			|| { tail -20 $(WRITTEN_DIR)/gates/$$top.log; exit 1; }; \
	done
	grep -c '_ASAP7_75t_' $(WRITTEN_DIR)/gates/*.v
	touch $@

# The new registers take the names that synthesis gives them in the patched RTL, so that equivalence pairs them.
$(WRITTEN_STAMP): $(ECO_STAMP) $(WRITTEN_GATES_STAMP)
	rm -f $(WRITTEN_STAMPS)/written-*
	rm -rf $(WRITTEN_RESULTS) && mkdir -p $(WRITTEN_RESULTS)
	(cd $(WRITTEN_DIR) && PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) MSD_ROOT=$(CURDIR) \
		GATES_DIR=$(abspath $(WRITTEN_DIR))/gates START_DB=$(ECO_RESULTS)/6_final.odb \
		ECO_DB=$(WRITTEN_RESULTS)/6_1_fill.odb SCAN_FLOP=SDFHx1_ASAP7_75t_L INPUT_BUFFER=BUFx4_ASAP7_75t_L \
		WRITTEN_REGISTER='u_csr.written[%d]$$_DFFE_PP_' XFER_WRITTEN_REGISTER='u_csr.xfer_written[%d]$$_DFFE_PP_' \
		CLOCKED_SDC_FILE=$(CURDIR)/constraints/func.sdc FILL_CELLS="$(FILL_CELLS)" \
		$(PNR_RUN) $(CURDIR)/eco/written/written.tcl > written.log 2>&1) || { tail -30 $(WRITTEN_DIR)/written.log; exit 1; }
	grep -h '^eco' $(WRITTEN_DIR)/written.log
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/5_route.sdc $(WRITTEN_RESULTS)/
	$(FLOW) FLOW_VARIANT=written do-6_final.sdc do-6_report do-gds
	(cd $(WRITTEN_DIR) && REPORT_STAGE=final FLOW_RESULTS=$(WRITTEN_RESULTS) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
		CLOCKED_SDC_FILE=$(CURDIR)/constraints/func.sdc $(PNR_RUN) $(CURDIR)/flow/stage_reports.tcl > final_reports.log 2>&1) \
		|| { tail -30 $(WRITTEN_DIR)/final_reports.log; exit 1; }
	grep -h '^timing\|^clock\|^cells\|^route' $(WRITTEN_DIR)/final_reports.log
	cp $(WRITTEN_RESULTS)/6_final.def $(WRITTEN_DIR)/final.def
	cp $(WRITTEN_RESULTS)/6_final.gds $(WRITTEN_DIR)/final.gds
	cp $(WRITTEN_RESULTS)/6_final.v $(WRITTEN_DIR)/final.v
	python3 flow/layout_picture.py $(PLATFORM_DIR) $(WRITTEN_DIR)/final.def none $(WRITTEN_DIR)/layout.png
	cp $(WRITTEN_DIR)/layout.png doc/layout.png
	touch $@

# the csr and its neighbours before and after the ECO of 1.2, for runs/eco-written.rst
WRITTEN_ADDED := eco_written_|eco_load_|u_csr[.](xfer_)?written\[
.PHONY: written-pictures
written-pictures: $(WRITTEN_STAMP)
	python3 eco/picture.py $(PLATFORM_DIR) $(ECO_DIR)/final.def runs/eco-written-before.png $(ECO_WINDOW) \
		'$(WRITTEN_ADDED)'
	python3 eco/picture.py $(PLATFORM_DIR) $(WRITTEN_DIR)/final.def runs/eco-written-after.png $(ECO_WINDOW) \
		'$(WRITTEN_ADDED)'

# worst paths of the endpoints that the ECO of 1.2 changed, and clock arrival on the leaves that took its registers,
# in each mode on the 1.1 layout and on the 1.2 layout, for runs/eco-written.rst
WRITTEN_PATHS_DIR := $(WRITTEN_DIR)/paths
.PHONY: written-paths
written-paths: $(WRITTEN_STAMP)
	rm -rf $(WRITTEN_PATHS_DIR) && mkdir -p $(WRITTEN_PATHS_DIR)
	leaves="$$(awk '/^eco leaf / { print $$3 }' $(WRITTEN_DIR)/written.log)"; \
	test -n "$$leaves" || { echo "no leaves in $(WRITTEN_DIR)/written.log"; exit 1; }; \
	for layout in eco written; do for mode in func shift; do \
		results=$(FLOW_WORK)/results/asap7/msd/$$layout; \
		(cd $(WRITTEN_PATHS_DIR) && PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) MSD_ROOT=$(CURDIR) FLOW_RESULTS=$$results \
			MODE=$$mode LEAVES="$$leaves" $(PNR_RUN_SMALL) $(CURDIR)/eco/written/paths.tcl \
			> $$layout-$$mode.log 2>&1; echo $$? > $$layout-$$mode.status) & \
	done; done; wait
	for log in eco-func eco-shift written-func written-shift; do \
		echo "== $$log"; grep -h '^paths\|^clock' $(WRITTEN_PATHS_DIR)/$$log.log; \
		test "$$(cat $(WRITTEN_PATHS_DIR)/$$log.status)" = 0 || { tail -5 $(WRITTEN_PATHS_DIR)/$$log.log; exit 1; }; \
	done


# the csr and its neighbours before and after the ECO, for runs/eco-readback.rst
ECO_WINDOW := 150,30,185,75
.PHONY: eco-pictures
eco-pictures: $(ECO_STAMP)
	python3 eco/picture.py $(PLATFORM_DIR) $(DESIGN_DIR)/final.def runs/eco-csr-before.png $(ECO_WINDOW)
	python3 eco/picture.py $(PLATFORM_DIR) $(ECO_DIR)/final.def runs/eco-csr-after.png $(ECO_WINDOW)
