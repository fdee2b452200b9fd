# Read once, also when the Makefile includes this file and make is given it again with -f
ifndef handoff_makefile
handoff_makefile := $(lastword $(MAKEFILE_LIST))

VARIANT ?= base
revision_build_base = build
revision_build_fastclear = build/fastclear
revision_build_eco = build/eco
revision_build_1125 = build/1125
revision_build_base_regs = build/base_regs
revision_build_fastclear_regs = build/fastclear_regs
revision_build_eco_regs = build/eco_regs

# HAND-OFF VIEWS
# Written from a routed build as it stands. No rule here names a stage's output, so a hand-off
# never starts a stage, and a missing input stops it.
handoff_dir = $(BUILD)/handoff
handoff_inputs = $(foreach level,$(LEVELS),$(addprefix $(BUILD)/$(level)/final.,odb def gds)) \
	$(addprefix $(BUILD)/ctc_slice/abstract/ctc_slice,.lef _SS.lib _TT.lib _FF.lib)
handoff_modes = func shift
handoff_corners = SS TT FF
handoff_sdc = $(foreach level,$(LEVELS),$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),\
	$(handoff_dir)/$(level)_$(mode)_$(corner).sdc)))

# $(call handoff_run,LEVEL,VIEW,LOG NAME,ENVIRONMENT)
handoff_run = LEVEL=$(1) HANDOFF_VIEW=$(2) HANDOFF_DIR=$(handoff_dir) $(4) \
	$(call pnr,flow/handoff.tcl,$(handoff_dir)/work/$(3).log)

handoff:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f $(handoff_makefile) handoff-views VARIANT=base BUILD=$(revision_build_base)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f $(handoff_makefile) handoff-views VARIANT=fastclear BUILD=$(revision_build_fastclear)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f $(handoff_makefile) handoff-views VARIANT=eco BUILD=$(revision_build_eco)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f $(handoff_makefile) handoff-views GRADE=1125 BUILD=$(revision_build_1125)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f $(handoff_makefile) handoff-mend

# The three tops with the register block mend, on their released slices
handoff-mend:
	for top in base fastclear eco; do \
		$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f $(handoff_makefile) handoff-views VARIANT=$${top}_regs BUILD=build/$${top}_regs || exit 1; \
	done

handoff-views: override THREADS = 4
handoff-views:
	@test "$(BUILD)" = "$(revision_build_$(or $(GRADE),$(VARIANT)))" \
		|| { echo "handoff: BUILD=$(BUILD) is not the build folder of $(or $(GRADE),$(VARIANT))"; exit 1; }
	@missing=0; for file in $(handoff_inputs); do \
		test -s $$file || { echo "handoff: no $$file"; missing=1; }; \
	done; test $$missing -eq 0
	rm -rf $(handoff_dir)
	mkdir -p $(handoff_dir)/work
	sha256sum $(handoff_inputs) > $(handoff_dir)/inputs.sha256

# GDS, and the slice's LEF and timing views as the top was built on them
	cp $(BUILD)/ctc_slice/final.gds $(handoff_dir)/ctc_slice.gds
	cp $(BUILD)/ctc_top/final.gds $(handoff_dir)/ctc_top.gds
	cp $(BUILD)/ctc_slice/abstract/ctc_slice.lef $(handoff_dir)/ctc_slice.lef
	for corner in $(handoff_corners); do \
		cp $(BUILD)/ctc_slice/abstract/ctc_slice_$$corner.lib $(handoff_dir)/ || exit 1; \
	done

# Netlists, parasitics and the top's LEF
	for level in $(LEVELS); do \
		$(call handoff_run,$$level,design,$${level}_design) || exit 1; \
	done

# Constraints by mode and corner, since port delays hold the corner's clock arrival
	for level in $(LEVELS); do \
		for mode in $(handoff_modes); do \
			for corner in $(handoff_corners); do \
				$(call handoff_run,$$level,sdc,$${level}_$${mode}_$${corner}_sdc,SIGNOFF_MODE=$$mode CORNER=$$corner) || exit 1; \
			done; \
		done; \
	done

# The top's timing views, one corner a session, with the slices as their own views
	for corner in $(handoff_corners); do \
		$(call handoff_run,ctc_top,liberty,ctc_top_$${corner}_liberty,CORNER=$$corner) || exit 1; \
	done

