include = "signoff/ctc_slice_1125.limits.toml"
name = "ctc_slice-1125"
design = "designs/ctc_slice-1125.json"

[vars]
build = "build/1125"                   # the grade's build folder
released = "build/fastclear"           # the released fast-clear build, whose outline and pins the grade keeps

[files]
synth = "$build/ctc_slice/synth.v"
def = "$build/ctc_slice/final.def"
gds = "$build/ctc_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ctc_slice.sdc"]
vars = { CLK_PERIOD = "888" }

[[mode]]
name = "shift"
sdc = ["constraints/ctc_slice.sdc"]
vars = { CLK_PERIOD = "888" }

# The grade is built again from synthesis in the released slice's frame
[frozen]
start = "$released/ctc_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces the released slice in the same top: ports, pin shapes, pin order and outline stay those of the released fast-clear slice"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Budgets that the top leaves the slice at 888 ps, in functional mode (the design plan, section
# Speed grade 1125): the controller ports give the top 100 ps in and 80 ps out beside their
# 400 ps outside it
[[timing.port]]
name = ["xb_valid", "xb_data*"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["xb_ready", "idle", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["mc_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
