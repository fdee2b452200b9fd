# FUNCTIONAL ECO ON THE RELEASED FAST-CLEAR TOP
# The released RTL, scripts and layouts stay as they are. The patch in eco/ is applied to a copy
# of the files it names, the copy is synthesized, and the cones whose function changed go into
# the fast-clear revision's routed top, which make rebuilds from the released files first.
ECO_NAME ?= apb_reset
ECO_PREFIX ?= eco_apb
ECO_START ?= build/fastclear
ECO_BUILD ?= build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCH = eco/$(ECO_NAME).patch
eco_patched := $(shell sed -n 's|^+++ b/||p' $(ECO_PATCH) 2>/dev/null)
eco_kit_libs = $(foreach group,INVBUF_%VT_SS_nldm_220122 SIMPLE_%VT_SS_nldm_211120 AO_%VT_SS_nldm_211120 OA_%VT_SS_nldm_211120,\
	$(foreach vt,R L SL,$(kit)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group)).lib.gz))

# PATCHED SOURCES
# Only the files that the patch names are copied; every other file is read where it stands
$(ECO_SRC)/patch.hash: FORCE
	@$(call input_hash,$(ECO_PATCH) $(eco_patched),)
$(ECO_SRC)/applied: $(ECO_SRC)/patch.hash
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	for file in $(eco_patched); do mkdir -p $(ECO_SRC)/$$(dirname $$file) && cp $$file $(ECO_SRC)/$$file || exit 1; done
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

# The fast-clear revision's file list, with the patched copies in place of their originals
$(ECO_BUILD)/ctc_top_eco.f: $(ECO_SRC)/applied rtl/ctc_top.f
	mkdir -p $(@D)
	sed 's|rtl/variant/ctc_variant_base.sv|rtl/variant/ctc_variant_fastclear.sv|' rtl/ctc_top.f \
		$(foreach file,$(filter rtl/%,$(eco_patched)),| sed 's|^$(file)$$|$(ECO_SRC)/$(file)|') > $@

# The slice is the released one
$(ECO_BUILD)/ctc_slice:
	mkdir -p $(ECO_BUILD)
	ln -sfn $(abspath $(ECO_START))/ctc_slice $@

# The released top, rebuilt from the released files if it is missing or stale. In that build
# itself the level's own rules stand.
ifneq ($(abspath $(BUILD)),$(abspath $(ECO_START)))
$(ECO_START)/ctc_top/final.odb $(ECO_START)/ctc_top/synth.v &: FORCE
	$(MAKE) VARIANT=fastclear BUILD=$(ECO_START) ctc_top-gds
endif

# The ECO's own stages, defined where the build is not the ECO's folder itself, in which the
# level rules stand and only the checks below run
ifneq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))

# SYNTHESIS OF THE PATCHED RTL
$(ECO_BUILD)/ctc_top/synth.hash: $(ECO_BUILD)/ctc_top_eco.f FORCE
	@$(call input_hash,$(ECO_BUILD)/ctc_top_eco.f $(call rtl_of,$(ECO_BUILD)/ctc_top_eco.f) tools/synth.tcl flow/ctc_top.tcl constraints/ctc_top.sdc,$(SYNTH_VERSION) $(THREADS))
$(ECO_BUILD)/ctc_top/synth.v: $(ECO_BUILD)/ctc_top/synth.hash
	$(call synthesize,ctc_top,$(ECO_BUILD)/ctc_top_eco.f,$(ECO_BUILD)/ctc_top)

# FUNCTIONAL PATCH
# The cones whose function changed, from the released and the patched synthesis
$(ECO_BUILD)/ctc_top/patch.tcl: $(ECO_START)/ctc_top/synth.v $(ECO_BUILD)/ctc_top/synth.v scripts/eco_patch.py
	python3 scripts/eco_patch.py --old $(ECO_START)/ctc_top/synth.v --new $(ECO_BUILD)/ctc_top/synth.v \
		--liberty $(eco_kit_libs) --prefix eco --out $@ > $(ECO_BUILD)/ctc_top/patch.log \
		|| { cat $(ECO_BUILD)/ctc_top/patch.log; rm -f $@; exit 1; }
	cat $(ECO_BUILD)/ctc_top/patch.log

# LAYOUT
eco_views = $(ECO_START)/ctc_slice/abstract/ctc_slice.lef $(ECO_START)/ctc_slice/abstract/ctc_slice_SS.lib $(ECO_START)/ctc_slice/abstract/ctc_slice_FF.lib
$(ECO_BUILD)/ctc_top/final.hash: $(ECO_START)/ctc_top/final.odb $(ECO_BUILD)/ctc_top/patch.tcl FORCE
	@$(call input_hash,$(ECO_START)/ctc_top/final.odb $(ECO_BUILD)/ctc_top/patch.tcl $(eco_views) flow/eco_function.tcl flow/open.tcl flow/ctc_top.tcl constraints/ctc_top.sdc,$(PNR_VERSION) $(ECO_PREFIX))
