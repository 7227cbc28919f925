include = "signoff/dcu_top.limits.toml"
design = "design.json"
# The timing audits behind constrained, exceptions and sdc trace every one of the top's
# 4,968 ports before and after the exceptions, in each mode, on the routed layout.
# At the default time-out the capture mode's audit stopped after 60 minutes, with
# every port traced before the exceptions and 82% after them, so each tool gets
# three times as long.
patience = 3

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# The slices are hardened once and placed four times
[[macro]]
name = "dcu_slice"
lef = "build/dcu_slice/abstract_final/dcu_slice.lef"
gds = "build/dcu_slice/final.gds"
lib = { slow = "build/dcu_slice/abstract_final/dcu_slice_ss.lib", typical = "build/dcu_slice/abstract_final/dcu_slice_tt.lib", fast = "build/dcu_slice/abstract_final/dcu_slice_ff.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dcu_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcu_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dcu_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dcu_top/bist.sdc"]

# PORT BUDGETS
# The slices take 300 ps at their scan pins, and the top's port buffer and
# wire take 100 ps of that.
[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_q*"]
reason = "The register request level enters clk through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_reset.u_sync.stage2*"]
reason = "The register port's synchronized reset enters clk through a two-flop synchronizer, so that the core takes no request before that reset has cleared the request flop."

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.core_ack*"]
reason = "The register acknowledge level returns to reg_clk through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_q*", "u_tap.abort_q*"]
reason = "The BIST start and abort levels enter clk from tck through two-flop synchronizers."

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.status_done*"]
reason = "The BIST done flag enters tck through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata"]
reason = "The master holds them from request to acknowledge, and clk samples them behind the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata*"]
reason = "The core holds the read data while its acknowledge is high, and reg_clk samples it behind the synchronized acknowledge."

[[crossing]]
scheme = "qualified"
from = ["u_bist.status_pass*", "u_bist.status_aborted*", "u_bist.status_index*", "u_bist.status_fail*"]
reason = "The BIST status is held once done, and tck captures it behind the synchronized done flag."

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
reason = "Each pin enters its domain through reset synchronizers (reg_rst_n also enters clk through a two-flop synchronizer that keeps the core from taking a request while the register port is in reset), and in scan the test_mode bypass drives the domain's resets from it. Synthesis builds that bypass as a hazard-free mux whose consensus term keeps the pin in the structure of the reset nets while test_mode is 0, so the reset scheme cannot be traced."

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP flops asynchronously. The pin is released with tms high, so the controller stays in Test-Logic-Reset."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout flow swaps in the scan flops and stitches the top's eight chains with their lockup latches after synthesis. The RTL ties the top's scan outputs low."

