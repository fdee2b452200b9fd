.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include tests/tests.mk
-include model/model.mk
-include tb/tb.mk

# PLACED DATABASE CHECK
# Legal placement and macros, and every supply pin on a grid in one piece
%-placed-check: $(BUILD)/%/place.odb
	LEVEL=$* $(call pnr,scripts/check_placed.tcl,$(BUILD)/$*/check_placed.log)
	@grep -E '^(PASS|FAIL)|passed' $(BUILD)/$*/check_placed.log

# LANDING CHECKS
ci:
	scripts/ci.sh
.PHONY: ci

# FULL SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command at each level and the own checks
signoff:
	scripts/signoff_all.sh
.PHONY: signoff
