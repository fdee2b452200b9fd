# Lauter-CTC top, speed grade 1125: limits from the specification at a 1.125 GHz core clock
kind = "block"
kit = "asap7"
cells = 34000                      # ceiling: twice the 17,000-cell estimate of the top's own logic, as released

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail; each slice has 1%

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.81     # 2.5 mW at 1.0 GHz, scaled with the access rate

[timing]
max_delay_ns = 0.888               # APB to core crossings and the asynchronous resets: one core period

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888                  # 1.125 GHz: one 128-byte line a cycle for 36 Gb/s per pin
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

[[goal]]                           # sustained hits: the bench counts 128-byte lines a cycle, so this is per 1 ns as released
figure = "bench_slice_gbps"
min = 126.7

[[goal]]                           # the same in GB/s at the constrained period: 144.1 GB/s peak at 0.888 ns, less window edges
figure = "slice_gbps_at_clock"
value = "bench_slice_gbps / period_ns"
min = 142.6

[[goal]]                           # client port to controller port, no contention
figure = "bench_hit_latency_cycles"
max = 11

[[goal]]                           # the released outline: 518.4 x 259.2 um bounding box of the L
figure = "die_area_um2"
max = 134370
