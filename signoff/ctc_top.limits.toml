# Lauter-CTC top: limits from the specification
kind = "block"
kit = "asap7"
cells = 34000                      # ceiling: twice the 17,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail; each slice has 1%

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.5      # each SRAM is taken at 2.5 mW

[timing]
max_delay_ns = 1.0                 # APB to core crossings and the asynchronous resets

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["pclk"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]                    # client ports
name = ["cl0_*", "cl1_*", "cl2_*", "cl3_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]                    # controller ports
name = ["mc0_*", "mc1_*", "mc2_*", "mc3_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]                    # APB
name = ["p*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]                    # scan ports outside test, where the SDC times them
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
optional = true

[[timing.port]]                    # every port against the 100 MHz shift clock
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]                    # outside drivers and loads, clocks included
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]                           # sustained hits: one 128-byte line per cycle per slice, less window edges
figure = "bench_slice_gbps"
min = 126.7

[[goal]]                           # client port to controller port, no contention
figure = "bench_hit_latency_cycles"
max = 11

[[goal]]                           # frozen outline: 518.4 x 259.2 um bounding box of the L, slices at 51%
figure = "die_area_um2"
max = 134370
