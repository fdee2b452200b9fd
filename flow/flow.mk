BUILD ?= build
LEVELS = ctc_slice ctc_top
STAGES = synth floorplan scan pdn global_place place

# FILE LISTS
FILES_ctc_slice ?= rtl/ctc_slice.f
FILES_ctc_top ?= rtl/ctc_top.f
rtl_of = $(1) $(shell grep -v '^\s*\(#\|$$\)' $(1) 2>/dev/null)

# STAGE SCRIPTS AND INPUTS
floorplan_script_ctc_slice = flow/floorplan_slice.tcl
floorplan_script_ctc_top = flow/floorplan_top.tcl
pdn_script_ctc_slice = flow/pdn_slice.tcl
pdn_script_ctc_top = flow/pdn_top.tcl
views_ctc_slice =
views_ctc_top = $(BUILD)/ctc_slice/abstract/ctc_slice.lef $(BUILD)/ctc_slice/abstract/ctc_slice_SS.lib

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

$(BUILD)/$(1)/floorplan.hash: $(BUILD)/$(1)/synth.v $$(views_$(1)) FORCE
	@$$(call input_hash,$$< $$(views_$(1)) $$(floorplan_script_$(1)) flow/open.tcl flow/$(1).tcl constraints/$(1).sdc,$$(PNR_VERSION))
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.hash
	LEVEL=$(1) $$(call pnr,$$(floorplan_script_$(1)),$(BUILD)/$(1)/floorplan.log)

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

$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-scan: $(BUILD)/$(1)/scan.odb
$(1)-pdn: $(BUILD)/$(1)/pdn.odb
$(1)-global_place: $(BUILD)/$(1)/global_place.odb
$(1)-place: $(BUILD)/$(1)/place.odb
$(1)-equivalence: $(BUILD)/$(1)/place.odb
	$$(call equivalence,$(1),$$(FILES_$(1)),$(BUILD)/$(1))
$(1)-check: $(BUILD)/$(1)/place.odb
	LEVEL=$(1) $$(call pnr,scripts/check_floorplan.tcl,$(BUILD)/$(1)/check_floorplan.log)
	@tail -3 $(BUILD)/$(1)/check_floorplan.log
$(1)-picture: $(BUILD)/$(1)/place.odb
	LEVEL=$(1) BUILD=$(BUILD) PICTURE_DEF=$(BUILD)/$(1)/place.def PICTURE=$(BUILD)/$(1)/placed_full.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1
	convert $(BUILD)/$(1)/placed_full.png -resize 800x800 -colors 32 PNG8:runs/$(1)_placed.png
.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-pdn $(1)-global_place $(1)-place $(1)-equivalence $(1)-check $(1)-picture
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# SLICE VIEWS FOR THE TOP
$(BUILD)/ctc_slice/abstract.hash: $(BUILD)/ctc_slice/place.odb FORCE
	@$(call input_hash,$< flow/abstract.tcl flow/open.tcl flow/ctc_slice.tcl constraints/ctc_slice.sdc,$(PNR_VERSION))
$(BUILD)/ctc_slice/abstract/ctc_slice.lef $(BUILD)/ctc_slice/abstract/ctc_slice_SS.lib &: $(BUILD)/ctc_slice/abstract.hash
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
equivalence: $(foreach level,$(LEVELS),$(level)-equivalence)

.PHONY: FORCE ctc_slice-abstract $(STAGES) check-floorplan pictures equivalence
FORCE:
