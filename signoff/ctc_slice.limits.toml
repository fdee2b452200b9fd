# Lauter-CTC slice: limits from the specification
kind = "block"
kit = "asap7"
cells = 50000                      # ceiling: twice the 25,000-cell estimate

[limits]
ir_drop_pct = 1.0                  # the slice's share of the 3% per rail; the top has 2%

[routing]
top_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 2.5      # each SRAM is taken at 2.5 mW
macro_mw.fakeram7_128x64 = 2.5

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

[[goal]]                           # frozen outline: 114.48 x 110.16 um, 51% utilization on the base netlist
figure = "die_area_um2"
max = 12612
