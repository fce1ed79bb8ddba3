CI_JOBS ?= 8
CI_STEPS := ci-design ci-coverage ci-fourstate ci-fourstate-selftest ci-mutants ci-place ci-early ci-floorplan \
	ci-floorplan-selftest ci-final ci-layout ci-equivalence ci-equivalence-selftest ci-scan-sim ci-scan-sim-selftest \
	ci-checks ci-checks-selftest
CI_AFTER_PLACE := ci-early ci-floorplan ci-floorplan-selftest ci-final ci-layout ci-equivalence ci-equivalence-selftest \
	ci-scan-sim ci-scan-sim-selftest ci-checks ci-checks-selftest
CI_AFTER_FINAL := ci-layout ci-equivalence ci-equivalence-selftest ci-checks

.PHONY: ci $(CI_STEPS)

# every step runs and the last line counts them, but steps on the placed design wait for a placement
ci:
	@passed=0; failed=0; placed=1; final=1; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if [ $$placed -eq 0 ] && echo " $(CI_AFTER_PLACE) " | grep -q " $$step "; then \
			failed=$$((failed + 1)); echo "== $$step FAILED, since there is no placement"; continue; \
		fi; \
		if [ $$final -eq 0 ] && echo " $(CI_AFTER_FINAL) " | grep -q " $$step "; then \
			failed=$$((failed + 1)); echo "== $$step FAILED, since there is no routed layout"; continue; \
		fi; \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
			echo "== $$step passed in $$(( $$(date +%s) - start )) s"; \
		else failed=$$((failed + 1)); echo "== $$step FAILED after $$(( $$(date +%s) - start )) s"; \
			[ $$step = ci-place ] && placed=0; [ $$step = ci-final ] && final=0; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-design:
	$(MAKE) --no-print-directory signoff-design SIGNOFF_JOBS=$(CI_JOBS)

ci-mutants:
	$(MAKE) --no-print-directory signoff-mutants SIGNOFF_JOBS=$(CI_JOBS)

ci-coverage:
	$(MAKE) --no-print-directory signoff-coverage SIGNOFF_JOBS=$(CI_JOBS)

ci-place:
	$(MAKE) --no-print-directory place

# detailed route, ECO, final report and GDS
ci-final:
	$(MAKE) --no-print-directory final

# sign-off's macro, grid, routing, slack and electrical checks on the routed layout; what fails must be pending
ci-layout:
	$(MAKE) --no-print-directory signoff-layout SIGNOFF_JOBS=$(CI_JOBS)

ci-equivalence:
	$(MAKE) --no-print-directory equivalence

ci-equivalence-selftest:
	$(MAKE) --no-print-directory equivalence-selftest

ci-fourstate:
	$(MAKE) --no-print-directory fourstate

ci-fourstate-selftest:
	$(MAKE) --no-print-directory fourstate-selftest

ci-scan-sim:
	$(MAKE) --no-print-directory scan-sim

ci-scan-sim-selftest:
	$(MAKE) --no-print-directory scan-sim-selftest

ci-early:
	$(MAKE) --no-print-directory signoff-early SIGNOFF_JOBS=$(CI_JOBS)

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan

ci-floorplan-selftest:
	$(MAKE) --no-print-directory check-floorplan-selftest

ci-checks:
	$(MAKE) --no-print-directory checks

ci-checks-selftest:
	$(MAKE) --no-print-directory checks-selftest
