include = "signoff/ctc_top.limits.toml"
name = "ctc_top-$variant"
design = "designs/ctc_top.json"

[vars]
variant = "base"

[files]
synth = "build/ctc_top/synth.v"
def = "build/ctc_top/final.def"
gds = "build/ctc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ctc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctc_top.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "ctc_slice"
lef = "build/ctc_slice/abstract/ctc_slice.lef"
gds = "build/ctc_slice/final.gds"
lib = { slow = "build/ctc_slice/abstract/ctc_slice_SS.lib", typical = "build/ctc_slice/abstract/ctc_slice_TT.lib", fast = "build/ctc_slice/abstract/ctc_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement, through the slices' chains"

# The slice is drawn from by its own configuration's mutation check
[[mutants.keep]]
module = "ctc_slice"
reason = "the slice is a hardened level whose own sign-off configuration draws its mutants from the same RTL and bench"
