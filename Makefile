.DEFAULT_GOAL := place

# REVISION
# VARIANT selects the revision: base, or fastclear with the fast-clear engine. Each has its own
# build folder, and its file lists name its own revision package.
VARIANT ?= base
ifeq ($(VARIANT),base)
BUILD ?= build
else
BUILD ?= build/$(VARIANT)
endif
variant_list = $(if $(filter base,$(VARIANT)),$(1),$(shell mkdir -p $(BUILD)/files \
	&& sed 's|rtl/variant/ctc_variant_base.sv|rtl/variant/ctc_variant_$(VARIANT).sv|' $(1) > $(BUILD)/files/$(notdir $(1)) \
	&& echo $(BUILD)/files/$(notdir $(1))))
FILES_ctc_slice := $(call variant_list,rtl/ctc_slice.f)
FILES_ctc_top := $(call variant_list,rtl/ctc_top.f)

include tools/tools.mk

# FROZEN OUTLINE AND PINS
# Every revision's slice takes die, rows, SRAM places and pins from the frozen slice floorplan,
# made from the base at the freeze by scripts/freeze_floorplan.py. A revision other than the base
# takes the top's west pins, which the pin placer would move, from the base's top floorplan DEF,
# which is built if missing and never rebuilt from here.
frozen_floorplan_ctc_slice = flow/ctc_slice_floorplan.def
BASE_BUILD ?= build
ifneq ($(filter-out base,$(VARIANT)),)
ifeq ($(abspath $(or $(BUILD),build)),$(abspath $(BASE_BUILD)))
$(error VARIANT=$(VARIANT) needs a build folder apart from the base's $(BASE_BUILD))
endif
frozen_floorplan_ctc_top = $(BASE_BUILD)/ctc_top/floorplan.def
$(frozen_floorplan_ctc_top):
	$(MAKE) VARIANT=base BUILD=$(BASE_BUILD) ctc_top-floorplan
endif

include flow/flow.mk
include flow/handoff.mk
include flow/eco.mk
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

# FLAT TIMING
# Both levels' routed netlists with each slice's parasitics by instance, one mode and corner a session
FLAT_RUNS = func_SS func_FF shift_SS shift_FF
flat-timing:
	@mkdir -p $(BUILD)/flat
	@failed=0; for run in $(FLAT_RUNS); do \
	  ( FLAT_MODE=$${run%_*} FLAT_CORNER=$${run#*_} FLAT_OUT=$(BUILD)/flat/$$run.txt \
	    $(call pnr,scripts/flat_timing.tcl,$(BUILD)/flat/$$run.log) ) > /dev/null || failed=$$((failed + 1)); \
	  head -1 $(BUILD)/flat/$$run.txt 2>/dev/null || echo "flat timing $$run: no report"; \
	done; test $$failed -eq 0
flat-timing-bad-input:
	@mkdir -p $(BUILD)/flat
	! ( FLAT_MODE=shift FLAT_CORNER=SS FLAT_OUT=$(BUILD)/flat/bad.txt FLAT_EDIT=tests/cases/flat_timing_fast_clock.tcl \
	  $(call pnr,scripts/flat_timing.tcl,$(BUILD)/flat/bad.log) ) > /dev/null
	@head -1 $(BUILD)/flat/bad.txt

# CLOCK ARRIVAL
# Each register's clock arrival and the worst paths between the levels, from the flat design
flat-clock:
	@mkdir -p $(BUILD)/flat
	for corner in SS FF; do \
	  FLAT_MODE=func FLAT_CORNER=$$corner FLAT_OUT=$(BUILD)/flat/clock_$$corner.txt \
	    $(call pnr,scripts/flat_clock.tcl,$(BUILD)/flat/clock_$$corner.log) || exit 1; \
	  head -3 $(BUILD)/flat/clock_$$corner.txt; \
	done
.PHONY: flat-timing flat-timing-bad-input flat-clock
