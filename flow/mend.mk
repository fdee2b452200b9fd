# REGISTER BLOCK MEND ON EVERY RELEASED TOP
# The patch in eco/ mends the core register block and adds its bench runs. Like the APB reset ECO,
# it is applied to a copy, the copy is synthesized, and the cones whose function changed go into
# the routed database of each released top, which make rebuilds from the released files first:
#   base       the base revision's top, in build/base_regs
#   fastclear  the fast-clear revision's top, in build/fastclear_regs
#   eco        the fast-clear top with the APB reset ECO, in build/eco_regs
MEND_NAME = core_regs
MEND_PATCH = eco/$(MEND_NAME).patch
MEND_PREFIX = eco_regs
MEND_TOPS = base fastclear eco
MEND_RUNS = reset_acked flush_idle

mend_build = build/$(1)_regs
mend_start.base = build
mend_start.fastclear = $(ECO_START)
mend_start.eco = $(ECO_BUILD)
mend_slice.base = build
mend_slice.fastclear = $(ECO_START)
mend_slice.eco = $(ECO_START)
# The ECO's folder reaches its slice through a link, which the ECO's sources make
mend_start_link.eco = $(ECO_BUILD)/ctc_slice
mend_variant.base = base
mend_variant.fastclear = fastclear
mend_variant.eco = fastclear
mend_patches.base = $(MEND_PATCH)
mend_patches.fastclear = $(MEND_PATCH)
mend_patches.eco = $(ECO_PATCH) $(MEND_PATCH)
patched_files = $(shell sed -n 's|^+++ b/||p' $(1) 2>/dev/null | sort -u)

# The base's released top, where the base is not the build of this make call, in which its level
# rules stand. The fast-clear top and the APB reset ECO have their rules in the ECO's include.
ifneq ($(abspath $(BUILD)),$(abspath build))
build/ctc_top/final.odb build/ctc_top/synth.v &: FORCE
	$(MAKE) VARIANT=base BUILD=build ctc_top-gds
endif

define mend_rules
# PATCHED SOURCES
$(call mend_build,$(1))/src/patch.hash: FORCE
	@$$(call input_hash,$(mend_patches.$(1)) $$(call patched_files,$(mend_patches.$(1))),)
$(call mend_build,$(1))/src/applied: $(call mend_build,$(1))/src/patch.hash scripts/patched_copy.sh
	scripts/patched_copy.sh $(mend_patches.$(1)) $(call mend_build,$(1))/src > /dev/null
	touch $$@

# The revision's file list, with the patched copies in place of their originals
$(call mend_build,$(1))/ctc_top.f: $(call mend_build,$(1))/src/applied rtl/ctc_top.f
	sed -e 's|rtl/variant/ctc_variant_base.sv|rtl/variant/ctc_variant_$(mend_variant.$(1)).sv|' \
		$$(foreach file,$$(filter rtl/%,$$(call patched_files,$(mend_patches.$(1)))),-e 's|^$$(file)$$$$|$(call mend_build,$(1))/src/$$(file)|') \
		rtl/ctc_top.f > $$@

# The slice is the released one
$(call mend_build,$(1))/ctc_slice:
	mkdir -p $(call mend_build,$(1))
	ln -sfn $$(abspath $(mend_slice.$(1)))/ctc_slice $$@

ifneq ($$(abspath $$(BUILD)),$$(abspath $(call mend_build,$(1))))

# SYNTHESIS OF THE PATCHED RTL
$(call mend_build,$(1))/ctc_top/synth.hash: $(call mend_build,$(1))/ctc_top.f FORCE
	@$$(call input_hash,$(call mend_build,$(1))/ctc_top.f $$(call rtl_of,$(call mend_build,$(1))/ctc_top.f) tools/synth.tcl flow/ctc_top.tcl constraints/ctc_top.sdc,$$(SYNTH_VERSION) $$(THREADS))
$(call mend_build,$(1))/ctc_top/synth.v: $(call mend_build,$(1))/ctc_top/synth.hash
	$$(call synthesize,ctc_top,$(call mend_build,$(1))/ctc_top.f,$(call mend_build,$(1))/ctc_top)

