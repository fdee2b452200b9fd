# SPEED GRADE TARGETS
# GRADE=1125 points the level rules at build/1125 and the patched copy; these are the grade's own
# targets beside them. The released fast-clear layouts, which the grade's [frozen] tables and
# abstract check compare with, are built from the released files in their own folder when they
# are missing, never at the grade's period.
GRADE_RELEASED ?= build/fastclear
grade_released_make = env -u CLK_PERIOD -u GRADE $(MAKE) GRADE= VARIANT=fastclear BUILD=$(GRADE_RELEASED)

grade-released:
	$(grade_released_make) ctc_top-gds
.PHONY: grade-released

ifneq ($(GRADE),)
ifneq ($(abspath $(BUILD)),$(abspath $(GRADE_RELEASED)))
$(GRADE_RELEASED)/ctc_top/final.def $(GRADE_RELEASED)/ctc_slice/abstract/ctc_slice.lef:
	$(grade_released_make) ctc_top-gds
endif

# The patched copy is written whenever make reads the Makefile with GRADE set
grade-src:
	@echo "speed grade $(GRADE): patched copy in $(grade_src), functional period $(CLK_PERIOD) ps"

# The start of the top's [frozen] table: the released top with the slices as its only components
$(BUILD)/frozen/ctc_top_slices.def: $(GRADE_RELEASED)/ctc_top/final.def scripts/frozen_start.py
	mkdir -p $(@D)
	python3 scripts/frozen_start.py --def $< --keep 'u_slice?' --out $@
grade-frozen: $(BUILD)/frozen/ctc_top_slices.def

# The grade's slice against the released slice's outline, pins and power pins, and its top's
# slice places and pins against the released top's
grade-abstract-check: $(GRADE_RELEASED)/ctc_top/final.def $(GRADE_RELEASED)/ctc_slice/abstract/ctc_slice.lef
	python3 scripts/compare_abstracts.py \
		--lef $(call abstract_lef,$(GRADE_RELEASED)) $(call abstract_lef,$(BUILD)) \
		--def $(call abstract_def,$(GRADE_RELEASED)) $(call abstract_def,$(BUILD))

.PHONY: grade-src grade-frozen grade-abstract-check
endif
