SIGNOFF_OUT ?= $(BUILD)/signoff
SIGNOFF_JOBS ?= 2
CHECK_RUN := PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) FLOW_CONFIG=flow/config.mk openroad -no_init -no_splash -exit

FLOORPLAN_DEF ?= $(DESIGN_DIR)/floorplan.def
PLACED_DEF ?= $(DESIGN_DIR)/placed.def
ROUTED_DEF ?= $(CHECKED_DIR)/final.def
ROUTED_GDS ?= $(CHECKED_DIR)/final.gds
SELFTEST_DIR ?= $(CHECKED_DIR)/selftest

.PHONY: sim signoff-design signoff-mutants signoff-coverage signoff-layout signoff signoff-early check-floorplan \
	check-floorplan-selftest check-routed checks-selftest checks

# bench on the RTL
sim signoff-design: $(PLATFORM_STAMP) $(CHECKED_SOURCES)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/design

signoff-mutants: $(PLATFORM_STAMP) $(CHECKED_SOURCES)
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/mutants

signoff-coverage: $(PLATFORM_STAMP) $(CHECKED_SOURCES)
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/coverage

# The routed layout's placement, macros, grid, routing, slack and limits, what the ECO keeps frozen, and the goals,
# which need the bench's and the frozen check's figures and the outline from one run. Its constraints are judged on
# the placed design (signoff-early), since on the routed one their audit took two hours.
signoff-layout: $(CHECKED_STAMP) $(CHECKED_START) $(CHECKED_SOURCES)
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,slack,electrical,frozen,bench,goals \
		-j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/layout

# Everything from the sources to GDS, the whole sign-off and every own check. The stages run at THREADS and the
# sign-off at three jobs, both pinned, since runs repeat exactly at fixed counts. The own checks and their self-tests
# run one after another beside the sign-off, each logged on its own, and the verdict's failures are the next work.
SIGNOFF_WHOLE_JOBS := 3
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_RECORD ?=
OWN_CHECKS := check-floorplan check-floorplan-selftest check-routed checks-selftest equivalence equivalence-selftest \
	scan-sim scan-sim-selftest fourstate fourstate-selftest handoff handoff-selftest
OWN_CHECKS_DIR := $(SIGNOFF_OUT)/own

signoff: $(CHECKED_STAMP) $(CHECKED_START) $(CHECKED_SYNTH_STAMP) $(CHECKED_SOURCES)
	rm -rf $(OWN_CHECKS_DIR) && mkdir -p $(OWN_CHECKS_DIR)
	status=0; \
	{ failed=0; for check in $(OWN_CHECKS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$check > $(OWN_CHECKS_DIR)/$$check.log 2>&1; then outcome=passed; \
		else outcome=FAILED; failed=1; fi; \
		echo "own check $$check $$outcome in $$(( $$(date +%s) - start )) s" >> $(OWN_CHECKS_DIR)/summary.txt; \
	done; exit $$failed; } & own=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_WHOLE_JOBS) --out $(SIGNOFF_OUT)/$(basename $(notdir $(SIGNOFF_CONFIG))) \
		$(SIGNOFF_RECORD) || status=$$?; \
	wait $$own || status=1; \
	for check in $(OWN_CHECKS); do echo "== $$check"; cat $(OWN_CHECKS_DIR)/$$check.log; done; \
	cat $(OWN_CHECKS_DIR)/summary.txt; \
	test $$(grep -c '^own check .* passed in' $(OWN_CHECKS_DIR)/summary.txt) -eq $(words $(OWN_CHECKS)) || status=1; \
	echo "own checks: $$(grep -c ' passed in ' $(OWN_CHECKS_DIR)/summary.txt) of $(words $(OWN_CHECKS)) passed"; \
	exit $$status

# constraints and taps on the placed design
signoff-early: $(CHECKED_PLACE_STAMP) $(CHECKED_SOURCES)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early

$(FLOORPLAN_DEF): $(CHECKED_FLOORPLAN_STAMP)
	DATABASE=$(CHECKED_FLOORPLAN_RESULTS)/2_floorplan.odb DEF=$@ $(PNR_RUN) scripts/write_def.tcl > $@.log 2>&1 \
		|| { tail -20 $@.log; exit 1; }

# floorplan and scan targets on the placed design
check-floorplan: $(CHECKED_PLACE_STAMP) $(FLOORPLAN_DEF)
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(PLACED_DEF) $(CHECK_RUN) scripts/check_floorplan.tcl

# one input pin moved to the west edge must fail the floorplan check
check-floorplan-selftest: $(CHECKED_PLACE_STAMP) $(FLOORPLAN_DEF)
	rm -rf $(SELFTEST_DIR)/floorplan && mkdir -p $(SELFTEST_DIR)/floorplan
	sed '/^ *- im_valid\[0\] /,/;/ s/\(PLACED\|FIXED\) ( [0-9-]* [0-9-]* )/\1 ( 0 41040 )/' $(PLACED_DEF) \
		> $(SELFTEST_DIR)/floorplan/moved_pin.def
	! cmp -s $(PLACED_DEF) $(SELFTEST_DIR)/floorplan/moved_pin.def
	! PENDING=/dev/null FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(SELFTEST_DIR)/floorplan/moved_pin.def $(CHECK_RUN) scripts/check_floorplan.tcl \
		> $(SELFTEST_DIR)/floorplan/check.log 2>&1
	grep -E '^pins_on_wrong_side +1 .* FAIL$$' $(SELFTEST_DIR)/floorplan/check.log
	grep -F 'wrong side: im_valid[0]:W' $(SELFTEST_DIR)/floorplan/check.log

