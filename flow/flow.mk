BUILD ?= build
LEVELS = ctc_slice ctc_top
STAGES = synth floorplan scan pdn global_place place cts global_route route eco final

# FILE LISTS
FILES_ctc_slice ?= rtl/ctc_slice.f
FILES_ctc_top ?= rtl/ctc_top.f
rtl_of = $(1) $(shell grep -v '^\s*\(#\|$$\)' $(1) 2>/dev/null)

# STAGE SCRIPTS AND INPUTS
floorplan_script_ctc_slice = flow/floorplan_slice.tcl
floorplan_script_ctc_top = flow/floorplan_top.tcl
pdn_script_ctc_slice = flow/pdn_slice.tcl
pdn_script_ctc_top = flow/pdn_top.tcl
cts_script_ctc_slice = flow/clock_tree_slice.tcl
cts_script_ctc_top = flow/clock_tree_top.tcl
views_ctc_slice =
# GDS: kit cells and slices stay instances, filled from their own layouts
kit = $(FLOW_HOME)/platforms/asap7
kit_cell_lefs = $(foreach vt,R L SL,$(kit)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
kit_cell_gds = $(foreach vt,R L SL,$(kit)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds_lefs_ctc_slice = $(kit)/lef/asap7_tech_1x_201209.lef $(kit_cell_lefs) $(kit)/lef/fakeram_256x64.lef $(kit)/lef/fakeram7_128x64.lef
gds_lefs_ctc_top = $(kit)/lef/asap7_tech_1x_201209.lef $(kit_cell_lefs) $(kit)/lef/fakeram_256x64.lef $(BUILD)/ctc_slice/abstract/ctc_slice.lef
gds_cells_ctc_slice = $(kit_cell_gds)
gds_cells_ctc_top = $(BUILD)/ctc_slice/final.gds $(kit_cell_gds)

views_ctc_top = $(BUILD)/ctc_slice/abstract/ctc_slice.lef $(BUILD)/ctc_slice/abstract/ctc_slice_SS.lib $(BUILD)/ctc_slice/abstract/ctc_slice_FF.lib

# A later revision's pictures carry its name
picture_suffix = $(if $(GRADE),_$(GRADE),$(if $(filter-out base,$(VARIANT)),_$(VARIANT)))

# Each stage has a hash of its inputs' contents, rewritten only when it changes, so
# a stage is redone when what it reads changes and not when a file is only touched.
# $(call input_hash,FILES,WORDS)
input_hash = mkdir -p $(@D) && { sha256sum $(1) && echo '$(2)'; } > $@.new \
	&& { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

define level_rules
$(BUILD)/$(1)/synth.hash: $$(call rtl_of,$$(FILES_$(1))) FORCE
	@$$(call input_hash,$$(call rtl_of,$$(FILES_$(1))) tools/synth.tcl flow/$(1).tcl constraints/$(1).sdc,$$(SYNTH_VERSION) $$(THREADS))
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.hash
	$$(call synthesize,$(1),$$(FILES_$(1)),$(BUILD)/$(1))

$(BUILD)/$(1)/floorplan.hash: $(BUILD)/$(1)/synth.v $$(views_$(1)) $$(frozen_floorplan_$(1)) FORCE
	@$$(call input_hash,$$< $$(views_$(1)) $$(frozen_floorplan_$(1)) $$(floorplan_script_$(1)) flow/open.tcl flow/$(1).tcl constraints/$(1).sdc,$$(PNR_VERSION))
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.hash
	LEVEL=$(1) $$(if $$(frozen_floorplan_$(1)),FROZEN_FLOORPLAN=$$(frozen_floorplan_$(1))) $$(call pnr,$$(floorplan_script_$(1)),$(BUILD)/$(1)/floorplan.log)

$(BUILD)/$(1)/scan.hash: $(BUILD)/$(1)/floorplan.odb FORCE
	@$$(call input_hash,$$< $$(views_$(1)) flow/scan_swap.tcl flow/open.tcl flow/$(1).tcl constraints/$(1).sdc,$$(PNR_VERSION))
$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/scan.hash
	LEVEL=$(1) $$(call pnr,flow/scan_swap.tcl,$(BUILD)/$(1)/scan.log)

$(BUILD)/$(1)/pdn.hash: $(BUILD)/$(1)/scan.odb FORCE
	@$$(call input_hash,$$< $$(views_$(1)) $$(pdn_script_$(1)) flow/open.tcl flow/$(1).tcl constraints/$(1).sdc,$$(PNR_VERSION))
$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.hash
	LEVEL=$(1) $$(call pnr,$$(pdn_script_$(1)),$(BUILD)/$(1)/pdn.log)

$(BUILD)/$(1)/global_place.hash: $(BUILD)/$(1)/pdn.odb FORCE
	@$$(call input_hash,$$< $$(views_$(1)) flow/global_place.tcl flow/scan_stitch.tcl flow/open.tcl flow/$(1).tcl constraints/$(1).sdc,$$(PNR_VERSION))
$(BUILD)/$(1)/global_place.odb: $(BUILD)/$(1)/global_place.hash
	LEVEL=$(1) $$(call pnr,flow/global_place.tcl,$(BUILD)/$(1)/global_place.log)

$(BUILD)/$(1)/place.hash: $(BUILD)/$(1)/global_place.odb FORCE
	@$$(call input_hash,$$< $$(views_$(1)) flow/place.tcl flow/open.tcl flow/$(1).tcl constraints/$(1).sdc,$$(PNR_VERSION))
$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.hash
	LEVEL=$(1) $$(call pnr,flow/place.tcl,$(BUILD)/$(1)/place.log)

$(BUILD)/$(1)/cts.hash: $(BUILD)/$(1)/place.odb FORCE
	@$$(call input_hash,$$< $$(views_$(1)) $$(cts_script_$(1)) flow/sram_clocks.tcl flow/post_cts.tcl flow/open.tcl flow/$(1).tcl constraints/$(1).sdc,$$(PNR_VERSION))
$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.hash
	LEVEL=$(1) $$(call pnr,$$(cts_script_$(1)),$(BUILD)/$(1)/cts.log)

$(BUILD)/$(1)/global_route.hash: $(BUILD)/$(1)/cts.odb FORCE
	@$$(call input_hash,$$< $$(views_$(1)) flow/global_route.tcl flow/open.tcl flow/$(1).tcl constraints/$(1).sdc,$$(PNR_VERSION))
$(BUILD)/$(1)/global_route.odb: $(BUILD)/$(1)/global_route.hash
	LEVEL=$(1) $$(call pnr,flow/global_route.tcl,$(BUILD)/$(1)/global_route.log)

$(BUILD)/$(1)/route.hash: $(BUILD)/$(1)/global_route.odb FORCE
	@$$(call input_hash,$$< $$(views_$(1)) flow/detailed_route.tcl flow/open.tcl flow/$(1).tcl constraints/$(1).sdc,$$(PNR_VERSION))
$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.hash
	LEVEL=$(1) $$(call pnr,flow/detailed_route.tcl,$(BUILD)/$(1)/route.log)

$(BUILD)/$(1)/eco.hash: $(BUILD)/$(1)/route.odb FORCE
	@$$(call input_hash,$$< $$(views_$(1)) flow/eco.tcl flow/open.tcl flow/$(1).tcl constraints/$(1).sdc,$$(PNR_VERSION))
$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.hash
	LEVEL=$(1) $$(call pnr,flow/eco.tcl,$(BUILD)/$(1)/eco.log)

$(BUILD)/$(1)/final.hash: $(BUILD)/$(1)/eco.odb FORCE
	@$$(call input_hash,$$< $$(views_$(1)) flow/final.tcl flow/open.tcl flow/$(1).tcl constraints/$(1).sdc,$$(PNR_VERSION))
$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v &: $(BUILD)/$(1)/final.hash
	LEVEL=$(1) $$(call pnr,flow/final.tcl,$(BUILD)/$(1)/final.log)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/stream.py $$(gds_cells_$(1))
	klayout -zz -rd def_file=$(BUILD)/$(1)/final.def -rd gds_out=$$@ -rd top=$(1) -rd lefs="$$(gds_lefs_$(1))" \
		-rd cells="$$(gds_cells_$(1))" -rd empty='fakeram.*' -r flow/stream.py > $(BUILD)/$(1)/stream.log 2>&1 \
		|| { tail -5 $(BUILD)/$(1)/stream.log; rm -f $$@; exit 1; }

$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-scan: $(BUILD)/$(1)/scan.odb
$(1)-pdn: $(BUILD)/$(1)/pdn.odb
$(1)-global_place: $(BUILD)/$(1)/global_place.odb
$(1)-place: $(BUILD)/$(1)/place.odb
$(1)-cts: $(BUILD)/$(1)/cts.odb
$(1)-global_route: $(BUILD)/$(1)/global_route.odb
$(1)-route: $(BUILD)/$(1)/route.odb
$(1)-eco: $(BUILD)/$(1)/eco.odb
$(1)-final: $(BUILD)/$(1)/final.odb
$(1)-gds: $(BUILD)/$(1)/final.gds
$(1)-clock_report: $(BUILD)/$(1)/cts.odb
	LEVEL=$(1) $$(call pnr,scripts/clock_report.tcl,$(BUILD)/$(1)/clock_report.log)
	@grep -A20 '^clock report' $(BUILD)/$(1)/clock_report.log
$(1)-routed_picture: $(BUILD)/$(1)/final.def
	LEVEL=$(1) BUILD=$(BUILD) PICTURE_DEF=$(BUILD)/$(1)/final.def PICTURE=$(BUILD)/$(1)/routed_full.png PICTURE_WIRES=1 \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(BUILD)/$(1)/routed_picture.log 2>&1
	convert $(BUILD)/$(1)/routed_full.png -resize 800x800 -colors 64 PNG8:runs/$(1)_routed$$(picture_suffix).png
$(1)-equivalence: $(BUILD)/$(1)/place.odb
	$$(call equivalence,$(1),$$(FILES_$(1)),$(BUILD)/$(1))
$(1)-check: $(BUILD)/$(1)/place.odb
	LEVEL=$(1) $$(call pnr,scripts/check_floorplan.tcl,$(BUILD)/$(1)/check_floorplan.log)
	@tail -3 $(BUILD)/$(1)/check_floorplan.log
$(1)-picture: $(BUILD)/$(1)/place.odb
	LEVEL=$(1) BUILD=$(BUILD) PICTURE_DEF=$(BUILD)/$(1)/place.def PICTURE=$(BUILD)/$(1)/placed_full.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1
	convert $(BUILD)/$(1)/placed_full.png -resize 800x800 -colors 32 PNG8:runs/$(1)_placed$$(picture_suffix).png
.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-pdn $(1)-global_place $(1)-place $(1)-cts $(1)-global_route $(1)-route $(1)-eco $(1)-final $(1)-gds $(1)-clock_report $(1)-routed_picture $(1)-equivalence $(1)-check $(1)-picture
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# SLICE VIEWS FOR THE TOP
$(BUILD)/ctc_slice/abstract.hash: $(BUILD)/ctc_slice/final.odb FORCE
	@$(call input_hash,$< flow/abstract.tcl flow/open.tcl flow/ctc_slice.tcl constraints/ctc_slice.sdc,$(PNR_VERSION))
$(BUILD)/ctc_slice/abstract/ctc_slice.lef $(BUILD)/ctc_slice/abstract/ctc_slice_SS.lib $(BUILD)/ctc_slice/abstract/ctc_slice_FF.lib &: $(BUILD)/ctc_slice/abstract.hash
	mkdir -p $(BUILD)/ctc_slice/abstract
	for corner in SS TT FF; do \
		LEVEL=ctc_slice CORNER=$$corner $(call pnr,flow/abstract.tcl,$(BUILD)/ctc_slice/abstract_$$corner.log); \
	done
ctc_slice-abstract: $(BUILD)/ctc_slice/abstract/ctc_slice.lef

# The top's chains run on through the slices', whose lengths the slice's check measures
ctc_top-check: ctc_slice-check

# STAGES OVER BOTH LEVELS
$(foreach stage,$(STAGES),$(eval $(stage): $(foreach level,$(LEVELS),$(level)-$(stage))))
check-floorplan: $(foreach level,$(LEVELS),$(level)-check)
pictures: $(foreach level,$(LEVELS),$(level)-picture)
routed_pictures: $(foreach level,$(LEVELS),$(level)-routed_picture)
gds: $(foreach level,$(LEVELS),$(level)-gds)
clock_report: $(foreach level,$(LEVELS),$(level)-clock_report)
equivalence: $(foreach level,$(LEVELS),$(level)-equivalence)

.PHONY: FORCE ctc_slice-abstract $(STAGES) check-floorplan pictures routed_pictures gds clock_report equivalence
FORCE:
