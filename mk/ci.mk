# cores for sign-off's checks of the routed layout, and for each check that runs beside the layout flow
CI_JOBS ?= 8
CI_RTL_JOBS ?= 4
CI_DIR := $(BUILD)/ci

.PHONY: ci

# every step runs and the last line counts them; mk/ci.sh runs the RTL's checks beside the layout flow, and the
# routed layout's sign-off checks beside equivalence, scan and the own checks
ci:
	bash mk/ci.sh $(CI_DIR) $(CI_RTL_JOBS) $(CI_JOBS)
