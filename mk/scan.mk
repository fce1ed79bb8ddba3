include tools/simulator.mk

SCAN_DIR ?= $(CHECKED_DIR)/scan
SCAN_RESULTS ?= $(CHECKED_RESULTS)
SCAN_SEED ?= 1
FOURSTATE_DIR ?= $(CHECKED_DIR)/fourstate
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v))
ICG_MODEL = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_*.v)
MACRO_MODELS := tb/model/fakeregfile_128x64.v tb/model/fakeregfile_64x64.v

# netlist of the newest stage whose database is present
SCAN_STAGES := 6_final 5_route 5_1_grt 4_cts 3_place
SCAN_STAGE ?= $(basename $(notdir $(firstword $(wildcard $(SCAN_STAGES:%=$(SCAN_RESULTS)/%.odb)) 3_place.odb)))
SCAN_NETLIST ?= $(SCAN_DIR)/$(SCAN_STAGE).v

.PHONY: scan-sim scan-sim-selftest fourstate fourstate-selftest

$(SCAN_DIR)/%.v: $(SCAN_RESULTS)/%.odb tests/scan/write_netlist.tcl
	mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(SCAN_PNR_RUN) tests/scan/write_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# shift simulation of netlist $(1) against chain list $(2), in folder $(3)
define scan_shift
	python3 tests/scan/cell_wrappers.py $(1) $(CELL_MODELS) --out $(3)/cells.v \
		|| { echo "$@ FAIL: no cell models for $(1)"; exit 1; }
	{ echo $(abspath tests/scan/scan_shift_tb.sv $(1) $(3)/cells.v $(MACRO_MODELS)) | tr ' ' '\n'; \
		for model in $(CELL_MODELS); do echo "$(SIM_LIBRARY) $$model"; done; } > $(3)/scan.f
	start=$$(date +%s); \
	$(call SIM_RUN,$(3)/scan.f,scan_shift_tb,$(SCAN_SEED)) $(SIM_NETLIST) +chains=$(abspath $(2)) \
		> $(3)/sim.log 2>&1; \
	echo "exit $$? after $$(( $$(date +%s) - start )) s" >> $(3)/sim.log
endef

# every chain of the netlist, traced from its ports, then shifted with walking and random patterns
scan-sim: $(SCAN_NETLIST)
	mkdir -p $(SCAN_DIR)
	python3 tests/scan/trace_chains.py $(SCAN_NETLIST) $(SCAN_DIR)/chains.txt > $(SCAN_DIR)/trace.log 2>&1 \
		|| { cat $(SCAN_DIR)/trace.log; echo "scan-sim FAIL: the chains of $(SCAN_NETLIST) do not trace"; exit 1; }
	cat $(SCAN_DIR)/trace.log
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR)/chains.txt,$(SCAN_DIR))
	grep -E '^chain +[0-9]+ +length|^exit ' $(SCAN_DIR)/sim.log || true
	@grep -q '^scan-sim PASS' $(SCAN_DIR)/sim.log && grep -q '^exit 0 ' $(SCAN_DIR)/sim.log \
		|| { grep -h 'FAIL\|error' $(SCAN_DIR)/sim.log | head -5; \
			echo "scan-sim FAIL: $(SCAN_NETLIST), see $(SCAN_DIR)/sim.log"; exit 1; }
	@echo "$$(grep '^scan-sim PASS' $(SCAN_DIR)/sim.log) in $(SCAN_NETLIST)"

# The scan inputs of the first and the last scan flop of the netlist are swapped. The trace must break, and the
# shift must fail against the chains of the intact netlist.
scan-sim-selftest: $(SCAN_NETLIST)
	rm -rf $(SCAN_DIR)/selftest && mkdir -p $(SCAN_DIR)/selftest
	python3 tests/scan/trace_chains.py $(SCAN_NETLIST) $(SCAN_DIR)/selftest/chains.txt \
		> $(SCAN_DIR)/selftest/intact.log 2>&1 \
		|| { cat $(SCAN_DIR)/selftest/intact.log; echo "scan-sim-selftest FAIL: the intact netlist does not trace"; \
			exit 1; }
	set -- $$(grep -o '\.SI([A-Za-z0-9_]*)' $(SCAN_NETLIST) | sed -n '1p;$$p' | sed 's/^\.SI(\(.*\))$$/\1/'); \
	echo "swapped scan inputs: $$1 and $$2"; \
	sed -e "s/\.SI($$1)/.SI(@swap@)/" -e "s/\.SI($$2)/.SI($$1)/" -e "s/\.SI(@swap@)/.SI($$2)/" \
		$(SCAN_NETLIST) > $(SCAN_DIR)/selftest/swapped.v
	test $$(diff $(SCAN_NETLIST) $(SCAN_DIR)/selftest/swapped.v | grep -c '^[<>]') -eq 4 \
		|| { echo "scan-sim-selftest FAIL: the swap did not change exactly two lines"; exit 1; }
	python3 tests/scan/trace_chains.py $(SCAN_DIR)/selftest/swapped.v $(SCAN_DIR)/selftest/swapped_chains.txt \
		> $(SCAN_DIR)/selftest/trace.log 2>&1; \
	status=$$?; tail -3 $(SCAN_DIR)/selftest/trace.log; \
	test $$status -ne 0 && grep -q 'has no driver\|lie on no chain\|lies on chains' $(SCAN_DIR)/selftest/trace.log \
		|| { echo "scan-sim-selftest FAIL: the swapped netlist traced"; exit 1; }
	$(call scan_shift,$(SCAN_DIR)/selftest/swapped.v,$(SCAN_DIR)/selftest/chains.txt,$(SCAN_DIR)/selftest)
	grep -E '^chain +[0-9]+:|^chain +[0-9]+ +length .* [1-9][0-9]*$$|^exit ' $(SCAN_DIR)/selftest/sim.log || true
	@grep -q "scan-sim FAIL: [0-9]* of" $(SCAN_DIR)/selftest/sim.log \
		&& ! grep -q '^exit 0 ' $(SCAN_DIR)/selftest/sim.log \
		|| { echo "scan-sim-selftest FAIL: the shift did not fail on the swapped netlist"; exit 1; }
	@echo "scan-sim-selftest PASS: the swapped scan inputs broke the trace and failed the shift"

