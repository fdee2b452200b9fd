include = ["signoff/ctc_top.limits.toml", "signoff/ctc_top_layout.toml"]
name = "ctc_top-eco_regs"
design = "designs/ctc_top-eco_regs.json"

[vars]
variant = "fastclear"
build = "build/eco_regs"               # the mend's folder, whose ctc_slice is the released slice
start = "build/eco"                    # the released fast-clear top with the APB reset ECO, which the mend starts from

[files]
synth = "$build/ctc_top/synth.v"       # the patched RTL's synthesis
def = "$build/ctc_top/final.def"
gds = "$build/ctc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ctc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctc_top.sdc"]

# The register block mend changes the core handshake's state and acknowledge, the STATUS result
# bits, and adds the registered busy bits. Everything else stays where the start has it.
[frozen]
start = "$start/ctc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_47424_", "_47425_", "_47426_", "_47430_", "_47431_", "_47432_", "_47433_", "_47434_", "_47435_", "_47436_", "_47437_", "_47438_", "_47439_", "_47440_", "_47441_", "_47442_", "_47443_", "_50260_", "_50267_", "_50268_", "_50269_", "_50270_", "_50660_", "_50661_", "_50662_", "load_slew11941", "u_regs.status_flush_busy*", "u_regs.status_clearing*"]
reason = "the old cones of the changed endpoints, which nothing reads after the patch, and the added busy registers, which join the clock branch of the register block's other registers"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pprot"]
reason = "accesses are whole words, and every access gets the same protection"

# Bounds from the mend's patch: its cells and registers with one hold buffer for each changed
# endpoint, no more cells removed than it adds, and twice the nets whose pins change
[[goal]]
figure = "cells_added"
max = 112

[[goal]]
figure = "cells_removed"
max = 104

[[goal]]
figure = "nets_rerouted"
max = 350
