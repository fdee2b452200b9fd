include = ["signoff/ctc_top_1125.limits.toml", "signoff/ctc_top_layout.toml"]
name = "ctc_top-1125"
design = "designs/ctc_top-1125.json"

[vars]
build = "build/1125"                   # the grade's build folder; its ctc_slice is the grade's slice
released = "build/fastclear"           # the released fast-clear build, whose outline, pins and slice places the grade keeps

[files]
synth = "$build/ctc_top/synth.v"       # the synthesis of the released RTL with the APB reset patch, at 888 ps
def = "$build/ctc_top/final.def"
gds = "$build/ctc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ctc_top.sdc"]
vars = { CLK_PERIOD = "888" }

[[mode]]
name = "shift"
sdc = ["constraints/ctc_top.sdc"]
vars = { CLK_PERIOD = "888" }

# The grade is built again from synthesis in the released top's frame. The start DEF is the
# released fast-clear top with only the four slices among its components (scripts/frozen_start.py),
# so that placement holds the slices where the released top has them and nothing else.
[frozen]
start = "$build/frozen/ctc_top_slices.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the grade replaces the released top on the same chip: ports, pin shapes, pin order, outline and the slices' places stay those of the released fast-clear top"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pprot"]
reason = "accesses are whole words, and every access gets the same protection"