# POWER
# Each rail's bumps stand 50 um apart where its M9 and M8 straps cross. A bump
# feeds its strap over a 16 um pad, given here as three points 8 um apart, as
# the power grid script lists them.
[power]
sources.VDD = [
  ["M9", 25, 25], ["M9", 25, 33], ["M9", 25, 67], ["M9", 25, 75], ["M9", 25, 83], ["M9", 25, 117], ["M9", 25, 125], ["M9", 25, 133], ["M9", 25, 167], ["M9", 25, 175], ["M9", 25, 183], ["M9", 25, 217], ["M9", 25, 225], ["M9", 25, 233], ["M9", 25, 267], ["M9", 25, 275], ["M9", 25, 283], ["M9", 25, 317], ["M9", 25, 325],
  ["M9", 75, 25], ["M9", 75, 33], ["M9", 75, 67], ["M9", 75, 75], ["M9", 75, 83], ["M9", 75, 117], ["M9", 75, 125], ["M9", 75, 133], ["M9", 75, 167], ["M9", 75, 175], ["M9", 75, 183], ["M9", 75, 217], ["M9", 75, 225], ["M9", 75, 233], ["M9", 75, 267], ["M9", 75, 275], ["M9", 75, 283], ["M9", 75, 317], ["M9", 75, 325],
  ["M9", 125, 25], ["M9", 125, 33], ["M9", 125, 67], ["M9", 125, 75], ["M9", 125, 83], ["M9", 125, 117], ["M9", 125, 125], ["M9", 125, 133], ["M9", 125, 167], ["M9", 125, 175], ["M9", 125, 183], ["M9", 125, 217], ["M9", 125, 225], ["M9", 125, 233], ["M9", 125, 267], ["M9", 125, 275], ["M9", 125, 283], ["M9", 125, 317], ["M9", 125, 325],
  ["M9", 175, 25], ["M9", 175, 33], ["M9", 175, 67], ["M9", 175, 75], ["M9", 175, 83], ["M9", 175, 117], ["M9", 175, 125], ["M9", 175, 133], ["M9", 175, 167], ["M9", 175, 175], ["M9", 175, 183], ["M9", 175, 217], ["M9", 175, 225], ["M9", 175, 233], ["M9", 175, 267], ["M9", 175, 275], ["M9", 175, 283], ["M9", 175, 317], ["M9", 175, 325],
  ["M9", 225, 25], ["M9", 225, 33], ["M9", 225, 67], ["M9", 225, 75], ["M9", 225, 83], ["M9", 225, 117], ["M9", 225, 125], ["M9", 225, 133], ["M9", 225, 167], ["M9", 225, 175], ["M9", 225, 183], ["M9", 225, 217], ["M9", 225, 225], ["M9", 225, 233], ["M9", 225, 267], ["M9", 225, 275], ["M9", 225, 283], ["M9", 225, 317], ["M9", 225, 325],
  ["M9", 275, 25], ["M9", 275, 33], ["M9", 275, 67], ["M9", 275, 75], ["M9", 275, 83], ["M9", 275, 117], ["M9", 275, 125], ["M9", 275, 133], ["M9", 275, 167], ["M9", 275, 175], ["M9", 275, 183], ["M9", 275, 217], ["M9", 275, 225], ["M9", 275, 233], ["M9", 275, 267], ["M9", 275, 275], ["M9", 275, 283], ["M9", 275, 317], ["M9", 275, 325],
  ["M9", 325, 25], ["M9", 325, 33], ["M9", 325, 67], ["M9", 325, 75], ["M9", 325, 83], ["M9", 325, 117], ["M9", 325, 125], ["M9", 325, 133], ["M9", 325, 167], ["M9", 325, 175], ["M9", 325, 183], ["M9", 325, 217], ["M9", 325, 225], ["M9", 325, 233], ["M9", 325, 267], ["M9", 325, 275], ["M9", 325, 283], ["M9", 325, 317], ["M9", 325, 325],
  ["M9", 375, 25], ["M9", 375, 33], ["M9", 375, 67], ["M9", 375, 75], ["M9", 375, 83], ["M9", 375, 117], ["M9", 375, 125], ["M9", 375, 133], ["M9", 375, 167], ["M9", 375, 175], ["M9", 375, 183], ["M9", 375, 217], ["M9", 375, 225], ["M9", 375, 233], ["M9", 375, 267], ["M9", 375, 275], ["M9", 375, 283], ["M9", 375, 317], ["M9", 375, 325],
  ["M9", 425, 25], ["M9", 425, 33], ["M9", 425, 67], ["M9", 425, 75], ["M9", 425, 83], ["M9", 425, 117], ["M9", 425, 125], ["M9", 425, 133], ["M9", 425, 167], ["M9", 425, 175], ["M9", 425, 183], ["M9", 425, 217], ["M9", 425, 225], ["M9", 425, 233], ["M9", 425, 267], ["M9", 425, 275], ["M9", 425, 283], ["M9", 425, 317], ["M9", 425, 325],
  ["M9", 475, 25], ["M9", 475, 33], ["M9", 475, 67], ["M9", 475, 75], ["M9", 475, 83], ["M9", 475, 117], ["M9", 475, 125], ["M9", 475, 133], ["M9", 475, 167], ["M9", 475, 175], ["M9", 475, 183], ["M9", 475, 217], ["M9", 475, 225], ["M9", 475, 233], ["M9", 475, 267], ["M9", 475, 275], ["M9", 475, 283], ["M9", 475, 317], ["M9", 475, 325],
  ["M9", 525, 25], ["M9", 525, 33], ["M9", 525, 67], ["M9", 525, 75], ["M9", 525, 83], ["M9", 525, 117], ["M9", 525, 125], ["M9", 525, 133], ["M9", 525, 167], ["M9", 525, 175], ["M9", 525, 183], ["M9", 525, 217], ["M9", 525, 225], ["M9", 525, 233], ["M9", 525, 267], ["M9", 525, 275], ["M9", 525, 283], ["M9", 525, 317], ["M9", 525, 325],
  ["M9", 575, 25], ["M9", 575, 33], ["M9", 575, 67], ["M9", 575, 75], ["M9", 575, 83], ["M9", 575, 117], ["M9", 575, 125], ["M9", 575, 133], ["M9", 575, 167], ["M9", 575, 175], ["M9", 575, 183], ["M9", 575, 217], ["M9", 575, 225], ["M9", 575, 233], ["M9", 575, 267], ["M9", 575, 275], ["M9", 575, 283], ["M9", 575, 317], ["M9", 575, 325],
  ["M9", 625, 25], ["M9", 625, 33], ["M9", 625, 67], ["M9", 625, 75], ["M9", 625, 83], ["M9", 625, 117], ["M9", 625, 125], ["M9", 625, 133], ["M9", 625, 167], ["M9", 625, 175], ["M9", 625, 183], ["M9", 625, 217], ["M9", 625, 225], ["M9", 625, 233], ["M9", 625, 267], ["M9", 625, 275], ["M9", 625, 283], ["M9", 625, 317], ["M9", 625, 325],
  ["M9", 675, 25], ["M9", 675, 33], ["M9", 675, 67], ["M9", 675, 75], ["M9", 675, 83], ["M9", 675, 117], ["M9", 675, 125], ["M9", 675, 133], ["M9", 675, 167], ["M9", 675, 175], ["M9", 675, 183], ["M9", 675, 217], ["M9", 675, 225], ["M9", 675, 233], ["M9", 675, 267], ["M9", 675, 275], ["M9", 675, 283], ["M9", 675, 317], ["M9", 675, 325],
  ["M9", 725, 25], ["M9", 725, 33], ["M9", 725, 67], ["M9", 725, 75], ["M9", 725, 83], ["M9", 725, 117], ["M9", 725, 125], ["M9", 725, 133], ["M9", 725, 167], ["M9", 725, 175], ["M9", 725, 183], ["M9", 725, 217], ["M9", 725, 225], ["M9", 725, 233], ["M9", 725, 267], ["M9", 725, 275], ["M9", 725, 283], ["M9", 725, 317], ["M9", 725, 325],
  ["M9", 775, 25], ["M9", 775, 33], ["M9", 775, 67], ["M9", 775, 75], ["M9", 775, 83], ["M9", 775, 117], ["M9", 775, 125], ["M9", 775, 133], ["M9", 775, 167], ["M9", 775, 175], ["M9", 775, 183], ["M9", 775, 217], ["M9", 775, 225], ["M9", 775, 233], ["M9", 775, 267], ["M9", 775, 275], ["M9", 775, 283], ["M9", 775, 317], ["M9", 775, 325],
]
sources.VSS = [
  ["M9", 50, 50], ["M9", 50, 58], ["M9", 50, 92], ["M9", 50, 100], ["M9", 50, 108], ["M9", 50, 142], ["M9", 50, 150], ["M9", 50, 158], ["M9", 50, 192], ["M9", 50, 200], ["M9", 50, 208], ["M9", 50, 242], ["M9", 50, 250], ["M9", 50, 258], ["M9", 50, 292], ["M9", 50, 300],
  ["M9", 100, 50], ["M9", 100, 58], ["M9", 100, 92], ["M9", 100, 100], ["M9", 100, 108], ["M9", 100, 142], ["M9", 100, 150], ["M9", 100, 158], ["M9", 100, 192], ["M9", 100, 200], ["M9", 100, 208], ["M9", 100, 242], ["M9", 100, 250], ["M9", 100, 258], ["M9", 100, 292], ["M9", 100, 300],
  ["M9", 150, 50], ["M9", 150, 58], ["M9", 150, 92], ["M9", 150, 100], ["M9", 150, 108], ["M9", 150, 142], ["M9", 150, 150], ["M9", 150, 158], ["M9", 150, 192], ["M9", 150, 200], ["M9", 150, 208], ["M9", 150, 242], ["M9", 150, 250], ["M9", 150, 258], ["M9", 150, 292], ["M9", 150, 300],
  ["M9", 200, 50], ["M9", 200, 58], ["M9", 200, 92], ["M9", 200, 100], ["M9", 200, 108], ["M9", 200, 142], ["M9", 200, 150], ["M9", 200, 158], ["M9", 200, 192], ["M9", 200, 200], ["M9", 200, 208], ["M9", 200, 242], ["M9", 200, 250], ["M9", 200, 258], ["M9", 200, 292], ["M9", 200, 300],
  ["M9", 250, 50], ["M9", 250, 58], ["M9", 250, 92], ["M9", 250, 100], ["M9", 250, 108], ["M9", 250, 142], ["M9", 250, 150], ["M9", 250, 158], ["M9", 250, 192], ["M9", 250, 200], ["M9", 250, 208], ["M9", 250, 242], ["M9", 250, 250], ["M9", 250, 258], ["M9", 250, 292], ["M9", 250, 300],
  ["M9", 300, 50], ["M9", 300, 58], ["M9", 300, 92], ["M9", 300, 100], ["M9", 300, 108], ["M9", 300, 142], ["M9", 300, 150], ["M9", 300, 158], ["M9", 300, 192], ["M9", 300, 200], ["M9", 300, 208], ["M9", 300, 242], ["M9", 300, 250], ["M9", 300, 258], ["M9", 300, 292], ["M9", 300, 300],
  ["M9", 350, 50], ["M9", 350, 58], ["M9", 350, 92], ["M9", 350, 100], ["M9", 350, 108], ["M9", 350, 142], ["M9", 350, 150], ["M9", 350, 158], ["M9", 350, 192], ["M9", 350, 200], ["M9", 350, 208], ["M9", 350, 242], ["M9", 350, 250], ["M9", 350, 258], ["M9", 350, 292], ["M9", 350, 300],
  ["M9", 400, 50], ["M9", 400, 58], ["M9", 400, 92], ["M9", 400, 100], ["M9", 400, 108], ["M9", 400, 142], ["M9", 400, 150], ["M9", 400, 158], ["M9", 400, 192], ["M9", 400, 200], ["M9", 400, 208], ["M9", 400, 242], ["M9", 400, 250], ["M9", 400, 258], ["M9", 400, 292], ["M9", 400, 300],
  ["M9", 450, 50], ["M9", 450, 58], ["M9", 450, 92], ["M9", 450, 100], ["M9", 450, 108], ["M9", 450, 142], ["M9", 450, 150], ["M9", 450, 158], ["M9", 450, 192], ["M9", 450, 200], ["M9", 450, 208], ["M9", 450, 242], ["M9", 450, 250], ["M9", 450, 258], ["M9", 450, 292], ["M9", 450, 300],
  ["M9", 500, 50], ["M9", 500, 58], ["M9", 500, 92], ["M9", 500, 100], ["M9", 500, 108], ["M9", 500, 142], ["M9", 500, 150], ["M9", 500, 158], ["M9", 500, 192], ["M9", 500, 200], ["M9", 500, 208], ["M9", 500, 242], ["M9", 500, 250], ["M9", 500, 258], ["M9", 500, 292], ["M9", 500, 300],
  ["M9", 550, 50], ["M9", 550, 58], ["M9", 550, 92], ["M9", 550, 100], ["M9", 550, 108], ["M9", 550, 142], ["M9", 550, 150], ["M9", 550, 158], ["M9", 550, 192], ["M9", 550, 200], ["M9", 550, 208], ["M9", 550, 242], ["M9", 550, 250], ["M9", 550, 258], ["M9", 550, 292], ["M9", 550, 300],
  ["M9", 600, 50], ["M9", 600, 58], ["M9", 600, 92], ["M9", 600, 100], ["M9", 600, 108], ["M9", 600, 142], ["M9", 600, 150], ["M9", 600, 158], ["M9", 600, 192], ["M9", 600, 200], ["M9", 600, 208], ["M9", 600, 242], ["M9", 600, 250], ["M9", 600, 258], ["M9", 600, 292], ["M9", 600, 300],
  ["M9", 650, 50], ["M9", 650, 58], ["M9", 650, 92], ["M9", 650, 100], ["M9", 650, 108], ["M9", 650, 142], ["M9", 650, 150], ["M9", 650, 158], ["M9", 650, 192], ["M9", 650, 200], ["M9", 650, 208], ["M9", 650, 242], ["M9", 650, 250], ["M9", 650, 258], ["M9", 650, 292], ["M9", 650, 300],
  ["M9", 700, 50], ["M9", 700, 58], ["M9", 700, 92], ["M9", 700, 100], ["M9", 700, 108], ["M9", 700, 142], ["M9", 700, 150], ["M9", 700, 158], ["M9", 700, 192], ["M9", 700, 200], ["M9", 700, 208], ["M9", 700, 242], ["M9", 700, 250], ["M9", 700, 258], ["M9", 700, 292], ["M9", 700, 300],
  ["M9", 750, 50], ["M9", 750, 58], ["M9", 750, 92], ["M9", 750, 100], ["M9", 750, 108], ["M9", 750, 142], ["M9", 750, 150], ["M9", 750, 158], ["M9", 750, 192], ["M9", 750, 200], ["M9", 750, 208], ["M9", 750, 242], ["M9", 750, 250], ["M9", 750, 258], ["M9", 750, 292], ["M9", 750, 300],
]

# FILES
[files]
synth = "build/dcu_top/synth/netlist.v"
def = "build/dcu_top/final.def"
gds = "build/dcu_top/final.gds"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches sit where a chain passes from clk to reg_clk and at the end of each chain."
