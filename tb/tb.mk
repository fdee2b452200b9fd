BENCH_DIR := $(BUILD)/bench
BENCH_RUNS := workload latency misses tables evict crossbar opcodes registers flush core_reset apb_reset random \
  set_race replay_room flush_miss port_stream clear_lines clear_order clear_start clear_errors clear_reset clear_traffic
BENCH_PERIOD_NS := 1

# The kit's cell models for the clock gate and the reset synchronizer's test mux
BENCH_CELLS := $(foreach group,SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020,$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group).v)
BENCH_MODELS := rtl/models/fakeram_256x64.sv rtl/models/fakeram7_128x64.sv $(BENCH_CELLS)
BENCH_SOURCES := tb/ctc_ref_model.sv tb/ctc_tb.sv

# A speed grade runs the patched bench, with the patch's own run, at its period
ifneq ($(GRADE),)
BENCH_RUNS += apb_pulse
BENCH_PERIOD_NS := $(shell awk 'BEGIN { printf "%.3f", $(CLK_PERIOD) / 1000 }')
BENCH_SOURCES := tb/ctc_ref_model.sv $(grade_src)/tb/ctc_tb.sv
endif
BENCH_RTL_FILES := $(FILES_ctc_top) $(shell sed -e 's/\#.*//' -e '/^[-+]/d' $(FILES_ctc_top))

.PHONY: bench reset-check

$(BENCH_DIR)/bench.f: $(BENCH_RTL_FILES) tb/tb.mk
	mkdir -p $(BENCH_DIR)
	{ cat $(FILES_ctc_top); printf '%s\n' $(BENCH_MODELS); } > $@

# A run passes when the simulator exits 0 and the last line of the bench is BENCH PASS
bench: $(BENCH_DIR)/bench.f $(BENCH_SOURCES)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  { cat $(BENCH_DIR)/bench.f; printf '%s\n' $(BENCH_SOURCES); } > $(BENCH_DIR)/$$run.f; \
	  if $(call simulate,$(BENCH_DIR)/$$run.f,ctc_tb,+test=$$run +period_ns=$(BENCH_PERIOD_NS),$(BENCH_DIR)/$$run.log) \
	     && [ "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "PASS $$run"; \
	  else \
	    echo "FAIL $$run: $$(grep -m 1 -E 'BENCH FAIL|ERROR|Error' $(BENCH_DIR)/$$run.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep '^FIGURE' $(BENCH_DIR)/$$run.log || true; \
	done; \
	echo "$$(( $(words $(BENCH_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# No control output unknown once reset has acted, in four states
reset-check: $(BENCH_DIR)/bench.f tests/ctc_reset_tb.sv
	{ cat $(BENCH_DIR)/bench.f; echo tests/ctc_reset_tb.sv; } > $(BENCH_DIR)/reset.f
	$(call simulate,$(BENCH_DIR)/reset.f,ctc_reset_tb,,$(BENCH_DIR)/reset.log) || { tail -n 5 $(BENCH_DIR)/reset.log; exit 1; }
	grep -q 'RESET CHECK PASS' $(BENCH_DIR)/reset.log
	@grep 'RESET CHECK' $(BENCH_DIR)/reset.log

# PERIOD SWEEP
# Bench runs over a list of clk periods with pclk at 10 ns, which moves the phase between the two
# clocks; lists the periods that fail. A probe outside the landing checks: its misses are listed in
# the verification notes.
SWEEP_RUNS ?= flush_miss
SWEEP_PERIODS ?= $(shell awk 'BEGIN { for (p = 880; p <= 1120; p += 2) printf "%.3f ", p / 1000 }')
SWEEP_JOBS ?= 4
SWEEP_DIR = $(BENCH_DIR)/sweep
bench-sweep: $(BENCH_DIR)/bench.f $(BENCH_SOURCES)
	@mkdir -p $(SWEEP_DIR)
	@printf '%s\n' $(SWEEP_PERIODS) | xargs -P $(SWEEP_JOBS) -I @P@ sh -c \
	  '$(MAKE) --no-print-directory bench BENCH_RUNS="$(SWEEP_RUNS)" BENCH_PERIOD_NS=@P@ BENCH_DIR=$(SWEEP_DIR)/@P@ \
	    > $(SWEEP_DIR)/@P@.txt 2>&1; echo "@P@ $$(grep -c "^FAIL [a-z_]*: BENCH FAIL" $(SWEEP_DIR)/@P@.txt) $$(grep -c "^PASS" $(SWEEP_DIR)/@P@.txt)"' \
	  | sort -n > $(SWEEP_DIR)/summary.txt
	@awk -v runs=$(words $(SWEEP_RUNS)) '$$3 + $$2 != runs { print "no bench verdict for every run at " $$1; bad = 1 } \
	  $$2 > 0 { printf "%s ", $$1; failed++ } \
	  END { printf "\n%d of %d periods fail\n", failed, NR; exit (failed > 0 || bad) }' $(SWEEP_DIR)/summary.txt
.PHONY: bench-sweep
