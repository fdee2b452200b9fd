include = ["signoff/ctc_top.limits.toml", "signoff/ctc_top_layout.toml"]
name = "ctc_top-eco"
design = "designs/ctc_top-eco.json"

[vars]
variant = "fastclear"
build = "build/eco"                    # the ECO's folder, whose ctc_slice is the released fast-clear slice
start = "build/fastclear"              # the released fast-clear build, which the ECO starts from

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

# The APB reset ECO adds the APB slave's armed register, changes five of its endpoints (both state
# bits, request, pready and the holding registers' clock gate) and gives penable its port buffer. Everything else stays where
# the released routed top has it.
[frozen]
start = "$start/ctc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_30497_", "_50118_", "_50119_", "_50663_", "_50673_", "rebuffer4848", "u_apb.armed*"]
reason = "the old cones of the changed endpoints, which nothing reads after the patch, and the added register u_apb.armed, which joins the clock branch of the slave's other registers"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pprot"]
reason = "accesses are whole words, and every access gets the same protection"

# Bounds from the plan's ECO section: the patched cones and one port buffer, with one hold
# buffer allowed for each changed endpoint; twice the nets whose pins change
[[goal]]
figure = "cells_added"
max = 37

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 86
