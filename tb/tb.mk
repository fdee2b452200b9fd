BENCH_DIR := build/bench
BENCH_RUNS := workload latency misses tables evict crossbar opcodes registers flush core_reset apb_reset random
BENCH_PERIOD_NS := 1
BENCH_JOBS := 4

# The kit's sequential cell models carry the clock gate cell
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_MODELS := rtl/models/fakeram_256x64.sv rtl/models/fakeram7_128x64.sv $(BENCH_CELLS)
BENCH_SOURCES := tb/ctc_ref_model.sv tb/ctc_tb.sv

BENCH_RTL := -f rtl/ctc_top.f
BENCH_RTL_FILES := rtl/ctc_top.f $(shell sed -e 's/\#.*//' -e '/^[-+]/d' rtl/ctc_top.f)

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/Vctc_tb

$(BENCH_DIR)/Vctc_tb: $(BENCH_RTL_FILES) $(BENCH_SOURCES) tb/tb.mk
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module ctc_tb -Mdir $(BENCH_DIR)/obj -o ../Vctc_tb \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line, apart from the simulator's own report, is BENCH PASS
bench: $(BENCH_DIR)/Vctc_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/Vctc_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	  status=$$?; \
	  millis=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  seconds=$$(printf '%d.%03d' $$((millis / 1000)) $$((millis % 1000))); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log; then \
	    echo "PASS $$run ($$seconds s)"; \
	  else \
	    echo "FAIL $$run ($$seconds s): $$(grep -m 1 'BENCH FAIL' $(BENCH_DIR)/$$run.log || echo "$$last")"; \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep '^FIGURE' $(BENCH_DIR)/$$run.log || true; \
	done; \
	echo "$$(( $(words $(BENCH_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0
