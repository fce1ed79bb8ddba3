EQCHECK_TOOL := eqcheck
EQCHECK_THREADS := 4
EQCHECK_WALL_S := 600
EQCHECK_SELFTEST_WALL_S := 600

# The checker refuses paths through a symbolic link and inputs in its working folder, so it runs in the real
# folder behind build/ and reads everything from in/ below it.
EQCHECK_DIR := $(shell realpath -m $(CHECKED_DIR))/eqcheck
EQCHECK_IN := $(EQCHECK_DIR)/in
EQCHECK_SELFTEST_DIR := $(EQCHECK_DIR)/selftest
EQCHECK_INPUTS := $(EQCHECK_IN)/ready

EQCHECK_PNR_RUN := $(PNR_TOOL) -threads $(EQCHECK_THREADS) -no_init -no_splash -exit
EQCHECK_SOURCES = $(abspath $(CHECKED_TREE)/rtl/msd_pkg.sv $(filter-out %/msd_pkg.sv,$(CHECKED_RTL)))

# the libraries of synthesis, slow corner, register files last
EQCHECK_LIB_NAMES = $(foreach vt,LVT SLVT RVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,asap7sc7p5t_$(group)_$(vt)_SS_nldm_*)) \
	fakeregfile_128x64.lib fakeregfile_64x64.lib

.PHONY: equivalence equivalence-selftest