$(ECO_BUILD)/ctc_top/final.odb $(ECO_BUILD)/ctc_top/final.def $(ECO_BUILD)/ctc_top/final.v &: $(ECO_BUILD)/ctc_top/final.hash
	rm -f $(ECO_BUILD)/ctc_top/final_timing.txt
	LEVEL=ctc_top ECO_OUT=$(ECO_BUILD)/ctc_top ECO_PATCH=$(ECO_BUILD)/ctc_top/patch.tcl ECO_PREFIX=$(ECO_PREFIX) \
		$(call pnr_in,$(ECO_START),flow/eco_function.tcl,$(ECO_BUILD)/ctc_top/final.log)

$(ECO_BUILD)/ctc_top/final.gds: $(ECO_BUILD)/ctc_top/final.def flow/stream.py $(ECO_START)/ctc_slice/final.gds
	klayout -zz -rd def_file=$< -rd gds_out=$@ -rd top=ctc_top \
		-rd lefs="$(kit)/lef/asap7_tech_1x_201209.lef $(kit_cell_lefs) $(kit)/lef/fakeram_256x64.lef $(ECO_START)/ctc_slice/abstract/ctc_slice.lef" \
		-rd cells="$(ECO_START)/ctc_slice/final.gds $(kit_cell_gds)" -rd empty='fakeram.*' -r flow/stream.py \
		> $(ECO_BUILD)/ctc_top/stream.log 2>&1 || { tail -5 $(ECO_BUILD)/ctc_top/stream.log; rm -f $@; exit 1; }

endif

eco-src: $(ECO_BUILD)/ctc_top_eco.f $(ECO_BUILD)/ctc_slice
eco-synth: $(ECO_BUILD)/ctc_top/synth.v
eco-patch: $(ECO_BUILD)/ctc_top/patch.tcl
eco-final: $(ECO_BUILD)/ctc_top/final.odb
eco-gds: eco-src $(ECO_BUILD)/ctc_top/final.gds

# OWN CHECKS ON THE ECO LAYOUT
# The top's checks read the ECO's folder, whose slice is the released fast-clear slice
eco-flat-timing: eco-gds
	$(MAKE) BUILD=$(ECO_BUILD) flat-timing
# The top's floorplan and scan checks read the slice's chain lengths, which the slice's own
# floorplan check writes; a part that signs off only the ECO runs no other check of that slice
eco-slice-check: eco-gds
	$(MAKE) VARIANT=fastclear BUILD=$(ECO_START) ctc_slice-check
eco-scan-check: eco-gds eco-slice-check
	$(MAKE) BUILD=$(ECO_BUILD) ctc_top-scan-check SCAN_STAGE=final SCAN_TOP_STITCH=$(ECO_BUILD)/ctc_top/final.log
eco-reset-check: eco-src
	$(MAKE) BUILD=$(ECO_BUILD) VARIANT=fastclear FILES_ctc_top=$(ECO_BUILD)/ctc_top_eco.f reset-check
eco-floorplan-check: eco-gds eco-slice-check
	LEVEL=ctc_top VARIANT=fastclear CHECK_DB=$(ECO_BUILD)/ctc_top/final.odb \
		$(call pnr_in,$(ECO_BUILD),scripts/check_floorplan.tcl,$(ECO_BUILD)/ctc_top/check_floorplan.log)
	@tail -3 $(ECO_BUILD)/ctc_top/check_floorplan.log
eco-abstract-check: eco-gds
	python3 scripts/compare_abstracts.py \
		--lef $(call abstract_lef,$(ECO_START)) $(call abstract_lef,$(ECO_START)) \
		--def $(call abstract_def,$(ECO_START)) $(ECO_BUILD)/ctc_top/final.def

.PHONY: eco-src eco-synth eco-patch eco-final eco-gds eco-slice-check eco-flat-timing eco-scan-check \
	eco-reset-check eco-floorplan-check eco-abstract-check

# THE ECO'S BENCH RUN
# apb_pulse must fail on the released RTL with the bench's own verdict, which is the ECO's reason,
# and pass on the patched RTL
eco_bench_sources = tb/ctc_ref_model.sv $(ECO_SRC)/tb/ctc_tb.sv
eco-bench-released: eco-src
	mkdir -p $(ECO_BUILD)/released
	! $(MAKE) VARIANT=fastclear BUILD=$(ECO_BUILD)/released bench BENCH_RUNS=apb_pulse BENCH_SOURCES="$(eco_bench_sources)" \
		> $(ECO_BUILD)/released/bench.log 2>&1
	grep '^FAIL apb_pulse: BENCH FAIL' $(ECO_BUILD)/released/bench.log
eco-bench: eco-src
	$(MAKE) VARIANT=fastclear BUILD=$(ECO_BUILD) FILES_ctc_top=$(ECO_BUILD)/ctc_top_eco.f bench \
		BENCH_RUNS=apb_pulse BENCH_SOURCES="$(eco_bench_sources)"

.PHONY: eco-bench-released eco-bench
