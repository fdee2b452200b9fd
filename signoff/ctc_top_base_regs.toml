include = ["signoff/ctc_top.limits.toml", "signoff/ctc_top_layout.toml"]
name = "ctc_top-base_regs"
design = "designs/ctc_top-base_regs.json"

[vars]
variant = "base"
build = "build/base_regs"              # the mend's folder, whose ctc_slice is the released slice
start = "build"                        # the released base top, which the mend starts from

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
except = ["_41555_", "_41562_", "_41566_", "_41567_", "_41568_", "_41569_", "_43717_", "_43798_", "load_slew11129", "u_regs.status_flush_busy*"]
reason = "the old cones of the changed endpoints, which nothing reads after the patch, and the added busy registers, which join the clock branch of the register block's other registers"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable", "pprot"]
reason = "accesses are whole words that start on psel alone, and every access gets the same protection"

# Bounds from the mend's patch: its cells and registers with one hold buffer for each changed
# endpoint, no more cells removed than it adds, and twice the nets whose pins change
[[goal]]
figure = "cells_added"
max = 75

[[goal]]
figure = "cells_removed"
max = 70

[[goal]]
figure = "nets_rerouted"
max = 228