FOURSTATE_SOURCES := $(abspath $(CHECKED_TREE)/rtl/msd_pkg.sv $(filter-out %/msd_pkg.sv,$(CHECKED_RTL)) $(MACRO_MODELS))

# four-state run of the RTL from sources $(1), in folder $(2)
define fourstate_run
	test -n "$(ICG_MODEL)" || { echo "$@ FAIL: no cell model of the clock gate in $(CELL_MODEL_DIR)"; exit 1; }
	{ echo $(abspath tests/scan/fourstate_tb.sv) $(1) | tr ' ' '\n'; \
		for model in $(ICG_MODEL); do echo "$(SIM_LIBRARY) $$model"; done; } > $(2)/rtl.f
	start=$$(date +%s); \
	$(call SIM_RUN,$(2)/rtl.f,fourstate_tb,1) $(SIM_PARAMETER) LANES=$(LANES) > $(2)/sim.log 2>&1; \
	echo "exit $$? after $$(( $$(date +%s) - start )) s" >> $(2)/sim.log
endef

# no control output unknown from the reset on, through the bank clear and the first APB accesses
fourstate: $(CHECKED_SOURCES)
	rm -rf $(FOURSTATE_DIR) && mkdir -p $(FOURSTATE_DIR)
	$(call fourstate_run,$(FOURSTATE_SOURCES),$(FOURSTATE_DIR))
	grep -E ' is .* after |read .* expected|^exit ' $(FOURSTATE_DIR)/sim.log | head -20
	@grep -q '^fourstate PASS' $(FOURSTATE_DIR)/sim.log && grep -q '^exit 0 ' $(FOURSTATE_DIR)/sim.log \
		|| { grep -h 'FAIL\|error' $(FOURSTATE_DIR)/sim.log | head -5; \
			echo "fourstate FAIL: see $(FOURSTATE_DIR)/sim.log"; exit 1; }
	@grep '^fourstate PASS' $(FOURSTATE_DIR)/sim.log

FOURSTATE_SELFTEST_SOURCES = $(subst $(abspath $(CHECKED_TREE)/rtl/msd_csr.sv),$(abspath $(FOURSTATE_DIR)/selftest/msd_csr.sv),\
	$(FOURSTATE_SOURCES))

# The APB error flag without its reset must show up as an unknown apb_pslverr.
fourstate-selftest: $(CHECKED_SOURCES)
	rm -rf $(FOURSTATE_DIR)/selftest && mkdir -p $(FOURSTATE_DIR)/selftest
	sed '0,/pslverr_reg <= 1.b0;/{//d}' $(CHECKED_TREE)/rtl/msd_csr.sv > $(FOURSTATE_DIR)/selftest/msd_csr.sv
	test $$(diff $(CHECKED_TREE)/rtl/msd_csr.sv $(FOURSTATE_DIR)/selftest/msd_csr.sv | grep -c '^<') -eq 1 \
		|| { echo "fourstate-selftest FAIL: no reset line removed"; exit 1; }
	$(call fourstate_run,$(FOURSTATE_SELFTEST_SOURCES),$(FOURSTATE_DIR)/selftest)
	grep -E ' is .* after |^exit ' $(FOURSTATE_DIR)/selftest/sim.log | head -5
	@grep -q 'apb_pslverr is x after' $(FOURSTATE_DIR)/selftest/sim.log \
		&& grep -q 'fourstate FAIL' $(FOURSTATE_DIR)/selftest/sim.log \
		&& ! grep -q '^exit 0 ' $(FOURSTATE_DIR)/selftest/sim.log \
		|| { echo "fourstate-selftest FAIL: the APB error flag without reset was not seen"; exit 1; }
	@echo "fourstate-selftest PASS: the APB error flag without reset showed as unknown"