# The final netlist, with its reference, libraries and stages. The tree builder's copies of clock gates are merged
# back into their gates in the compared copy (tools/eqcheck_netlist.tcl, MERGE_GATE_COPIES), after a check that each
# copy has its gate's inputs: without that the search ended without an answer after 600 to 2,400 s, with
# cloned_gates, settle_ticks, clock_gates as_enables or a named reset, since 388 registers, 26 of the copies among
# them, found no partner.
$(EQCHECK_INPUTS): $(CHECKED_SYNTH_STAMP) $(CHECKED_STAMP) tools/eqcheck.mk tools/eqcheck_netlist.tcl tools/eqcheck_job.yaml
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_IN)/lib
	MERGE_GATE_COPIES=1 DATABASE=$(CHECKED_RESULTS)/6_final.odb NETLIST=$(EQCHECK_IN)/final.v \
		COMPARED_NETLIST=$(EQCHECK_IN)/net.v $(EQCHECK_PNR_RUN) tools/eqcheck_netlist.tcl > $(EQCHECK_DIR)/netlist.log 2>&1 \
		|| { tail -20 $(EQCHECK_DIR)/netlist.log; exit 1; }
	grep '^clock gate copies merged' $(EQCHECK_DIR)/netlist.log
	for pattern in $(EQCHECK_LIB_NAMES); do \
		found=0; \
		for file in $(abspath $(PLATFORM_DIR))/lib/NLDM/$$pattern; do \
			[ -f "$$file" ] || continue; \
			found=1; \
			case $$file in \
				*.gz) gzip -dc $$file > $(EQCHECK_IN)/lib/$$(basename $$file .gz) ;; \
				*) cp $$file $(EQCHECK_IN)/lib/ ;; \
			esac; \
		done; \
		[ $$found -eq 1 ] || { echo "no library $$pattern"; exit 1; }; \
	done
	$(SYNTH_TOOL) ref --top msd -G LANES=$(LANES) $$(for file in $(EQCHECK_IN)/lib/*.lib; do printf -- '--lib %s ' $$file; done) \
		--remove-port scan_out --threads $(EQCHECK_THREADS) --findings $(EQCHECK_IN)/ref.findings \
		-o $(EQCHECK_IN)/ref.v $(EQCHECK_SOURCES) > $(EQCHECK_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	test -d $(CHECKED_DIR)/synth/stages || { echo "synthesis left no stages"; exit 1; }
	cp -r $(CHECKED_DIR)/synth/stages $(EQCHECK_IN)/stages
	touch $@

# job file from the template, as run in folder $(1) with a wall budget of $(2) seconds
define eqcheck_job
	sed -e "s|@LIBERTY@|[$$(cd $(1) && ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')]|" \
		-e 's|@THREADS@|$(EQCHECK_THREADS)|' -e 's|@WALL@|$(2)|' tools/eqcheck_job.yaml > $(1)/job.yaml
endef

# the final netlist against the RTL
equivalence: $(EQCHECK_INPUTS)
	rm -f $(EQCHECK_DIR)/job.yaml $(EQCHECK_DIR)/eqcheck.log $(EQCHECK_DIR)/report.json
	$(call eqcheck_job,$(EQCHECK_DIR),$(EQCHECK_WALL_S))
	start=$$(date +%s); \
	(cd $(EQCHECK_DIR) && $(EQCHECK_TOOL) --config job.yaml > run.log 2>&1); status=$$?; \
	echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -v 'search is at work' $(EQCHECK_DIR)/run.log | tail -15; \
	test $$status -eq 0
	grep -q 'Verdict: EQUIVALENT (exit 0)' $(EQCHECK_DIR)/run.log

# The port buffer of im_ready[0] turned into an inverter must make the checker report that port (exit 1), and a
# clock-gate copy whose enable is moved to another gate's must stop the merge of gate copies.
equivalence-selftest: $(EQCHECK_INPUTS)
	rm -rf $(EQCHECK_SELFTEST_DIR)
	mkdir -p $(EQCHECK_SELFTEST_DIR)/in
	cp -rl $(EQCHECK_IN)/lib $(EQCHECK_IN)/stages $(EQCHECK_IN)/ref.v $(EQCHECK_IN)/ref.v.boxes $(EQCHECK_SELFTEST_DIR)/in/
	sed '/^ BUFx[0-9]*_ASAP7_75t_[A-Z]* [^ ]* (.A(.*),$$/{N;s/^ BUFx[0-9]*_\(ASAP7_75t_[A-Z]*\)\( [^ ]* (.A(.*),\n *\.Y(im_ready\[0\]));\)/ INVx2_\1\2/}' \
		$(EQCHECK_IN)/net.v > $(EQCHECK_SELFTEST_DIR)/in/net.v
	! cmp -s $(EQCHECK_IN)/net.v $(EQCHECK_SELFTEST_DIR)/in/net.v
	$(call eqcheck_job,$(EQCHECK_SELFTEST_DIR),$(EQCHECK_SELFTEST_WALL_S))
	start=$$(date +%s); \
	(cd $(EQCHECK_SELFTEST_DIR) && $(EQCHECK_TOOL) --config job.yaml > run.log 2>&1); status=$$?; \
	echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s on the inverted port buffer"; \
	grep -v 'search is at work' $(EQCHECK_SELFTEST_DIR)/run.log | tail -15; \
	test $$status -eq 1
	grep -F 'Found difference for PO: im_ready[0]' $(EQCHECK_SELFTEST_DIR)/run.log
	ROUTED_DB=$(CHECKED_RESULTS)/6_final.odb BAD_DB=$(EQCHECK_SELFTEST_DIR)/rewired.odb $(EQCHECK_PNR_RUN) \
		tests/cases/gate_copy_rewired.tcl > $(EQCHECK_SELFTEST_DIR)/rewired.log 2>&1 \
		|| { tail -5 $(EQCHECK_SELFTEST_DIR)/rewired.log; exit 1; }
	grep '^enable of' $(EQCHECK_SELFTEST_DIR)/rewired.log
	! MERGE_GATE_COPIES=1 DATABASE=$(EQCHECK_SELFTEST_DIR)/rewired.odb NETLIST=$(EQCHECK_SELFTEST_DIR)/rewired.v \
		COMPARED_NETLIST=$(EQCHECK_SELFTEST_DIR)/rewired_net.v $(EQCHECK_PNR_RUN) tools/eqcheck_netlist.tcl \
		> $(EQCHECK_SELFTEST_DIR)/merge.log 2>&1
	grep -E 'gate copy .*: pin ENA reaches' $(EQCHECK_SELFTEST_DIR)/merge.log