# Checks on what was written
	for level in $(LEVELS); do \
		grep -q 'USE POWER' $(handoff_dir)/$$level.lef && grep -q 'USE GROUND' $(handoff_dir)/$$level.lef \
			|| { echo "handoff: no power pins in $$level.lef"; exit 1; }; \
	done
	grep -n -E '^\s*source|reference_pin' $(handoff_sdc); test $$? -eq 1
	@cd $(handoff_dir) && stat -c '%12s  %n' *.*

.PHONY: handoff handoff-mend handoff-views

# SLICE PIN TABLE
# Rewrites the table in the integration notes from the slice's LEF
pin-table:
	python3 scripts/pin_table.py $(BUILD)/ctc_slice/abstract/ctc_slice.lef doc/integration.rst

.PHONY: pin-table

# ABSTRACT CHECK
# The fast-clear slice must have the base slice's outline, pins and power pins, and the
# fast-clear top must place its slices where the base top does
ABSTRACT_BASE ?= $(revision_build_base)
ABSTRACT_OTHER ?= $(revision_build_fastclear)
ABSTRACT_CHECK_DIR ?= $(BUILD)/abstract_check
abstract_lef = $(1)/ctc_slice/abstract/ctc_slice.lef
abstract_def = $(1)/ctc_top/final.def

abstract-check:
	python3 scripts/compare_abstracts.py \
		--lef $(call abstract_lef,$(ABSTRACT_BASE)) $(call abstract_lef,$(ABSTRACT_OTHER)) \
		--def $(call abstract_def,$(ABSTRACT_BASE)) $(call abstract_def,$(ABSTRACT_OTHER))

# BAD INPUTS
# The base against copies with one slice pin moved, then with one slice placed elsewhere. Each
# must fail on that difference, not on a missing file.
abstract-check-bad-input:
	mkdir -p $(ABSTRACT_CHECK_DIR)
	awk -f tests/cases/abstract_pin_moved.awk $(call abstract_lef,$(ABSTRACT_BASE)) > $(ABSTRACT_CHECK_DIR)/pin_moved.lef
	! python3 scripts/compare_abstracts.py \
		--lef $(call abstract_lef,$(ABSTRACT_BASE)) $(ABSTRACT_CHECK_DIR)/pin_moved.lef \
		--def $(call abstract_def,$(ABSTRACT_BASE)) $(call abstract_def,$(ABSTRACT_BASE)) \
		> $(ABSTRACT_CHECK_DIR)/pin_moved.log 2>&1
	grep -E '^pin mc_fill_data\[5\] ' $(ABSTRACT_CHECK_DIR)/pin_moved.log
	awk -f tests/cases/slice_moved.awk $(call abstract_def,$(ABSTRACT_BASE)) > $(ABSTRACT_CHECK_DIR)/slice_moved.def
	! python3 scripts/compare_abstracts.py \
		--lef $(call abstract_lef,$(ABSTRACT_BASE)) $(call abstract_lef,$(ABSTRACT_BASE)) \
		--def $(call abstract_def,$(ABSTRACT_BASE)) $(ABSTRACT_CHECK_DIR)/slice_moved.def \
		> $(ABSTRACT_CHECK_DIR)/slice_moved.log 2>&1
	grep -E '^instance u_slice2 ' $(ABSTRACT_CHECK_DIR)/slice_moved.log
	awk -f tests/cases/top_pin_moved.awk $(call abstract_def,$(ABSTRACT_BASE)) > $(ABSTRACT_CHECK_DIR)/top_pin_moved.def
	! python3 scripts/compare_abstracts.py \
		--lef $(call abstract_lef,$(ABSTRACT_BASE)) $(call abstract_lef,$(ABSTRACT_BASE)) \
		--def $(call abstract_def,$(ABSTRACT_BASE)) $(ABSTRACT_CHECK_DIR)/top_pin_moved.def \
		> $(ABSTRACT_CHECK_DIR)/top_pin_moved.log 2>&1
	grep -E '^top pin psel ' $(ABSTRACT_CHECK_DIR)/top_pin_moved.log

.PHONY: abstract-check abstract-check-bad-input

endif