# FUNCTIONAL PATCH
# The cones whose function changed, from the synthesis that the released top was built or
# patched from and the patched synthesis
$(call mend_build,$(1))/ctc_top/patch.tcl: $(mend_start.$(1))/ctc_top/synth.v $(call mend_build,$(1))/ctc_top/synth.v scripts/eco_patch.py
	python3 scripts/eco_patch.py --old $(mend_start.$(1))/ctc_top/synth.v --new $(call mend_build,$(1))/ctc_top/synth.v \
		--liberty $$(eco_kit_libs) --prefix eco --out $$@ > $(call mend_build,$(1))/ctc_top/patch.log \
		|| { cat $(call mend_build,$(1))/ctc_top/patch.log; rm -f $$@; exit 1; }
	cat $(call mend_build,$(1))/ctc_top/patch.log

# LAYOUT
$(call mend_build,$(1))/ctc_top/final.hash: $(mend_start.$(1))/ctc_top/final.odb $(call mend_build,$(1))/ctc_top/patch.tcl FORCE
	@$$(call input_hash,$(mend_start.$(1))/ctc_top/final.odb $(call mend_build,$(1))/ctc_top/patch.tcl $$(call abstract_lef,$(mend_slice.$(1))) flow/eco_function.tcl flow/open.tcl flow/ctc_top.tcl constraints/ctc_top.sdc,$$(PNR_VERSION) $(MEND_PREFIX))
$(call mend_build,$(1))/ctc_top/final.odb $(call mend_build,$(1))/ctc_top/final.def $(call mend_build,$(1))/ctc_top/final.v &: $(call mend_build,$(1))/ctc_top/final.hash | $(mend_start_link.$(1))
	rm -f $(call mend_build,$(1))/ctc_top/final_timing.txt
	LEVEL=ctc_top ECO_OUT=$(call mend_build,$(1))/ctc_top ECO_PATCH=$(call mend_build,$(1))/ctc_top/patch.tcl ECO_PREFIX=$(MEND_PREFIX) \
		$$(call pnr_in,$(mend_start.$(1)),flow/eco_function.tcl,$(call mend_build,$(1))/ctc_top/final.log)

$(call mend_build,$(1))/ctc_top/final.gds: $(call mend_build,$(1))/ctc_top/final.def flow/stream.py $(mend_slice.$(1))/ctc_slice/final.gds
	klayout -zz -rd def_file=$$< -rd gds_out=$$@ -rd top=ctc_top \
		-rd lefs="$$(kit)/lef/asap7_tech_1x_201209.lef $$(kit_cell_lefs) $$(kit)/lef/fakeram_256x64.lef $$(call abstract_lef,$(mend_slice.$(1)))" \
		-rd cells="$(mend_slice.$(1))/ctc_slice/final.gds $$(kit_cell_gds)" -rd empty='fakeram.*' -r flow/stream.py \
		> $(call mend_build,$(1))/ctc_top/stream.log 2>&1 || { tail -5 $(call mend_build,$(1))/ctc_top/stream.log; rm -f $$@; exit 1; }

endif

mend-src-$(1): $(call mend_build,$(1))/ctc_top.f $(call mend_build,$(1))/ctc_slice
mend-patch-$(1): $(call mend_build,$(1))/ctc_top/patch.tcl
mend-gds-$(1): mend-src-$(1) $(call mend_build,$(1))/ctc_top/final.gds

# OWN CHECKS ON THE MENDED LAYOUT
# The top's floorplan and scan checks read the slice's chain lengths, which its own check writes
mend-slice-check-$(1): mend-gds-$(1)
	$$(MAKE) VARIANT=$(mend_variant.$(1)) BUILD=$(mend_slice.$(1)) ctc_slice-check
mend-floorplan-check-$(1): mend-gds-$(1) mend-slice-check-$(1)
	LEVEL=ctc_top VARIANT=$(mend_variant.$(1)) CHECK_DB=$(call mend_build,$(1))/ctc_top/final.odb \
		$$(call pnr_in,$(call mend_build,$(1)),scripts/check_floorplan.tcl,$(call mend_build,$(1))/ctc_top/check_floorplan.log)
	@tail -3 $(call mend_build,$(1))/ctc_top/check_floorplan.log
