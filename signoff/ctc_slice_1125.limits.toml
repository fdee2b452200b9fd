# Lauter-CTC slice, speed grade 1125: limits from the specification at a 1.125 GHz core clock
kind = "block"
kit = "asap7"
cells = 50000                      # ceiling: twice the 25,000-cell estimate

[limits]
ir_drop_pct = 1.0                  # the slice's share of the 3% per rail; the top has 2%

[routing]
top_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 2.81     # 2.5 mW at 1.0 GHz, scaled with the access rate
macro_mw.fakeram7_128x64 = 2.81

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

[[goal]]                           # the released slice outline: 114.48 x 110.16 um
figure = "die_area_um2"
max = 12612
