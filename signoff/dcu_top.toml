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
modes = ["capture"]
reason = "In scan the test_mode bypass drives each domain's resets straight from its pin, which the tester holds still through capture."

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "Outside scan each pin reaches only two-flop reset synchronizers: the bypass is a fixed AND-OR cell whose pin input case analysis on test_mode cuts. reg_rst_n's synchronized reset also enters clk through a two-flop synchronizer, listed above."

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
# Each rail's bumps stand on a 50 um lattice of its own, VSS 15 um east and
# 25 um north of VDD. A bump feeds its M9 strap over a 16 um pad, given here
# as three points 8 um apart. The tables are generated from the floorplan's
# feed-point list by scripts/power_sources.py, which make checks.
[power]
sources.VDD = [
  ["M9", 8, 5.5], ["M9", 8, 13.5], ["M9", 8, 21.5], ["M9", 8, 55.5], ["M9", 8, 63.5], ["M9", 8, 71.5], ["M9", 8, 105.5], ["M9", 8, 113.5], ["M9", 8, 121.5], ["M9", 8, 155.5], ["M9", 8, 163.5], ["M9", 8, 171.5], ["M9", 8, 205.5], ["M9", 8, 213.5], ["M9", 8, 221.5], ["M9", 8, 255.5], ["M9", 8, 263.5], ["M9", 8, 271.5], ["M9", 8, 305.5], ["M9", 8, 313.5], ["M9", 8, 321.5],
  ["M9", 58, 5.5], ["M9", 58, 13.5], ["M9", 58, 21.5], ["M9", 58, 55.5], ["M9", 58, 63.5], ["M9", 58, 71.5], ["M9", 58, 105.5], ["M9", 58, 113.5], ["M9", 58, 121.5], ["M9", 58, 155.5], ["M9", 58, 163.5], ["M9", 58, 171.5], ["M9", 58, 205.5], ["M9", 58, 213.5], ["M9", 58, 221.5], ["M9", 58, 255.5], ["M9", 58, 263.5], ["M9", 58, 271.5], ["M9", 58, 305.5], ["M9", 58, 313.5], ["M9", 58, 321.5],
  ["M9", 108, 5.5], ["M9", 108, 13.5], ["M9", 108, 21.5], ["M9", 108, 55.5], ["M9", 108, 63.5], ["M9", 108, 71.5], ["M9", 108, 105.5], ["M9", 108, 113.5], ["M9", 108, 121.5], ["M9", 108, 155.5], ["M9", 108, 163.5], ["M9", 108, 171.5], ["M9", 108, 205.5], ["M9", 108, 213.5], ["M9", 108, 221.5], ["M9", 108, 255.5], ["M9", 108, 263.5], ["M9", 108, 271.5], ["M9", 108, 305.5], ["M9", 108, 313.5], ["M9", 108, 321.5],
  ["M9", 158, 5.5], ["M9", 158, 13.5], ["M9", 158, 21.5], ["M9", 158, 55.5], ["M9", 158, 63.5], ["M9", 158, 71.5], ["M9", 158, 105.5], ["M9", 158, 113.5], ["M9", 158, 121.5], ["M9", 158, 155.5], ["M9", 158, 163.5], ["M9", 158, 171.5], ["M9", 158, 205.5], ["M9", 158, 213.5], ["M9", 158, 221.5], ["M9", 158, 255.5], ["M9", 158, 263.5], ["M9", 158, 271.5], ["M9", 158, 305.5], ["M9", 158, 313.5], ["M9", 158, 321.5],
  ["M9", 208, 5.5], ["M9", 208, 13.5], ["M9", 208, 21.5], ["M9", 208, 55.5], ["M9", 208, 63.5], ["M9", 208, 71.5], ["M9", 208, 105.5], ["M9", 208, 113.5], ["M9", 208, 121.5], ["M9", 208, 155.5], ["M9", 208, 163.5], ["M9", 208, 171.5], ["M9", 208, 205.5], ["M9", 208, 213.5], ["M9", 208, 221.5], ["M9", 208, 255.5], ["M9", 208, 263.5], ["M9", 208, 271.5], ["M9", 208, 305.5], ["M9", 208, 313.5], ["M9", 208, 321.5],
  ["M9", 258, 5.5], ["M9", 258, 13.5], ["M9", 258, 21.5], ["M9", 258, 55.5], ["M9", 258, 63.5], ["M9", 258, 71.5], ["M9", 258, 105.5], ["M9", 258, 113.5], ["M9", 258, 121.5], ["M9", 258, 155.5], ["M9", 258, 163.5], ["M9", 258, 171.5], ["M9", 258, 205.5], ["M9", 258, 213.5], ["M9", 258, 221.5], ["M9", 258, 255.5], ["M9", 258, 263.5], ["M9", 258, 271.5], ["M9", 258, 305.5], ["M9", 258, 313.5], ["M9", 258, 321.5],
  ["M9", 308, 5.5], ["M9", 308, 13.5], ["M9", 308, 21.5], ["M9", 308, 55.5], ["M9", 308, 63.5], ["M9", 308, 71.5], ["M9", 308, 105.5], ["M9", 308, 113.5], ["M9", 308, 121.5], ["M9", 308, 155.5], ["M9", 308, 163.5], ["M9", 308, 171.5], ["M9", 308, 205.5], ["M9", 308, 213.5], ["M9", 308, 221.5], ["M9", 308, 255.5], ["M9", 308, 263.5], ["M9", 308, 271.5], ["M9", 308, 305.5], ["M9", 308, 313.5], ["M9", 308, 321.5],
  ["M9", 358, 5.5], ["M9", 358, 13.5], ["M9", 358, 21.5], ["M9", 358, 55.5], ["M9", 358, 63.5], ["M9", 358, 71.5], ["M9", 358, 105.5], ["M9", 358, 113.5], ["M9", 358, 121.5], ["M9", 358, 155.5], ["M9", 358, 163.5], ["M9", 358, 171.5], ["M9", 358, 205.5], ["M9", 358, 213.5], ["M9", 358, 221.5], ["M9", 358, 255.5], ["M9", 358, 263.5], ["M9", 358, 271.5], ["M9", 358, 305.5], ["M9", 358, 313.5], ["M9", 358, 321.5],
  ["M9", 408, 5.5], ["M9", 408, 13.5], ["M9", 408, 21.5], ["M9", 408, 55.5], ["M9", 408, 63.5], ["M9", 408, 71.5], ["M9", 408, 105.5], ["M9", 408, 113.5], ["M9", 408, 121.5], ["M9", 408, 155.5], ["M9", 408, 163.5], ["M9", 408, 171.5], ["M9", 408, 205.5], ["M9", 408, 213.5], ["M9", 408, 221.5], ["M9", 408, 255.5], ["M9", 408, 263.5], ["M9", 408, 271.5], ["M9", 408, 305.5], ["M9", 408, 313.5], ["M9", 408, 321.5],
  ["M9", 458, 5.5], ["M9", 458, 13.5], ["M9", 458, 21.5], ["M9", 458, 55.5], ["M9", 458, 63.5], ["M9", 458, 71.5], ["M9", 458, 105.5], ["M9", 458, 113.5], ["M9", 458, 121.5], ["M9", 458, 155.5], ["M9", 458, 163.5], ["M9", 458, 171.5], ["M9", 458, 205.5], ["M9", 458, 213.5], ["M9", 458, 221.5], ["M9", 458, 255.5], ["M9", 458, 263.5], ["M9", 458, 271.5], ["M9", 458, 305.5], ["M9", 458, 313.5], ["M9", 458, 321.5],
  ["M9", 508, 5.5], ["M9", 508, 13.5], ["M9", 508, 21.5], ["M9", 508, 55.5], ["M9", 508, 63.5], ["M9", 508, 71.5], ["M9", 508, 105.5], ["M9", 508, 113.5], ["M9", 508, 121.5], ["M9", 508, 155.5], ["M9", 508, 163.5], ["M9", 508, 171.5], ["M9", 508, 205.5], ["M9", 508, 213.5], ["M9", 508, 221.5], ["M9", 508, 255.5], ["M9", 508, 263.5], ["M9", 508, 271.5], ["M9", 508, 305.5], ["M9", 508, 313.5], ["M9", 508, 321.5],
  ["M9", 558, 5.5], ["M9", 558, 13.5], ["M9", 558, 21.5], ["M9", 558, 55.5], ["M9", 558, 63.5], ["M9", 558, 71.5], ["M9", 558, 105.5], ["M9", 558, 113.5], ["M9", 558, 121.5], ["M9", 558, 155.5], ["M9", 558, 163.5], ["M9", 558, 171.5], ["M9", 558, 205.5], ["M9", 558, 213.5], ["M9", 558, 221.5], ["M9", 558, 255.5], ["M9", 558, 263.5], ["M9", 558, 271.5], ["M9", 558, 305.5], ["M9", 558, 313.5], ["M9", 558, 321.5],
  ["M9", 608, 5.5], ["M9", 608, 13.5], ["M9", 608, 21.5], ["M9", 608, 55.5], ["M9", 608, 63.5], ["M9", 608, 71.5], ["M9", 608, 105.5], ["M9", 608, 113.5], ["M9", 608, 121.5], ["M9", 608, 155.5], ["M9", 608, 163.5], ["M9", 608, 171.5], ["M9", 608, 205.5], ["M9", 608, 213.5], ["M9", 608, 221.5], ["M9", 608, 255.5], ["M9", 608, 263.5], ["M9", 608, 271.5], ["M9", 608, 305.5], ["M9", 608, 313.5], ["M9", 608, 321.5],
  ["M9", 658, 5.5], ["M9", 658, 13.5], ["M9", 658, 21.5], ["M9", 658, 55.5], ["M9", 658, 63.5], ["M9", 658, 71.5], ["M9", 658, 105.5], ["M9", 658, 113.5], ["M9", 658, 121.5], ["M9", 658, 155.5], ["M9", 658, 163.5], ["M9", 658, 171.5], ["M9", 658, 205.5], ["M9", 658, 213.5], ["M9", 658, 221.5], ["M9", 658, 255.5], ["M9", 658, 263.5], ["M9", 658, 271.5], ["M9", 658, 305.5], ["M9", 658, 313.5], ["M9", 658, 321.5],
  ["M9", 708, 5.5], ["M9", 708, 13.5], ["M9", 708, 21.5], ["M9", 708, 55.5], ["M9", 708, 63.5], ["M9", 708, 71.5], ["M9", 708, 105.5], ["M9", 708, 113.5], ["M9", 708, 121.5], ["M9", 708, 155.5], ["M9", 708, 163.5], ["M9", 708, 171.5], ["M9", 708, 205.5], ["M9", 708, 213.5], ["M9", 708, 221.5], ["M9", 708, 255.5], ["M9", 708, 263.5], ["M9", 708, 271.5], ["M9", 708, 305.5], ["M9", 708, 313.5], ["M9", 708, 321.5],
  ["M9", 758, 5.5], ["M9", 758, 13.5], ["M9", 758, 21.5], ["M9", 758, 55.5], ["M9", 758, 63.5], ["M9", 758, 71.5], ["M9", 758, 105.5], ["M9", 758, 113.5], ["M9", 758, 121.5], ["M9", 758, 155.5], ["M9", 758, 163.5], ["M9", 758, 171.5], ["M9", 758, 205.5], ["M9", 758, 213.5], ["M9", 758, 221.5], ["M9", 758, 255.5], ["M9", 758, 263.5], ["M9", 758, 271.5], ["M9", 758, 305.5], ["M9", 758, 313.5], ["M9", 758, 321.5]
]
sources.VSS = [
  ["M9", 23, 30.5], ["M9", 23, 38.5], ["M9", 23, 46.5], ["M9", 23, 80.5], ["M9", 23, 88.5], ["M9", 23, 96.5], ["M9", 23, 130.5], ["M9", 23, 138.5], ["M9", 23, 146.5], ["M9", 23, 180.5], ["M9", 23, 188.5], ["M9", 23, 196.5], ["M9", 23, 230.5], ["M9", 23, 238.5], ["M9", 23, 246.5], ["M9", 23, 280.5], ["M9", 23, 288.5], ["M9", 23, 296.5], ["M9", 23, 330.5], ["M9", 23, 338.5], ["M9", 23, 346.5],
  ["M9", 73, 30.5], ["M9", 73, 38.5], ["M9", 73, 46.5], ["M9", 73, 80.5], ["M9", 73, 88.5], ["M9", 73, 96.5], ["M9", 73, 130.5], ["M9", 73, 138.5], ["M9", 73, 146.5], ["M9", 73, 180.5], ["M9", 73, 188.5], ["M9", 73, 196.5], ["M9", 73, 230.5], ["M9", 73, 238.5], ["M9", 73, 246.5], ["M9", 73, 280.5], ["M9", 73, 288.5], ["M9", 73, 296.5], ["M9", 73, 330.5], ["M9", 73, 338.5], ["M9", 73, 346.5],
  ["M9", 123, 30.5], ["M9", 123, 38.5], ["M9", 123, 46.5], ["M9", 123, 80.5], ["M9", 123, 88.5], ["M9", 123, 96.5], ["M9", 123, 130.5], ["M9", 123, 138.5], ["M9", 123, 146.5], ["M9", 123, 180.5], ["M9", 123, 188.5], ["M9", 123, 196.5], ["M9", 123, 230.5], ["M9", 123, 238.5], ["M9", 123, 246.5], ["M9", 123, 280.5], ["M9", 123, 288.5], ["M9", 123, 296.5], ["M9", 123, 330.5], ["M9", 123, 338.5], ["M9", 123, 346.5],
  ["M9", 173, 30.5], ["M9", 173, 38.5], ["M9", 173, 46.5], ["M9", 173, 80.5], ["M9", 173, 88.5], ["M9", 173, 96.5], ["M9", 173, 130.5], ["M9", 173, 138.5], ["M9", 173, 146.5], ["M9", 173, 180.5], ["M9", 173, 188.5], ["M9", 173, 196.5], ["M9", 173, 230.5], ["M9", 173, 238.5], ["M9", 173, 246.5], ["M9", 173, 280.5], ["M9", 173, 288.5], ["M9", 173, 296.5], ["M9", 173, 330.5], ["M9", 173, 338.5], ["M9", 173, 346.5],
  ["M9", 223, 30.5], ["M9", 223, 38.5], ["M9", 223, 46.5], ["M9", 223, 80.5], ["M9", 223, 88.5], ["M9", 223, 96.5], ["M9", 223, 130.5], ["M9", 223, 138.5], ["M9", 223, 146.5], ["M9", 223, 180.5], ["M9", 223, 188.5], ["M9", 223, 196.5], ["M9", 223, 230.5], ["M9", 223, 238.5], ["M9", 223, 246.5], ["M9", 223, 280.5], ["M9", 223, 288.5], ["M9", 223, 296.5], ["M9", 223, 330.5], ["M9", 223, 338.5], ["M9", 223, 346.5],
  ["M9", 273, 30.5], ["M9", 273, 38.5], ["M9", 273, 46.5], ["M9", 273, 80.5], ["M9", 273, 88.5], ["M9", 273, 96.5], ["M9", 273, 130.5], ["M9", 273, 138.5], ["M9", 273, 146.5], ["M9", 273, 180.5], ["M9", 273, 188.5], ["M9", 273, 196.5], ["M9", 273, 230.5], ["M9", 273, 238.5], ["M9", 273, 246.5], ["M9", 273, 280.5], ["M9", 273, 288.5], ["M9", 273, 296.5], ["M9", 273, 330.5], ["M9", 273, 338.5], ["M9", 273, 346.5],
  ["M9", 323, 30.5], ["M9", 323, 38.5], ["M9", 323, 46.5], ["M9", 323, 80.5], ["M9", 323, 88.5], ["M9", 323, 96.5], ["M9", 323, 130.5], ["M9", 323, 138.5], ["M9", 323, 146.5], ["M9", 323, 180.5], ["M9", 323, 188.5], ["M9", 323, 196.5], ["M9", 323, 230.5], ["M9", 323, 238.5], ["M9", 323, 246.5], ["M9", 323, 280.5], ["M9", 323, 288.5], ["M9", 323, 296.5], ["M9", 323, 330.5], ["M9", 323, 338.5], ["M9", 323, 346.5],
  ["M9", 373, 30.5], ["M9", 373, 38.5], ["M9", 373, 46.5], ["M9", 373, 80.5], ["M9", 373, 88.5], ["M9", 373, 96.5], ["M9", 373, 130.5], ["M9", 373, 138.5], ["M9", 373, 146.5], ["M9", 373, 180.5], ["M9", 373, 188.5], ["M9", 373, 196.5], ["M9", 373, 230.5], ["M9", 373, 238.5], ["M9", 373, 246.5], ["M9", 373, 280.5], ["M9", 373, 288.5], ["M9", 373, 296.5], ["M9", 373, 330.5], ["M9", 373, 338.5], ["M9", 373, 346.5],
  ["M9", 423, 30.5], ["M9", 423, 38.5], ["M9", 423, 46.5], ["M9", 423, 80.5], ["M9", 423, 88.5], ["M9", 423, 96.5], ["M9", 423, 130.5], ["M9", 423, 138.5], ["M9", 423, 146.5], ["M9", 423, 180.5], ["M9", 423, 188.5], ["M9", 423, 196.5], ["M9", 423, 230.5], ["M9", 423, 238.5], ["M9", 423, 246.5], ["M9", 423, 280.5], ["M9", 423, 288.5], ["M9", 423, 296.5], ["M9", 423, 330.5], ["M9", 423, 338.5], ["M9", 423, 346.5],
  ["M9", 473, 30.5], ["M9", 473, 38.5], ["M9", 473, 46.5], ["M9", 473, 80.5], ["M9", 473, 88.5], ["M9", 473, 96.5], ["M9", 473, 130.5], ["M9", 473, 138.5], ["M9", 473, 146.5], ["M9", 473, 180.5], ["M9", 473, 188.5], ["M9", 473, 196.5], ["M9", 473, 230.5], ["M9", 473, 238.5], ["M9", 473, 246.5], ["M9", 473, 280.5], ["M9", 473, 288.5], ["M9", 473, 296.5], ["M9", 473, 330.5], ["M9", 473, 338.5], ["M9", 473, 346.5],
  ["M9", 523, 30.5], ["M9", 523, 38.5], ["M9", 523, 46.5], ["M9", 523, 80.5], ["M9", 523, 88.5], ["M9", 523, 96.5], ["M9", 523, 130.5], ["M9", 523, 138.5], ["M9", 523, 146.5], ["M9", 523, 180.5], ["M9", 523, 188.5], ["M9", 523, 196.5], ["M9", 523, 230.5], ["M9", 523, 238.5], ["M9", 523, 246.5], ["M9", 523, 280.5], ["M9", 523, 288.5], ["M9", 523, 296.5], ["M9", 523, 330.5], ["M9", 523, 338.5], ["M9", 523, 346.5],
  ["M9", 573, 30.5], ["M9", 573, 38.5], ["M9", 573, 46.5], ["M9", 573, 80.5], ["M9", 573, 88.5], ["M9", 573, 96.5], ["M9", 573, 130.5], ["M9", 573, 138.5], ["M9", 573, 146.5], ["M9", 573, 180.5], ["M9", 573, 188.5], ["M9", 573, 196.5], ["M9", 573, 230.5], ["M9", 573, 238.5], ["M9", 573, 246.5], ["M9", 573, 280.5], ["M9", 573, 288.5], ["M9", 573, 296.5], ["M9", 573, 330.5], ["M9", 573, 338.5], ["M9", 573, 346.5],
  ["M9", 623, 30.5], ["M9", 623, 38.5], ["M9", 623, 46.5], ["M9", 623, 80.5], ["M9", 623, 88.5], ["M9", 623, 96.5], ["M9", 623, 130.5], ["M9", 623, 138.5], ["M9", 623, 146.5], ["M9", 623, 180.5], ["M9", 623, 188.5], ["M9", 623, 196.5], ["M9", 623, 230.5], ["M9", 623, 238.5], ["M9", 623, 246.5], ["M9", 623, 280.5], ["M9", 623, 288.5], ["M9", 623, 296.5], ["M9", 623, 330.5], ["M9", 623, 338.5], ["M9", 623, 346.5],
  ["M9", 673, 30.5], ["M9", 673, 38.5], ["M9", 673, 46.5], ["M9", 673, 80.5], ["M9", 673, 88.5], ["M9", 673, 96.5], ["M9", 673, 130.5], ["M9", 673, 138.5], ["M9", 673, 146.5], ["M9", 673, 180.5], ["M9", 673, 188.5], ["M9", 673, 196.5], ["M9", 673, 230.5], ["M9", 673, 238.5], ["M9", 673, 246.5], ["M9", 673, 280.5], ["M9", 673, 288.5], ["M9", 673, 296.5], ["M9", 673, 330.5], ["M9", 673, 338.5], ["M9", 673, 346.5],
  ["M9", 723, 30.5], ["M9", 723, 38.5], ["M9", 723, 46.5], ["M9", 723, 80.5], ["M9", 723, 88.5], ["M9", 723, 96.5], ["M9", 723, 130.5], ["M9", 723, 138.5], ["M9", 723, 146.5], ["M9", 723, 180.5], ["M9", 723, 188.5], ["M9", 723, 196.5], ["M9", 723, 230.5], ["M9", 723, 238.5], ["M9", 723, 246.5], ["M9", 723, 280.5], ["M9", 723, 288.5], ["M9", 723, 296.5], ["M9", 723, 330.5], ["M9", 723, 338.5], ["M9", 723, 346.5],
  ["M9", 773, 30.5], ["M9", 773, 38.5], ["M9", 773, 46.5], ["M9", 773, 80.5], ["M9", 773, 88.5], ["M9", 773, 96.5], ["M9", 773, 130.5], ["M9", 773, 138.5], ["M9", 773, 146.5], ["M9", 773, 180.5], ["M9", 773, 188.5], ["M9", 773, 196.5], ["M9", 773, 230.5], ["M9", 773, 238.5], ["M9", 773, 246.5], ["M9", 773, 280.5], ["M9", 773, 288.5], ["M9", 773, 296.5], ["M9", 773, 330.5], ["M9", 773, 338.5], ["M9", 773, 346.5]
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