mend-scan-check-$(1): mend-gds-$(1) mend-slice-check-$(1)
	$$(MAKE) BUILD=$(call mend_build,$(1)) ctc_top-scan-check SCAN_STAGE=final SCAN_TOP_STITCH=$(call mend_build,$(1))/ctc_top/final.log
mend-flat-timing-$(1): mend-gds-$(1)
	$$(MAKE) BUILD=$(call mend_build,$(1)) flat-timing
mend-reset-check-$(1): mend-src-$(1)
	$$(MAKE) BUILD=$(call mend_build,$(1)) VARIANT=$(mend_variant.$(1)) FILES_ctc_top=$(call mend_build,$(1))/ctc_top.f reset-check
mend-abstract-check-$(1): mend-gds-$(1)
	python3 scripts/compare_abstracts.py \
		--lef $$(call abstract_lef,$(mend_slice.$(1))) $$(call abstract_lef,$(mend_slice.$(1))) \
		--def $$(call abstract_def,$(mend_start.$(1))) $(call mend_build,$(1))/ctc_top/final.def

# PICTURE
# The routed top with the mend's cells circled, since the change is too small to see otherwise
mend-picture-$(1): mend-gds-$(1)
	LEVEL=ctc_top BUILD=$(call mend_build,$(1)) PICTURE_DEF=$(call mend_build,$(1))/ctc_top/final.def \
		PICTURE=$(call mend_build,$(1))/ctc_top/routed_full.png PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/picture.tcl > $(call mend_build,$(1))/ctc_top/routed_picture.log 2>&1
	python3 scripts/mark_cells.py --def $(call mend_build,$(1))/ctc_top/final.def --prefix $(MEND_PREFIX) \
		--image $(call mend_build,$(1))/ctc_top/routed_full.png --out $(call mend_build,$(1))/ctc_top/routed_marked.png
	convert $(call mend_build,$(1))/ctc_top/routed_marked.png -resize 800x800 -colors 64 PNG8:runs/ctc_top_routed_$(1)_regs.png

# THE MEND'S BENCH RUNS
# Its runs must fail on the RTL that the top was built from, with the bench's own verdict, and pass
# with the patch
mend-bench-$(1): mend-src-$(1)
	$$(MAKE) VARIANT=$(mend_variant.$(1)) BUILD=$(call mend_build,$(1)) FILES_ctc_top=$(call mend_build,$(1))/ctc_top.f bench \
		BENCH_RUNS="$(MEND_RUNS)" BENCH_SOURCES="tb/ctc_ref_model.sv $(call mend_build,$(1))/src/tb/ctc_tb.sv"
mend-bench-released-$(1): mend-src-$(1) $(if $(filter eco,$(1)),eco-src)
	mkdir -p $(call mend_build,$(1))/released
	! $$(MAKE) VARIANT=$(mend_variant.$(1)) BUILD=$(call mend_build,$(1))/released \
		$(if $(filter eco,$(1)),FILES_ctc_top=$(ECO_BUILD)/ctc_top_eco.f) bench \
		BENCH_RUNS="$(MEND_RUNS)" BENCH_SOURCES="tb/ctc_ref_model.sv $(call mend_build,$(1))/src/tb/ctc_tb.sv" \
		> $(call mend_build,$(1))/released/bench.log 2>&1
	test $$$$(grep -c '^FAIL [a-z_]*: BENCH FAIL' $(call mend_build,$(1))/released/bench.log) -eq $(words $(MEND_RUNS))

.PHONY: mend-src-$(1) mend-patch-$(1) mend-gds-$(1) mend-slice-check-$(1) mend-floorplan-check-$(1) mend-scan-check-$(1) \
	mend-flat-timing-$(1) mend-reset-check-$(1) mend-abstract-check-$(1) mend-picture-$(1) mend-bench-$(1) \
	mend-bench-released-$(1)
endef
$(foreach top,$(MEND_TOPS),$(eval $(call mend_rules,$(top))))
