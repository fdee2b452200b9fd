SCAN_DIR ?= $(BUILD)/scan
SCAN_STAGE ?= place
SCAN_ARGS ?=   # more simulator arguments

# SCAN SHIFT CHECK
# Reads build/LEVEL/$(SCAN_STAGE).v, or the level's own netlist from SCAN_NETLIST.
# The top's run takes the slice's netlist of the same stage.
scan_cell_dir = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS = $(foreach group,AO INVBUF OA SIMPLE,$(scan_cell_dir)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
	$(scan_cell_dir)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SCAN_MODELS = rtl/models/fakeram_256x64.sv rtl/models/fakeram7_128x64.sv $(SCAN_CELLS)
scan_netlist = $(or $(SCAN_NETLIST),$(BUILD)/$(1)/$(SCAN_STAGE).v)

# Chain lengths as the flow recorded them: the slice's from its floorplan check, the top's own
# flops from stitching. Top chains 0 to 15 continue into chain N%4 of slice N/4.
SCAN_SLICE_CHAINS = $(BUILD)/ctc_slice/check_chains.txt
SCAN_TOP_STITCH = $(BUILD)/ctc_top/global_place.log

# $(call scan_copy,NETLIST,COPY)
# The kit has Verilog models of its RVT cells only, so the copy maps every LVT and SLVT cell
# onto the RVT cell of the same function.
scan_copy = test -s $(1) || { echo "scan check: no netlist $(1)"; exit 1; }; \
	sed 's/^\( *[A-Za-z0-9]*_ASAP7_75t_\)S\{0,1\}L /\1R /' $(1) > $(2)

# $(call scan_slice_lengths,FILE)
scan_slice_lengths = awk 'NF != 4 { exit 1 } { for (i = 1; i <= NF; i++) printf "+length%d=%d\n", i - 1, $$i } \
	END { if (NR != 1) exit 1 }' $(SCAN_SLICE_CHAINS) > $(1)

# $(call scan_top_lengths,FILE)
scan_top_lengths = awk 'FNR == NR { for (i = 1; i <= NF; i++) inner[i - 1] = $$i; count = NF; next } \
	/^scan_stitch: / { sub(/.*own flops /, ""); own = $$0 } \
	END { \
	  if (count != 4 || split(own, flops) != 17) exit 1; \
	  for (i = 0; i < 17; i++) printf "+length%d=%d\n", i, flops[i + 1] + (i < 16 ? inner[i % 4] : 0) \
	}' $(SCAN_SLICE_CHAINS) $(SCAN_TOP_STITCH) > $(1)

# $(call scan_run,DIR): passes only on the bench's pass line
scan_run = $(call simulate,$(1)/scan.f,scan_shift_tb,$$(cat $(1)/lengths.args) $(SCAN_ARGS),$(1)/scan.log); \
	status=$$?; \
	grep -E 'SCAN CHECK|follows' $(1)/scan.log || tail -n 5 $(1)/scan.log; \
	test $$status -eq 0 && grep -q '^SCAN CHECK PASS' $(1)/scan.log

# $(call scan_slice_inputs,NETLIST,DIR)
define scan_slice_inputs
mkdir -p $(2)
$(call scan_copy,$(1),$(2)/ctc_slice.v)
$(call scan_slice_lengths,$(2)/lengths.args)
{ echo $(2)/ctc_slice.v; printf '%s\n' $(SCAN_MODELS) tests/scan_shift_tb.sv; } > $(2)/scan.f
endef

ctc_slice-scan-check:
	$(call scan_slice_inputs,$(call scan_netlist,ctc_slice),$(SCAN_DIR)/ctc_slice)
	$(call scan_run,$(SCAN_DIR)/ctc_slice)

ctc_top-scan-check:
	mkdir -p $(SCAN_DIR)/ctc_top
	$(call scan_copy,$(call scan_netlist,ctc_top),$(SCAN_DIR)/ctc_top/ctc_top.v)
	$(call scan_copy,$(BUILD)/ctc_slice/$(SCAN_STAGE).v,$(SCAN_DIR)/ctc_top/ctc_slice.v)
	$(call scan_top_lengths,$(SCAN_DIR)/ctc_top/lengths.args)
	echo '`define CTC_TOP' > $(SCAN_DIR)/ctc_top/level.svh
	{ printf '%s\n' $(SCAN_DIR)/ctc_top/ctc_top.v $(SCAN_DIR)/ctc_top/ctc_slice.v $(SCAN_MODELS); \
	  printf '%s\n' $(SCAN_DIR)/ctc_top/level.svh tests/scan_shift_tb.sv; } > $(SCAN_DIR)/ctc_top/scan.f
	$(call scan_run,$(SCAN_DIR)/ctc_top)

# BAD INPUT
# The slice with one scan input tied low must fail on a chain, not on a missing file or a crash
ctc_slice-scan-check-bad-input:
	mkdir -p $(SCAN_DIR)/cut
	awk -f tests/cases/scan_chain_cut.awk $(call scan_netlist,ctc_slice) > $(SCAN_DIR)/cut/ctc_slice_cut.v
	$(call scan_slice_inputs,$(SCAN_DIR)/cut/ctc_slice_cut.v,$(SCAN_DIR)/cut)
	! { $(call scan_run,$(SCAN_DIR)/cut); }
	grep 'SCAN CHECK FAIL: chain' $(SCAN_DIR)/cut/scan.log

.PHONY: ctc_slice-scan-check ctc_top-scan-check ctc_slice-scan-check-bad-input
