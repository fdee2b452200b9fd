[power]
# Bump sites of the chip grid every 50 um from (25, 25), each on the nearest M9 strap of its rail
sources.VDD = [
  ["M9", 22.68, 25.0], ["M9", 76.68, 25.0], ["M9", 125.28, 25.0], ["M9", 173.88, 25.0], ["M9", 222.48, 25.0], ["M9", 276.48, 25.0], ["M9", 325.08, 25.0], ["M9", 373.68, 25.0], ["M9", 427.68, 25.0], ["M9", 476.28, 25.0],
  ["M9", 22.68, 75.0], ["M9", 76.68, 75.0], ["M9", 125.28, 75.0], ["M9", 173.88, 75.0], ["M9", 222.48, 75.0], ["M9", 276.48, 75.0], ["M9", 325.08, 75.0], ["M9", 373.68, 75.0], ["M9", 427.68, 75.0], ["M9", 476.28, 75.0],
  ["M9", 22.68, 125.0], ["M9", 76.68, 125.0], ["M9", 125.28, 125.0], ["M9", 173.88, 125.0], ["M9", 222.48, 125.0], ["M9", 276.48, 125.0], ["M9", 325.08, 125.0], ["M9", 373.68, 125.0], ["M9", 427.68, 125.0], ["M9", 476.28, 125.0],
  ["M9", 22.68, 175.0], ["M9", 76.68, 175.0], ["M9", 125.28, 175.0], ["M9", 173.88, 175.0], ["M9", 222.48, 175.0], ["M9", 276.48, 175.0], ["M9", 325.08, 175.0],
  ["M9", 22.68, 225.0], ["M9", 76.68, 225.0], ["M9", 125.28, 225.0], ["M9", 173.88, 225.0], ["M9", 222.48, 225.0], ["M9", 276.48, 225.0], ["M9", 325.08, 225.0]
]
sources.VSS = [
  ["M9", 25.38, 25.0], ["M9", 73.98, 25.0], ["M9", 122.58, 25.0], ["M9", 176.58, 25.0], ["M9", 225.18, 25.0], ["M9", 273.78, 25.0], ["M9", 322.38, 25.0], ["M9", 376.38, 25.0], ["M9", 424.98, 25.0], ["M9", 473.58, 25.0],
  ["M9", 25.38, 75.0], ["M9", 73.98, 75.0], ["M9", 122.58, 75.0], ["M9", 176.58, 75.0], ["M9", 225.18, 75.0], ["M9", 273.78, 75.0], ["M9", 322.38, 75.0], ["M9", 376.38, 75.0], ["M9", 424.98, 75.0], ["M9", 473.58, 75.0],
  ["M9", 25.38, 125.0], ["M9", 73.98, 125.0], ["M9", 122.58, 125.0], ["M9", 176.58, 125.0], ["M9", 225.18, 125.0], ["M9", 273.78, 125.0], ["M9", 322.38, 125.0], ["M9", 376.38, 125.0], ["M9", 424.98, 125.0], ["M9", 473.58, 125.0],
  ["M9", 25.38, 175.0], ["M9", 73.98, 175.0], ["M9", 122.58, 175.0], ["M9", 176.58, 175.0], ["M9", 225.18, 175.0], ["M9", 273.78, 175.0], ["M9", 322.38, 175.0],
  ["M9", 25.38, 225.0], ["M9", 73.98, 225.0], ["M9", 122.58, 225.0], ["M9", 176.58, 225.0], ["M9", 225.18, 225.0], ["M9", 273.78, 225.0], ["M9", 322.38, 225.0]
]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "ctc_slice"
lef = "$build/ctc_slice/abstract/ctc_slice.lef"
gds = "$build/ctc_slice/final.gds"
lib = { slow = "$build/ctc_slice/abstract/ctc_slice_SS.lib", typical = "$build/ctc_slice/abstract/ctc_slice_TT.lib", fast = "$build/ctc_slice/abstract/ctc_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement, through the slices' chains"

# The slice is drawn from by its own configuration's mutation check
[[mutants.keep]]
module = "ctc_slice"
reason = "the slice is a hardened level whose own sign-off configuration draws its mutants from the same RTL and bench"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.acknowledge"]
reason = "the request and acknowledge of the four-phase APB handshake, each through two flops"

[[crossing]]
scheme = "reset"
from = ["presetn", "rst_n"]
to = ["u_apb_reset.stages", "u_core_reset.stages"]
reason = "asynchronous pin resets, each into its own two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_word", "u_apb.hold_write", "u_apb.hold_write_data", "u_apb.hold_strobe_full"]
to = ["u_regs.word", "u_regs.write", "u_regs.write_data", "u_regs.strobe_full"]
reason = "APB holding registers, stable from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.result_data", "u_regs.result_error"]
to = ["u_apb.prdata", "u_apb.pslverr"]
reason = "core result registers, loaded before the acknowledge rises and stable until the request falls"
