.DEFAULT_GOAL := place

# SPEED GRADE
# GRADE=1125 builds speed grade 1125: the fast-clear revision with the APB reset patch applied to a
# copy of the files it names, from synthesis at a functional period of 888 ps, in build/1125.
# Every stage script and the constraints read the period from CLK_PERIOD.
GRADE ?=
ifneq ($(GRADE),)
ifneq ($(GRADE),1125)
$(error GRADE=$(GRADE): the only speed grade is 1125)
endif
VARIANT := fastclear
BUILD ?= build/$(GRADE)
CLK_PERIOD := 888
export CLK_PERIOD GRADE VARIANT
GRADE_PATCH = eco/apb_reset.patch
grade_src := $(shell scripts/patched_copy.sh $(GRADE_PATCH) $(BUILD)/src)
ifeq ($(grade_src),)
$(error GRADE=$(GRADE): $(GRADE_PATCH) does not apply)
endif
grade_patched := $(shell sed -n 's|^+++ b/||p' $(GRADE_PATCH))
else
# The released revisions are built at 1000 ps whatever the caller's environment holds
unexport CLK_PERIOD
endif
grade_list = $(foreach file,$(filter rtl/%,$(grade_patched)),-e 's|^$(file)$$|$(grade_src)/$(file)|')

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
	&& sed -e 's|rtl/variant/ctc_variant_base.sv|rtl/variant/ctc_variant_$(VARIANT).sv|' $(grade_list) $(1) > $(BUILD)/files/$(notdir $(1)).$$$$ \
	&& mv -f $(BUILD)/files/$(notdir $(1)).$$$$ $(BUILD)/files/$(notdir $(1)) && echo $(BUILD)/files/$(notdir $(1))))
FILES_ctc_slice := $(call variant_list,rtl/ctc_slice.f)
FILES_ctc_top := $(call variant_list,rtl/ctc_top.f)

include tools/tools.mk

# A speed grade's period is part of every stage's input hash
ifneq ($(GRADE),)
SYNTH_VERSION += period=$(CLK_PERIOD)
PNR_VERSION += period=$(CLK_PERIOD)
endif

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
include flow/mend.mk
include flow/grade.mk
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
# Every level from a clean checkout to GDS, the sign-off command at each level and the own checks:
# the base revision, the fast-clear revision, the APB reset ECO, those three, the register block
# mend on the three released tops, speed grade 1125, or all of them
signoff:
	scripts/signoff_all.sh all
signoff-base:
	scripts/signoff_all.sh base
signoff-fastclear:
	scripts/signoff_all.sh fastclear
signoff-eco:
	scripts/signoff_all.sh eco
signoff-released:
	scripts/signoff_all.sh released
signoff-mend:
	scripts/signoff_all.sh mend
signoff-1125:
	scripts/signoff_all.sh 1125
.PHONY: signoff signoff-base signoff-fastclear signoff-eco signoff-released signoff-mend signoff-1125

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

# PERIOD STUDY
# A built revision's routed layouts timed at another functional period as they are, each level and
# both levels flat, at SS in the functional mode, with the failing endpoints sorted by path class.
# The slice keeps the port budgets that it was built for (STUDY_BUDGETS, in ps of period).
# The speed grade's first study: make period-study STUDY_BUILD=build/fastclear STUDY_PERIOD=888
STUDY_BUILD ?= build/fastclear
STUDY_PERIOD ?= 888
STUDY_BUDGETS ?= 1000
STUDY_DIR = $(STUDY_BUILD)/study_$(STUDY_PERIOD)
period-study:
	@mkdir -p $(STUDY_DIR)
	for view in ctc_slice ctc_top flat; do \
	  LEVEL=$$view CORNER=SS CLK_PERIOD=$(STUDY_PERIOD) BUDGET_PERIOD=$(STUDY_BUDGETS) STUDY_OUT=$(STUDY_DIR)/$$view.tsv \
	    $(call pnr_in,$(STUDY_BUILD),scripts/period_study.tcl,$(STUDY_DIR)/$$view.log) || exit 1; \
	done
	python3 scripts/period_classes.py --detail $(STUDY_DIR) $(foreach view,ctc_slice ctc_top flat,$(view)=$(STUDY_DIR)/$(view).tsv) \
		> $(STUDY_DIR)/classes.txt
	for view in ctc_slice ctc_top flat; do \
	  LEVEL=$$view CORNER=SS CLK_PERIOD=$(STUDY_PERIOD) BUDGET_PERIOD=$(STUDY_BUDGETS) STUDY_OUT=$(STUDY_DIR)/$$view.tsv STUDY_DETAIL=$(STUDY_DIR)/$$view.detail \
	    $(call pnr_in,$(STUDY_BUILD),scripts/period_study.tcl,$(STUDY_DIR)/$$view.log) || exit 1; \
	done
	cat $(STUDY_DIR)/classes.txt
.PHONY: period-study
