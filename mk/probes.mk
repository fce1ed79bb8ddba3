# The bench reaches three meeting cases only through its fixed phase of clk and pclk: a configuration transfer with
# two or more written flags, a setting write at the edge at which a transfer starts, and the core's own error answer
# after a short core reset. Probes on a copy of the tree count each in every run, at the clock of release 1.3 and at
# that of release 2.0.
PROBES_DIR := $(BUILD)/probes
PROBES_PATCH := tests/cases/meeting_probes.patch
PROBES_PERIODS := 0.952 0.909

.PHONY: bench-probes
bench-probes:
	rm -rf $(PROBES_DIR) && mkdir -p $(PROBES_DIR)/runs
	mkdir -p $(PROBES_DIR)/tree && cp -r rtl tb $(PROBES_DIR)/tree/
	patch -d $(PROBES_DIR)/tree -p1 --no-backup-if-mismatch < $(PROBES_PATCH)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		names = design["files"] + design["bench"]["files"]; \
		print("\n".join(sys.argv[3] + "/" + name for name in names)); \
		print("\n".join(design["bench"]["plusargs"]), file=open(sys.argv[4], "w"))' \
		design.json . $(PROBES_DIR)/tree $(PROBES_DIR)/plusargs.txt > $(PROBES_DIR)/files.f
	verilator --binary --timing --top-module msd_tb -Wno-fatal -j 4 -Mdir $(PROBES_DIR)/obj -f $(PROBES_DIR)/files.f \
		$(addprefix -v ,$(ICG_MODEL)) > $(PROBES_DIR)/build.log 2>&1 || { tail -20 $(PROBES_DIR)/build.log; exit 1; }
	@cd $(PROBES_DIR) || exit 1; \
	status=0; \
	printf '%-16s %-7s %6s %12s %11s  %s\n' run period flags start_write core_error bench; \
	for period in $(PROBES_PERIODS); do \
		while read -r plusargs; do \
			name=$$(echo "$$plusargs" | sed 's/+test=//; s/ +seed=/ seed /'); \
			log=runs/$$(echo "$$name $$period" | tr ' ' _).log; \
			obj/Vmsd_tb $$plusargs +period_ns=$$period > $$log 2>&1 || { echo "$$name at $$period: exit $$?"; status=1; }; \
			awk -v run="$$name" -v period=$$period ' \
				/^meeting flags [0-9]+ start_write [0-9]+ core_error [0-9]+$$/ { flags = $$3; start = $$5; error = $$7; found++ } \
				/^BENCH (PASS|FAIL)$$/ { verdict = $$2 } \
				END { if (found != 1 || verdict == "") { print run " at " period ": no counts or no verdict"; exit 1 } \
					printf "%-16s %-7s %6d %12d %11d  %s\n", run, period, flags, start, error, verdict }' $$log || status=1; \
		done < plusargs.txt; \
	done; \
	exit $$status
