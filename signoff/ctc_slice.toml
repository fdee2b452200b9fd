include = "signoff/ctc_slice.limits.toml"
name = "ctc_slice-$variant"
design = "designs/ctc_slice-$variant.json"

[vars]
variant = "base"
build = "build"                        # -D build=FOLDER judges another build folder (build/fastclear for that revision)

[files]
synth = "$build/ctc_slice/synth.v"
def = "$build/ctc_slice/final.def"
gds = "$build/ctc_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ctc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctc_slice.sdc"]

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

# Budgets that the top leaves the slice, in functional mode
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
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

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
