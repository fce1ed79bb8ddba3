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
	cp $(ECO_DIR)/layout.png doc/layout.png
	touch $@

# The own checks, the hand-off views and sign-off read one layout: release 1.1's (the default), or release 1.0's with
# LAYOUT=base. The floorplan and placement stages are those of 1.0 in both.
LAYOUT ?= eco
ifeq ($(LAYOUT),eco)
CHECKED_DIR := $(ECO_DIR)
CHECKED_STAMPS := $(ECO_STAMPS)
CHECKED_RESULTS := $(ECO_RESULTS)
CHECKED_HASH := $(ECO_HASH)
CHECKED_STAMP := $(ECO_STAMP)
CHECKED_SYNTH_STAMP := $(ECO_SYNTH_STAMP)
CHECKED_TREE := $(ECO_TREE)
CHECKED_SOURCES := $(ECO_TREE_STAMP)
SIGNOFF_CONFIG := signoff/msd_eco.toml
else ifeq ($(LAYOUT),base)
CHECKED_DIR := $(DESIGN_DIR)
CHECKED_STAMPS := $(STAMPS)
CHECKED_RESULTS := $(FLOW_RESULTS)
CHECKED_HASH := $(FINAL_HASH)
CHECKED_STAMP := $(FINAL_STAMP)
CHECKED_SYNTH_STAMP := $(SYNTH_STAMP)
CHECKED_TREE := .
CHECKED_SOURCES :=
SIGNOFF_CONFIG := signoff/msd.toml
else
$(error LAYOUT is eco or base)
endif
CHECKED_RTL := $(addprefix $(CHECKED_TREE)/,$(RTL))

# the csr and its neighbours before and after the ECO, for runs/eco-readback.rst
ECO_WINDOW := 150,30,185,75
.PHONY: eco-pictures
eco-pictures: $(ECO_STAMP)
	python3 eco/picture.py $(PLATFORM_DIR) $(DESIGN_DIR)/final.def runs/eco-csr-before.png $(ECO_WINDOW)
	python3 eco/picture.py $(PLATFORM_DIR) $(ECO_DIR)/final.def runs/eco-csr-after.png $(ECO_WINDOW)