# targets that sign-off does not measure, on the routed design
check-routed: $(CHECKED_STAMP)
	ROUTED_DEF=$(ROUTED_DEF) $(CHECK_RUN) scripts/check_straps.tcl
	ROUTED_DEF=$(ROUTED_DEF) $(CHECK_RUN) scripts/check_vt.tcl
	PLACED_DEF=$(PLACED_DEF) ROUTED_DEF=$(ROUTED_DEF) $(CHECK_RUN) scripts/check_bands.tcl
	python3 scripts/check_gds_layers.py $(ROUTED_GDS)
	mkdir -p $(IR_DIR)
	$(IR_CHECK) ROUTED_DB=$(CHECKED_RESULTS)/6_final.odb $(PNR_RUN) scripts/check_ir.tcl

IR_DIR := $(CHECKED_DIR)/ir
IR_CHECK = PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) ROUTED_SPEF=$(CHECKED_RESULTS)/6_final.spef \
	CLOCKED_SDC_FILE=$(CHECKED_SDC) REPORT_DIR=$(IR_DIR)

# each of those checks fails on an input made bad on purpose
checks-selftest: $(CHECKED_PLACE_STAMP) $(CHECKED_STAMP)
	rm -rf $(SELFTEST_DIR)/routed && mkdir -p $(SELFTEST_DIR)/routed
	sed -E 's/((ROUTED|NEW) M7) [0-9]+ \+ SHAPE STRIPE/\1 20000 + SHAPE STRIPE/' $(PLACED_DEF) \
		> $(SELFTEST_DIR)/routed/wide_straps.def
	! PENDING=/dev/null ROUTED_DEF=$(SELFTEST_DIR)/routed/wide_straps.def $(CHECK_RUN) scripts/check_straps.tcl \
		> $(SELFTEST_DIR)/routed/straps.log 2>&1
	grep -E '^strap_share_M7_pct .*FAIL$$' $(SELFTEST_DIR)/routed/straps.log
	sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' $(PLACED_DEF) > $(SELFTEST_DIR)/routed/all_slvt.def
	! PENDING=/dev/null ROUTED_DEF=$(SELFTEST_DIR)/routed/all_slvt.def $(CHECK_RUN) scripts/check_vt.tcl \
		> $(SELFTEST_DIR)/routed/vt.log 2>&1
	grep -E '^slvt_share_pct .*FAIL$$' $(SELFTEST_DIR)/routed/vt.log
	sed -E 's/\+ PLACED \( ([0-9]+) [0-9]+ \)/+ PLACED ( \1 70200 )/' $(PLACED_DEF) > $(SELFTEST_DIR)/routed/north.def
	! PENDING=/dev/null PLACED_DEF=$(SELFTEST_DIR)/routed/north.def ROUTED_DEF=$(ROUTED_DEF) $(CHECK_RUN) scripts/check_bands.tcl \
		> $(SELFTEST_DIR)/routed/bands.log 2>&1
	grep -E '^band_north_utilization_pct .*FAIL$$' $(SELFTEST_DIR)/routed/bands.log
	python3 -c 'import klayout.db as k; l = k.Layout(); t = l.create_cell("msd"); \
		t.shapes(l.layer(80, 0)).insert(k.Box(0, 0, 1000, 1000)); l.write("$(SELFTEST_DIR)/routed/m8.gds")'
	! PENDING=/dev/null python3 scripts/check_gds_layers.py $(SELFTEST_DIR)/routed/m8.gds > $(SELFTEST_DIR)/routed/gds.log 2>&1
	grep -E '^gds_shapes_above_M7 +1 .*FAIL$$' $(SELFTEST_DIR)/routed/gds.log
	ROUTED_DB=$(CHECKED_RESULTS)/6_final.odb BAD_DB=$(SELFTEST_DIR)/routed/strap_end.odb $(PNR_RUN) tests/cases/drop_strap_end.tcl \
		> $(SELFTEST_DIR)/routed/strap_end.log 2>&1 || { tail -5 $(SELFTEST_DIR)/routed/strap_end.log; exit 1; }
	mkdir -p $(IR_DIR)
	! $(IR_CHECK) PENDING=/dev/null ROUTED_DB=$(SELFTEST_DIR)/routed/strap_end.odb $(PNR_RUN) scripts/check_ir.tcl \
		> $(SELFTEST_DIR)/routed/ir.log 2>&1
	grep -E '^ir_VDD_unfed_strap_ends +1 .*FAIL$$' $(SELFTEST_DIR)/routed/ir.log

checks: check-floorplan check-routed
