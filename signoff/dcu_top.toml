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
reason = "The core loads the read data only at an access, at the edge that raises its acknowledge, and takes no new request while the acknowledge is high. No reset clears the data, so it holds through a core reset too, and reg_clk samples it behind the synchronized acknowledge."

[[crossing]]
scheme = "qualified"
from = ["u_bist.status_pass*", "u_bist.status_aborted*", "u_bist.status_index*", "u_bist.status_fail*"]
reason = "The BIST status fields change only when a run starts or ends, and a core reset clears the done flag alone. tck captures them behind the synchronized done flag, which rises after they are set, and a run starts only at the Update-IR of a BIST_START scan, several tck cycles before the next BIST_STATUS capture."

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
# Each rail's bumps stand on a 50 um lattice of its own, VSS 12.5 um east and
# 22.5 um north of VDD. A bump's 16 um pad lands on the three M9 straps of its
# rail underneath, given here as three points 6.5 um apart on each. The
# tables are generated from the ECO stage's feed-point list by
# scripts/power_sources.py, which make checks.
[power]
sources.VDD = [
  ["M9", 3, 7], ["M9", 3, 13.5], ["M9", 3, 20], ["M9", 3, 57], ["M9", 3, 63.5], ["M9", 3, 70], ["M9", 3, 107], ["M9", 3, 113.5], ["M9", 3, 120], ["M9", 3, 157], ["M9", 3, 163.5], ["M9", 3, 170], ["M9", 3, 207], ["M9", 3, 213.5], ["M9", 3, 220], ["M9", 3, 257], ["M9", 3, 263.5], ["M9", 3, 270], ["M9", 3, 307], ["M9", 3, 313.5], ["M9", 3, 320],
  ["M9", 8, 7], ["M9", 8, 13.5], ["M9", 8, 20], ["M9", 8, 57], ["M9", 8, 63.5], ["M9", 8, 70], ["M9", 8, 107], ["M9", 8, 113.5], ["M9", 8, 120], ["M9", 8, 157], ["M9", 8, 163.5], ["M9", 8, 170], ["M9", 8, 207], ["M9", 8, 213.5], ["M9", 8, 220], ["M9", 8, 257], ["M9", 8, 263.5], ["M9", 8, 270], ["M9", 8, 307], ["M9", 8, 313.5], ["M9", 8, 320],
  ["M9", 13, 7], ["M9", 13, 13.5], ["M9", 13, 20], ["M9", 13, 57], ["M9", 13, 63.5], ["M9", 13, 70], ["M9", 13, 107], ["M9", 13, 113.5], ["M9", 13, 120], ["M9", 13, 157], ["M9", 13, 163.5], ["M9", 13, 170], ["M9", 13, 207], ["M9", 13, 213.5], ["M9", 13, 220], ["M9", 13, 257], ["M9", 13, 263.5], ["M9", 13, 270], ["M9", 13, 307], ["M9", 13, 313.5], ["M9", 13, 320],
  ["M9", 53, 7], ["M9", 53, 13.5], ["M9", 53, 20], ["M9", 53, 57], ["M9", 53, 63.5], ["M9", 53, 70], ["M9", 53, 107], ["M9", 53, 113.5], ["M9", 53, 120], ["M9", 53, 157], ["M9", 53, 163.5], ["M9", 53, 170], ["M9", 53, 207], ["M9", 53, 213.5], ["M9", 53, 220], ["M9", 53, 257], ["M9", 53, 263.5], ["M9", 53, 270], ["M9", 53, 307], ["M9", 53, 313.5], ["M9", 53, 320],
  ["M9", 58, 7], ["M9", 58, 13.5], ["M9", 58, 20], ["M9", 58, 57], ["M9", 58, 63.5], ["M9", 58, 70], ["M9", 58, 107], ["M9", 58, 113.5], ["M9", 58, 120], ["M9", 58, 157], ["M9", 58, 163.5], ["M9", 58, 170], ["M9", 58, 207], ["M9", 58, 213.5], ["M9", 58, 220], ["M9", 58, 257], ["M9", 58, 263.5], ["M9", 58, 270], ["M9", 58, 307], ["M9", 58, 313.5], ["M9", 58, 320],
  ["M9", 63, 7], ["M9", 63, 13.5], ["M9", 63, 20], ["M9", 63, 57], ["M9", 63, 63.5], ["M9", 63, 70], ["M9", 63, 107], ["M9", 63, 113.5], ["M9", 63, 120], ["M9", 63, 157], ["M9", 63, 163.5], ["M9", 63, 170], ["M9", 63, 207], ["M9", 63, 213.5], ["M9", 63, 220], ["M9", 63, 257], ["M9", 63, 263.5], ["M9", 63, 270], ["M9", 63, 307], ["M9", 63, 313.5], ["M9", 63, 320],
  ["M9", 103, 7], ["M9", 103, 13.5], ["M9", 103, 20], ["M9", 103, 57], ["M9", 103, 63.5], ["M9", 103, 70], ["M9", 103, 107], ["M9", 103, 113.5], ["M9", 103, 120], ["M9", 103, 157], ["M9", 103, 163.5], ["M9", 103, 170], ["M9", 103, 207], ["M9", 103, 213.5], ["M9", 103, 220], ["M9", 103, 257], ["M9", 103, 263.5], ["M9", 103, 270], ["M9", 103, 307], ["M9", 103, 313.5], ["M9", 103, 320],
  ["M9", 108, 7], ["M9", 108, 13.5], ["M9", 108, 20], ["M9", 108, 57], ["M9", 108, 63.5], ["M9", 108, 70], ["M9", 108, 107], ["M9", 108, 113.5], ["M9", 108, 120], ["M9", 108, 157], ["M9", 108, 163.5], ["M9", 108, 170], ["M9", 108, 207], ["M9", 108, 213.5], ["M9", 108, 220], ["M9", 108, 257], ["M9", 108, 263.5], ["M9", 108, 270], ["M9", 108, 307], ["M9", 108, 313.5], ["M9", 108, 320],
  ["M9", 113, 7], ["M9", 113, 13.5], ["M9", 113, 20], ["M9", 113, 57], ["M9", 113, 63.5], ["M9", 113, 70], ["M9", 113, 107], ["M9", 113, 113.5], ["M9", 113, 120], ["M9", 113, 157], ["M9", 113, 163.5], ["M9", 113, 170], ["M9", 113, 207], ["M9", 113, 213.5], ["M9", 113, 220], ["M9", 113, 257], ["M9", 113, 263.5], ["M9", 113, 270], ["M9", 113, 307], ["M9", 113, 313.5], ["M9", 113, 320],
  ["M9", 153, 7], ["M9", 153, 13.5], ["M9", 153, 20], ["M9", 153, 57], ["M9", 153, 63.5], ["M9", 153, 70], ["M9", 153, 107], ["M9", 153, 113.5], ["M9", 153, 120], ["M9", 153, 157], ["M9", 153, 163.5], ["M9", 153, 170], ["M9", 153, 207], ["M9", 153, 213.5], ["M9", 153, 220], ["M9", 153, 257], ["M9", 153, 263.5], ["M9", 153, 270], ["M9", 153, 307], ["M9", 153, 313.5], ["M9", 153, 320],
  ["M9", 158, 7], ["M9", 158, 13.5], ["M9", 158, 20], ["M9", 158, 57], ["M9", 158, 63.5], ["M9", 158, 70], ["M9", 158, 107], ["M9", 158, 113.5], ["M9", 158, 120], ["M9", 158, 157], ["M9", 158, 163.5], ["M9", 158, 170], ["M9", 158, 207], ["M9", 158, 213.5], ["M9", 158, 220], ["M9", 158, 257], ["M9", 158, 263.5], ["M9", 158, 270], ["M9", 158, 307], ["M9", 158, 313.5], ["M9", 158, 320],
  ["M9", 163, 7], ["M9", 163, 13.5], ["M9", 163, 20], ["M9", 163, 57], ["M9", 163, 63.5], ["M9", 163, 70], ["M9", 163, 107], ["M9", 163, 113.5], ["M9", 163, 120], ["M9", 163, 157], ["M9", 163, 163.5], ["M9", 163, 170], ["M9", 163, 207], ["M9", 163, 213.5], ["M9", 163, 220], ["M9", 163, 257], ["M9", 163, 263.5], ["M9", 163, 270], ["M9", 163, 307], ["M9", 163, 313.5], ["M9", 163, 320],
  ["M9", 203, 7], ["M9", 203, 13.5], ["M9", 203, 20], ["M9", 203, 57], ["M9", 203, 63.5], ["M9", 203, 70], ["M9", 203, 107], ["M9", 203, 113.5], ["M9", 203, 120], ["M9", 203, 157], ["M9", 203, 163.5], ["M9", 203, 170], ["M9", 203, 207], ["M9", 203, 213.5], ["M9", 203, 220], ["M9", 203, 257], ["M9", 203, 263.5], ["M9", 203, 270], ["M9", 203, 307], ["M9", 203, 313.5], ["M9", 203, 320],
  ["M9", 208, 7], ["M9", 208, 13.5], ["M9", 208, 20], ["M9", 208, 57], ["M9", 208, 63.5], ["M9", 208, 70], ["M9", 208, 107], ["M9", 208, 113.5], ["M9", 208, 120], ["M9", 208, 157], ["M9", 208, 163.5], ["M9", 208, 170], ["M9", 208, 207], ["M9", 208, 213.5], ["M9", 208, 220], ["M9", 208, 257], ["M9", 208, 263.5], ["M9", 208, 270], ["M9", 208, 307], ["M9", 208, 313.5], ["M9", 208, 320],
  ["M9", 213, 7], ["M9", 213, 13.5], ["M9", 213, 20], ["M9", 213, 57], ["M9", 213, 63.5], ["M9", 213, 70], ["M9", 213, 107], ["M9", 213, 113.5], ["M9", 213, 120], ["M9", 213, 157], ["M9", 213, 163.5], ["M9", 213, 170], ["M9", 213, 207], ["M9", 213, 213.5], ["M9", 213, 220], ["M9", 213, 257], ["M9", 213, 263.5], ["M9", 213, 270], ["M9", 213, 307], ["M9", 213, 313.5], ["M9", 213, 320],
  ["M9", 253, 7], ["M9", 253, 13.5], ["M9", 253, 20], ["M9", 253, 57], ["M9", 253, 63.5], ["M9", 253, 70], ["M9", 253, 107], ["M9", 253, 113.5], ["M9", 253, 120], ["M9", 253, 157], ["M9", 253, 163.5], ["M9", 253, 170], ["M9", 253, 207], ["M9", 253, 213.5], ["M9", 253, 220], ["M9", 253, 257], ["M9", 253, 263.5], ["M9", 253, 270], ["M9", 253, 307], ["M9", 253, 313.5], ["M9", 253, 320],
  ["M9", 258, 7], ["M9", 258, 13.5], ["M9", 258, 20], ["M9", 258, 57], ["M9", 258, 63.5], ["M9", 258, 70], ["M9", 258, 107], ["M9", 258, 113.5], ["M9", 258, 120], ["M9", 258, 157], ["M9", 258, 163.5], ["M9", 258, 170], ["M9", 258, 207], ["M9", 258, 213.5], ["M9", 258, 220], ["M9", 258, 257], ["M9", 258, 263.5], ["M9", 258, 270], ["M9", 258, 307], ["M9", 258, 313.5], ["M9", 258, 320],
  ["M9", 263, 7], ["M9", 263, 13.5], ["M9", 263, 20], ["M9", 263, 57], ["M9", 263, 63.5], ["M9", 263, 70], ["M9", 263, 107], ["M9", 263, 113.5], ["M9", 263, 120], ["M9", 263, 157], ["M9", 263, 163.5], ["M9", 263, 170], ["M9", 263, 207], ["M9", 263, 213.5], ["M9", 263, 220], ["M9", 263, 257], ["M9", 263, 263.5], ["M9", 263, 270], ["M9", 263, 307], ["M9", 263, 313.5], ["M9", 263, 320],
  ["M9", 303, 7], ["M9", 303, 13.5], ["M9", 303, 20], ["M9", 303, 57], ["M9", 303, 63.5], ["M9", 303, 70], ["M9", 303, 107], ["M9", 303, 113.5], ["M9", 303, 120], ["M9", 303, 157], ["M9", 303, 163.5], ["M9", 303, 170], ["M9", 303, 207], ["M9", 303, 213.5], ["M9", 303, 220], ["M9", 303, 257], ["M9", 303, 263.5], ["M9", 303, 270], ["M9", 303, 307], ["M9", 303, 313.5], ["M9", 303, 320],
  ["M9", 308, 7], ["M9", 308, 13.5], ["M9", 308, 20], ["M9", 308, 57], ["M9", 308, 63.5], ["M9", 308, 70], ["M9", 308, 107], ["M9", 308, 113.5], ["M9", 308, 120], ["M9", 308, 157], ["M9", 308, 163.5], ["M9", 308, 170], ["M9", 308, 207], ["M9", 308, 213.5], ["M9", 308, 220], ["M9", 308, 257], ["M9", 308, 263.5], ["M9", 308, 270], ["M9", 308, 307], ["M9", 308, 313.5], ["M9", 308, 320],
  ["M9", 313, 7], ["M9", 313, 13.5], ["M9", 313, 20], ["M9", 313, 57], ["M9", 313, 63.5], ["M9", 313, 70], ["M9", 313, 107], ["M9", 313, 113.5], ["M9", 313, 120], ["M9", 313, 157], ["M9", 313, 163.5], ["M9", 313, 170], ["M9", 313, 207], ["M9", 313, 213.5], ["M9", 313, 220], ["M9", 313, 257], ["M9", 313, 263.5], ["M9", 313, 270], ["M9", 313, 307], ["M9", 313, 313.5], ["M9", 313, 320],
  ["M9", 353, 7], ["M9", 353, 13.5], ["M9", 353, 20], ["M9", 353, 57], ["M9", 353, 63.5], ["M9", 353, 70], ["M9", 353, 107], ["M9", 353, 113.5], ["M9", 353, 120], ["M9", 353, 157], ["M9", 353, 163.5], ["M9", 353, 170], ["M9", 353, 207], ["M9", 353, 213.5], ["M9", 353, 220], ["M9", 353, 257], ["M9", 353, 263.5], ["M9", 353, 270], ["M9", 353, 307], ["M9", 353, 313.5], ["M9", 353, 320],
  ["M9", 358, 7], ["M9", 358, 13.5], ["M9", 358, 20], ["M9", 358, 57], ["M9", 358, 63.5], ["M9", 358, 70], ["M9", 358, 107], ["M9", 358, 113.5], ["M9", 358, 120], ["M9", 358, 157], ["M9", 358, 163.5], ["M9", 358, 170], ["M9", 358, 207], ["M9", 358, 213.5], ["M9", 358, 220], ["M9", 358, 257], ["M9", 358, 263.5], ["M9", 358, 270], ["M9", 358, 307], ["M9", 358, 313.5], ["M9", 358, 320],
  ["M9", 363, 7], ["M9", 363, 13.5], ["M9", 363, 20], ["M9", 363, 57], ["M9", 363, 63.5], ["M9", 363, 70], ["M9", 363, 107], ["M9", 363, 113.5], ["M9", 363, 120], ["M9", 363, 157], ["M9", 363, 163.5], ["M9", 363, 170], ["M9", 363, 207], ["M9", 363, 213.5], ["M9", 363, 220], ["M9", 363, 257], ["M9", 363, 263.5], ["M9", 363, 270], ["M9", 363, 307], ["M9", 363, 313.5], ["M9", 363, 320],
  ["M9", 403, 7], ["M9", 403, 13.5], ["M9", 403, 20], ["M9", 403, 57], ["M9", 403, 63.5], ["M9", 403, 70], ["M9", 403, 107], ["M9", 403, 113.5], ["M9", 403, 120], ["M9", 403, 157], ["M9", 403, 163.5], ["M9", 403, 170], ["M9", 403, 207], ["M9", 403, 213.5], ["M9", 403, 220], ["M9", 403, 257], ["M9", 403, 263.5], ["M9", 403, 270], ["M9", 403, 307], ["M9", 403, 313.5], ["M9", 403, 320],
  ["M9", 408, 7], ["M9", 408, 13.5], ["M9", 408, 20], ["M9", 408, 57], ["M9", 408, 63.5], ["M9", 408, 70], ["M9", 408, 107], ["M9", 408, 113.5], ["M9", 408, 120], ["M9", 408, 157], ["M9", 408, 163.5], ["M9", 408, 170], ["M9", 408, 207], ["M9", 408, 213.5], ["M9", 408, 220], ["M9", 408, 257], ["M9", 408, 263.5], ["M9", 408, 270], ["M9", 408, 307], ["M9", 408, 313.5], ["M9", 408, 320],
  ["M9", 413, 7], ["M9", 413, 13.5], ["M9", 413, 20], ["M9", 413, 57], ["M9", 413, 63.5], ["M9", 413, 70], ["M9", 413, 107], ["M9", 413, 113.5], ["M9", 413, 120], ["M9", 413, 157], ["M9", 413, 163.5], ["M9", 413, 170], ["M9", 413, 207], ["M9", 413, 213.5], ["M9", 413, 220], ["M9", 413, 257], ["M9", 413, 263.5], ["M9", 413, 270], ["M9", 413, 307], ["M9", 413, 313.5], ["M9", 413, 320],
  ["M9", 453, 7], ["M9", 453, 13.5], ["M9", 453, 20], ["M9", 453, 57], ["M9", 453, 63.5], ["M9", 453, 70], ["M9", 453, 107], ["M9", 453, 113.5], ["M9", 453, 120], ["M9", 453, 157], ["M9", 453, 163.5], ["M9", 453, 170], ["M9", 453, 207], ["M9", 453, 213.5], ["M9", 453, 220], ["M9", 453, 257], ["M9", 453, 263.5], ["M9", 453, 270], ["M9", 453, 307], ["M9", 453, 313.5], ["M9", 453, 320],
  ["M9", 458, 7], ["M9", 458, 13.5], ["M9", 458, 20], ["M9", 458, 57], ["M9", 458, 63.5], ["M9", 458, 70], ["M9", 458, 107], ["M9", 458, 113.5], ["M9", 458, 120], ["M9", 458, 157], ["M9", 458, 163.5], ["M9", 458, 170], ["M9", 458, 207], ["M9", 458, 213.5], ["M9", 458, 220], ["M9", 458, 257], ["M9", 458, 263.5], ["M9", 458, 270], ["M9", 458, 307], ["M9", 458, 313.5], ["M9", 458, 320],
  ["M9", 463, 7], ["M9", 463, 13.5], ["M9", 463, 20], ["M9", 463, 57], ["M9", 463, 63.5], ["M9", 463, 70], ["M9", 463, 107], ["M9", 463, 113.5], ["M9", 463, 120], ["M9", 463, 157], ["M9", 463, 163.5], ["M9", 463, 170], ["M9", 463, 207], ["M9", 463, 213.5], ["M9", 463, 220], ["M9", 463, 257], ["M9", 463, 263.5], ["M9", 463, 270], ["M9", 463, 307], ["M9", 463, 313.5], ["M9", 463, 320],
  ["M9", 503, 7], ["M9", 503, 13.5], ["M9", 503, 20], ["M9", 503, 57], ["M9", 503, 63.5], ["M9", 503, 70], ["M9", 503, 107], ["M9", 503, 113.5], ["M9", 503, 120], ["M9", 503, 157], ["M9", 503, 163.5], ["M9", 503, 170], ["M9", 503, 207], ["M9", 503, 213.5], ["M9", 503, 220], ["M9", 503, 257], ["M9", 503, 263.5], ["M9", 503, 270], ["M9", 503, 307], ["M9", 503, 313.5], ["M9", 503, 320],
  ["M9", 508, 7], ["M9", 508, 13.5], ["M9", 508, 20], ["M9", 508, 57], ["M9", 508, 63.5], ["M9", 508, 70], ["M9", 508, 107], ["M9", 508, 113.5], ["M9", 508, 120], ["M9", 508, 157], ["M9", 508, 163.5], ["M9", 508, 170], ["M9", 508, 207], ["M9", 508, 213.5], ["M9", 508, 220], ["M9", 508, 257], ["M9", 508, 263.5], ["M9", 508, 270], ["M9", 508, 307], ["M9", 508, 313.5], ["M9", 508, 320],
  ["M9", 513, 7], ["M9", 513, 13.5], ["M9", 513, 20], ["M9", 513, 57], ["M9", 513, 63.5], ["M9", 513, 70], ["M9", 513, 107], ["M9", 513, 113.5], ["M9", 513, 120], ["M9", 513, 157], ["M9", 513, 163.5], ["M9", 513, 170], ["M9", 513, 207], ["M9", 513, 213.5], ["M9", 513, 220], ["M9", 513, 257], ["M9", 513, 263.5], ["M9", 513, 270], ["M9", 513, 307], ["M9", 513, 313.5], ["M9", 513, 320],
  ["M9", 553, 7], ["M9", 553, 13.5], ["M9", 553, 20], ["M9", 553, 57], ["M9", 553, 63.5], ["M9", 553, 70], ["M9", 553, 107], ["M9", 553, 113.5], ["M9", 553, 120], ["M9", 553, 157], ["M9", 553, 163.5], ["M9", 553, 170], ["M9", 553, 207], ["M9", 553, 213.5], ["M9", 553, 220], ["M9", 553, 257], ["M9", 553, 263.5], ["M9", 553, 270], ["M9", 553, 307], ["M9", 553, 313.5], ["M9", 553, 320],
  ["M9", 558, 7], ["M9", 558, 13.5], ["M9", 558, 20], ["M9", 558, 57], ["M9", 558, 63.5], ["M9", 558, 70], ["M9", 558, 107], ["M9", 558, 113.5], ["M9", 558, 120], ["M9", 558, 157], ["M9", 558, 163.5], ["M9", 558, 170], ["M9", 558, 207], ["M9", 558, 213.5], ["M9", 558, 220], ["M9", 558, 257], ["M9", 558, 263.5], ["M9", 558, 270], ["M9", 558, 307], ["M9", 558, 313.5], ["M9", 558, 320],
  ["M9", 563, 7], ["M9", 563, 13.5], ["M9", 563, 20], ["M9", 563, 57], ["M9", 563, 63.5], ["M9", 563, 70], ["M9", 563, 107], ["M9", 563, 113.5], ["M9", 563, 120], ["M9", 563, 157], ["M9", 563, 163.5], ["M9", 563, 170], ["M9", 563, 207], ["M9", 563, 213.5], ["M9", 563, 220], ["M9", 563, 257], ["M9", 563, 263.5], ["M9", 563, 270], ["M9", 563, 307], ["M9", 563, 313.5], ["M9", 563, 320],
  ["M9", 603, 7], ["M9", 603, 13.5], ["M9", 603, 20], ["M9", 603, 57], ["M9", 603, 63.5], ["M9", 603, 70], ["M9", 603, 107], ["M9", 603, 113.5], ["M9", 603, 120], ["M9", 603, 157], ["M9", 603, 163.5], ["M9", 603, 170], ["M9", 603, 207], ["M9", 603, 213.5], ["M9", 603, 220], ["M9", 603, 257], ["M9", 603, 263.5], ["M9", 603, 270], ["M9", 603, 307], ["M9", 603, 313.5], ["M9", 603, 320],
  ["M9", 608, 7], ["M9", 608, 13.5], ["M9", 608, 20], ["M9", 608, 57], ["M9", 608, 63.5], ["M9", 608, 70], ["M9", 608, 107], ["M9", 608, 113.5], ["M9", 608, 120], ["M9", 608, 157], ["M9", 608, 163.5], ["M9", 608, 170], ["M9", 608, 207], ["M9", 608, 213.5], ["M9", 608, 220], ["M9", 608, 257], ["M9", 608, 263.5], ["M9", 608, 270], ["M9", 608, 307], ["M9", 608, 313.5], ["M9", 608, 320],
  ["M9", 613, 7], ["M9", 613, 13.5], ["M9", 613, 20], ["M9", 613, 57], ["M9", 613, 63.5], ["M9", 613, 70], ["M9", 613, 107], ["M9", 613, 113.5], ["M9", 613, 120], ["M9", 613, 157], ["M9", 613, 163.5], ["M9", 613, 170], ["M9", 613, 207], ["M9", 613, 213.5], ["M9", 613, 220], ["M9", 613, 257], ["M9", 613, 263.5], ["M9", 613, 270], ["M9", 613, 307], ["M9", 613, 313.5], ["M9", 613, 320],
  ["M9", 653, 7], ["M9", 653, 13.5], ["M9", 653, 20], ["M9", 653, 57], ["M9", 653, 63.5], ["M9", 653, 70], ["M9", 653, 107], ["M9", 653, 113.5], ["M9", 653, 120], ["M9", 653, 157], ["M9", 653, 163.5], ["M9", 653, 170], ["M9", 653, 207], ["M9", 653, 213.5], ["M9", 653, 220], ["M9", 653, 257], ["M9", 653, 263.5], ["M9", 653, 270], ["M9", 653, 307], ["M9", 653, 313.5], ["M9", 653, 320],
  ["M9", 658, 7], ["M9", 658, 13.5], ["M9", 658, 20], ["M9", 658, 57], ["M9", 658, 63.5], ["M9", 658, 70], ["M9", 658, 107], ["M9", 658, 113.5], ["M9", 658, 120], ["M9", 658, 157], ["M9", 658, 163.5], ["M9", 658, 170], ["M9", 658, 207], ["M9", 658, 213.5], ["M9", 658, 220], ["M9", 658, 257], ["M9", 658, 263.5], ["M9", 658, 270], ["M9", 658, 307], ["M9", 658, 313.5], ["M9", 658, 320],
  ["M9", 663, 7], ["M9", 663, 13.5], ["M9", 663, 20], ["M9", 663, 57], ["M9", 663, 63.5], ["M9", 663, 70], ["M9", 663, 107], ["M9", 663, 113.5], ["M9", 663, 120], ["M9", 663, 157], ["M9", 663, 163.5], ["M9", 663, 170], ["M9", 663, 207], ["M9", 663, 213.5], ["M9", 663, 220], ["M9", 663, 257], ["M9", 663, 263.5], ["M9", 663, 270], ["M9", 663, 307], ["M9", 663, 313.5], ["M9", 663, 320],
  ["M9", 703, 7], ["M9", 703, 13.5], ["M9", 703, 20], ["M9", 703, 57], ["M9", 703, 63.5], ["M9", 703, 70], ["M9", 703, 107], ["M9", 703, 113.5], ["M9", 703, 120], ["M9", 703, 157], ["M9", 703, 163.5], ["M9", 703, 170], ["M9", 703, 207], ["M9", 703, 213.5], ["M9", 703, 220], ["M9", 703, 257], ["M9", 703, 263.5], ["M9", 703, 270], ["M9", 703, 307], ["M9", 703, 313.5], ["M9", 703, 320],
  ["M9", 708, 7], ["M9", 708, 13.5], ["M9", 708, 20], ["M9", 708, 57], ["M9", 708, 63.5], ["M9", 708, 70], ["M9", 708, 107], ["M9", 708, 113.5], ["M9", 708, 120], ["M9", 708, 157], ["M9", 708, 163.5], ["M9", 708, 170], ["M9", 708, 207], ["M9", 708, 213.5], ["M9", 708, 220], ["M9", 708, 257], ["M9", 708, 263.5], ["M9", 708, 270], ["M9", 708, 307], ["M9", 708, 313.5], ["M9", 708, 320],
  ["M9", 713, 7], ["M9", 713, 13.5], ["M9", 713, 20], ["M9", 713, 57], ["M9", 713, 63.5], ["M9", 713, 70], ["M9", 713, 107], ["M9", 713, 113.5], ["M9", 713, 120], ["M9", 713, 157], ["M9", 713, 163.5], ["M9", 713, 170], ["M9", 713, 207], ["M9", 713, 213.5], ["M9", 713, 220], ["M9", 713, 257], ["M9", 713, 263.5], ["M9", 713, 270], ["M9", 713, 307], ["M9", 713, 313.5], ["M9", 713, 320],
  ["M9", 753, 7], ["M9", 753, 13.5], ["M9", 753, 20], ["M9", 753, 57], ["M9", 753, 63.5], ["M9", 753, 70], ["M9", 753, 107], ["M9", 753, 113.5], ["M9", 753, 120], ["M9", 753, 157], ["M9", 753, 163.5], ["M9", 753, 170], ["M9", 753, 207], ["M9", 753, 213.5], ["M9", 753, 220], ["M9", 753, 257], ["M9", 753, 263.5], ["M9", 753, 270], ["M9", 753, 307], ["M9", 753, 313.5], ["M9", 753, 320],
  ["M9", 758, 7], ["M9", 758, 13.5], ["M9", 758, 20], ["M9", 758, 57], ["M9", 758, 63.5], ["M9", 758, 70], ["M9", 758, 107], ["M9", 758, 113.5], ["M9", 758, 120], ["M9", 758, 157], ["M9", 758, 163.5], ["M9", 758, 170], ["M9", 758, 207], ["M9", 758, 213.5], ["M9", 758, 220], ["M9", 758, 257], ["M9", 758, 263.5], ["M9", 758, 270], ["M9", 758, 307], ["M9", 758, 313.5], ["M9", 758, 320],
  ["M9", 763, 7], ["M9", 763, 13.5], ["M9", 763, 20], ["M9", 763, 57], ["M9", 763, 63.5], ["M9", 763, 70], ["M9", 763, 107], ["M9", 763, 113.5], ["M9", 763, 120], ["M9", 763, 157], ["M9", 763, 163.5], ["M9", 763, 170], ["M9", 763, 207], ["M9", 763, 213.5], ["M9", 763, 220], ["M9", 763, 257], ["M9", 763, 263.5], ["M9", 763, 270], ["M9", 763, 307], ["M9", 763, 313.5], ["M9", 763, 320]
]
sources.VSS = [
  ["M9", 15.5, 29.5], ["M9", 15.5, 36], ["M9", 15.5, 42.5], ["M9", 15.5, 79.5], ["M9", 15.5, 86], ["M9", 15.5, 92.5], ["M9", 15.5, 129.5], ["M9", 15.5, 136], ["M9", 15.5, 142.5], ["M9", 15.5, 179.5], ["M9", 15.5, 186], ["M9", 15.5, 192.5], ["M9", 15.5, 229.5], ["M9", 15.5, 236], ["M9", 15.5, 242.5], ["M9", 15.5, 279.5], ["M9", 15.5, 286], ["M9", 15.5, 292.5], ["M9", 15.5, 329.5], ["M9", 15.5, 336], ["M9", 15.5, 342.5],
  ["M9", 20.5, 29.5], ["M9", 20.5, 36], ["M9", 20.5, 42.5], ["M9", 20.5, 79.5], ["M9", 20.5, 86], ["M9", 20.5, 92.5], ["M9", 20.5, 129.5], ["M9", 20.5, 136], ["M9", 20.5, 142.5], ["M9", 20.5, 179.5], ["M9", 20.5, 186], ["M9", 20.5, 192.5], ["M9", 20.5, 229.5], ["M9", 20.5, 236], ["M9", 20.5, 242.5], ["M9", 20.5, 279.5], ["M9", 20.5, 286], ["M9", 20.5, 292.5], ["M9", 20.5, 329.5], ["M9", 20.5, 336], ["M9", 20.5, 342.5],
  ["M9", 25.5, 29.5], ["M9", 25.5, 36], ["M9", 25.5, 42.5], ["M9", 25.5, 79.5], ["M9", 25.5, 86], ["M9", 25.5, 92.5], ["M9", 25.5, 129.5], ["M9", 25.5, 136], ["M9", 25.5, 142.5], ["M9", 25.5, 179.5], ["M9", 25.5, 186], ["M9", 25.5, 192.5], ["M9", 25.5, 229.5], ["M9", 25.5, 236], ["M9", 25.5, 242.5], ["M9", 25.5, 279.5], ["M9", 25.5, 286], ["M9", 25.5, 292.5], ["M9", 25.5, 329.5], ["M9", 25.5, 336], ["M9", 25.5, 342.5],
  ["M9", 65.5, 29.5], ["M9", 65.5, 36], ["M9", 65.5, 42.5], ["M9", 65.5, 79.5], ["M9", 65.5, 86], ["M9", 65.5, 92.5], ["M9", 65.5, 129.5], ["M9", 65.5, 136], ["M9", 65.5, 142.5], ["M9", 65.5, 179.5], ["M9", 65.5, 186], ["M9", 65.5, 192.5], ["M9", 65.5, 229.5], ["M9", 65.5, 236], ["M9", 65.5, 242.5], ["M9", 65.5, 279.5], ["M9", 65.5, 286], ["M9", 65.5, 292.5], ["M9", 65.5, 329.5], ["M9", 65.5, 336], ["M9", 65.5, 342.5],
  ["M9", 70.5, 29.5], ["M9", 70.5, 36], ["M9", 70.5, 42.5], ["M9", 70.5, 79.5], ["M9", 70.5, 86], ["M9", 70.5, 92.5], ["M9", 70.5, 129.5], ["M9", 70.5, 136], ["M9", 70.5, 142.5], ["M9", 70.5, 179.5], ["M9", 70.5, 186], ["M9", 70.5, 192.5], ["M9", 70.5, 229.5], ["M9", 70.5, 236], ["M9", 70.5, 242.5], ["M9", 70.5, 279.5], ["M9", 70.5, 286], ["M9", 70.5, 292.5], ["M9", 70.5, 329.5], ["M9", 70.5, 336], ["M9", 70.5, 342.5],
  ["M9", 75.5, 29.5], ["M9", 75.5, 36], ["M9", 75.5, 42.5], ["M9", 75.5, 79.5], ["M9", 75.5, 86], ["M9", 75.5, 92.5], ["M9", 75.5, 129.5], ["M9", 75.5, 136], ["M9", 75.5, 142.5], ["M9", 75.5, 179.5], ["M9", 75.5, 186], ["M9", 75.5, 192.5], ["M9", 75.5, 229.5], ["M9", 75.5, 236], ["M9", 75.5, 242.5], ["M9", 75.5, 279.5], ["M9", 75.5, 286], ["M9", 75.5, 292.5], ["M9", 75.5, 329.5], ["M9", 75.5, 336], ["M9", 75.5, 342.5],
  ["M9", 115.5, 29.5], ["M9", 115.5, 36], ["M9", 115.5, 42.5], ["M9", 115.5, 79.5], ["M9", 115.5, 86], ["M9", 115.5, 92.5], ["M9", 115.5, 129.5], ["M9", 115.5, 136], ["M9", 115.5, 142.5], ["M9", 115.5, 179.5], ["M9", 115.5, 186], ["M9", 115.5, 192.5], ["M9", 115.5, 229.5], ["M9", 115.5, 236], ["M9", 115.5, 242.5], ["M9", 115.5, 279.5], ["M9", 115.5, 286], ["M9", 115.5, 292.5], ["M9", 115.5, 329.5], ["M9", 115.5, 336], ["M9", 115.5, 342.5],
  ["M9", 120.5, 29.5], ["M9", 120.5, 36], ["M9", 120.5, 42.5], ["M9", 120.5, 79.5], ["M9", 120.5, 86], ["M9", 120.5, 92.5], ["M9", 120.5, 129.5], ["M9", 120.5, 136], ["M9", 120.5, 142.5], ["M9", 120.5, 179.5], ["M9", 120.5, 186], ["M9", 120.5, 192.5], ["M9", 120.5, 229.5], ["M9", 120.5, 236], ["M9", 120.5, 242.5], ["M9", 120.5, 279.5], ["M9", 120.5, 286], ["M9", 120.5, 292.5], ["M9", 120.5, 329.5], ["M9", 120.5, 336], ["M9", 120.5, 342.5],
  ["M9", 125.5, 29.5], ["M9", 125.5, 36], ["M9", 125.5, 42.5], ["M9", 125.5, 79.5], ["M9", 125.5, 86], ["M9", 125.5, 92.5], ["M9", 125.5, 129.5], ["M9", 125.5, 136], ["M9", 125.5, 142.5], ["M9", 125.5, 179.5], ["M9", 125.5, 186], ["M9", 125.5, 192.5], ["M9", 125.5, 229.5], ["M9", 125.5, 236], ["M9", 125.5, 242.5], ["M9", 125.5, 279.5], ["M9", 125.5, 286], ["M9", 125.5, 292.5], ["M9", 125.5, 329.5], ["M9", 125.5, 336], ["M9", 125.5, 342.5],
  ["M9", 165.5, 29.5], ["M9", 165.5, 36], ["M9", 165.5, 42.5], ["M9", 165.5, 79.5], ["M9", 165.5, 86], ["M9", 165.5, 92.5], ["M9", 165.5, 129.5], ["M9", 165.5, 136], ["M9", 165.5, 142.5], ["M9", 165.5, 179.5], ["M9", 165.5, 186], ["M9", 165.5, 192.5], ["M9", 165.5, 229.5], ["M9", 165.5, 236], ["M9", 165.5, 242.5], ["M9", 165.5, 279.5], ["M9", 165.5, 286], ["M9", 165.5, 292.5], ["M9", 165.5, 329.5], ["M9", 165.5, 336], ["M9", 165.5, 342.5],
  ["M9", 170.5, 29.5], ["M9", 170.5, 36], ["M9", 170.5, 42.5], ["M9", 170.5, 79.5], ["M9", 170.5, 86], ["M9", 170.5, 92.5], ["M9", 170.5, 129.5], ["M9", 170.5, 136], ["M9", 170.5, 142.5], ["M9", 170.5, 179.5], ["M9", 170.5, 186], ["M9", 170.5, 192.5], ["M9", 170.5, 229.5], ["M9", 170.5, 236], ["M9", 170.5, 242.5], ["M9", 170.5, 279.5], ["M9", 170.5, 286], ["M9", 170.5, 292.5], ["M9", 170.5, 329.5], ["M9", 170.5, 336], ["M9", 170.5, 342.5],
  ["M9", 175.5, 29.5], ["M9", 175.5, 36], ["M9", 175.5, 42.5], ["M9", 175.5, 79.5], ["M9", 175.5, 86], ["M9", 175.5, 92.5], ["M9", 175.5, 129.5], ["M9", 175.5, 136], ["M9", 175.5, 142.5], ["M9", 175.5, 179.5], ["M9", 175.5, 186], ["M9", 175.5, 192.5], ["M9", 175.5, 229.5], ["M9", 175.5, 236], ["M9", 175.5, 242.5], ["M9", 175.5, 279.5], ["M9", 175.5, 286], ["M9", 175.5, 292.5], ["M9", 175.5, 329.5], ["M9", 175.5, 336], ["M9", 175.5, 342.5],
  ["M9", 215.5, 29.5], ["M9", 215.5, 36], ["M9", 215.5, 42.5], ["M9", 215.5, 79.5], ["M9", 215.5, 86], ["M9", 215.5, 92.5], ["M9", 215.5, 129.5], ["M9", 215.5, 136], ["M9", 215.5, 142.5], ["M9", 215.5, 179.5], ["M9", 215.5, 186], ["M9", 215.5, 192.5], ["M9", 215.5, 229.5], ["M9", 215.5, 236], ["M9", 215.5, 242.5], ["M9", 215.5, 279.5], ["M9", 215.5, 286], ["M9", 215.5, 292.5], ["M9", 215.5, 329.5], ["M9", 215.5, 336], ["M9", 215.5, 342.5],
  ["M9", 220.5, 29.5], ["M9", 220.5, 36], ["M9", 220.5, 42.5], ["M9", 220.5, 79.5], ["M9", 220.5, 86], ["M9", 220.5, 92.5], ["M9", 220.5, 129.5], ["M9", 220.5, 136], ["M9", 220.5, 142.5], ["M9", 220.5, 179.5], ["M9", 220.5, 186], ["M9", 220.5, 192.5], ["M9", 220.5, 229.5], ["M9", 220.5, 236], ["M9", 220.5, 242.5], ["M9", 220.5, 279.5], ["M9", 220.5, 286], ["M9", 220.5, 292.5], ["M9", 220.5, 329.5], ["M9", 220.5, 336], ["M9", 220.5, 342.5],
  ["M9", 225.5, 29.5], ["M9", 225.5, 36], ["M9", 225.5, 42.5], ["M9", 225.5, 79.5], ["M9", 225.5, 86], ["M9", 225.5, 92.5], ["M9", 225.5, 129.5], ["M9", 225.5, 136], ["M9", 225.5, 142.5], ["M9", 225.5, 179.5], ["M9", 225.5, 186], ["M9", 225.5, 192.5], ["M9", 225.5, 229.5], ["M9", 225.5, 236], ["M9", 225.5, 242.5], ["M9", 225.5, 279.5], ["M9", 225.5, 286], ["M9", 225.5, 292.5], ["M9", 225.5, 329.5], ["M9", 225.5, 336], ["M9", 225.5, 342.5],
  ["M9", 265.5, 29.5], ["M9", 265.5, 36], ["M9", 265.5, 42.5], ["M9", 265.5, 79.5], ["M9", 265.5, 86], ["M9", 265.5, 92.5], ["M9", 265.5, 129.5], ["M9", 265.5, 136], ["M9", 265.5, 142.5], ["M9", 265.5, 179.5], ["M9", 265.5, 186], ["M9", 265.5, 192.5], ["M9", 265.5, 229.5], ["M9", 265.5, 236], ["M9", 265.5, 242.5], ["M9", 265.5, 279.5], ["M9", 265.5, 286], ["M9", 265.5, 292.5], ["M9", 265.5, 329.5], ["M9", 265.5, 336], ["M9", 265.5, 342.5],
  ["M9", 270.5, 29.5], ["M9", 270.5, 36], ["M9", 270.5, 42.5], ["M9", 270.5, 79.5], ["M9", 270.5, 86], ["M9", 270.5, 92.5], ["M9", 270.5, 129.5], ["M9", 270.5, 136], ["M9", 270.5, 142.5], ["M9", 270.5, 179.5], ["M9", 270.5, 186], ["M9", 270.5, 192.5], ["M9", 270.5, 229.5], ["M9", 270.5, 236], ["M9", 270.5, 242.5], ["M9", 270.5, 279.5], ["M9", 270.5, 286], ["M9", 270.5, 292.5], ["M9", 270.5, 329.5], ["M9", 270.5, 336], ["M9", 270.5, 342.5],
  ["M9", 275.5, 29.5], ["M9", 275.5, 36], ["M9", 275.5, 42.5], ["M9", 275.5, 79.5], ["M9", 275.5, 86], ["M9", 275.5, 92.5], ["M9", 275.5, 129.5], ["M9", 275.5, 136], ["M9", 275.5, 142.5], ["M9", 275.5, 179.5], ["M9", 275.5, 186], ["M9", 275.5, 192.5], ["M9", 275.5, 229.5], ["M9", 275.5, 236], ["M9", 275.5, 242.5], ["M9", 275.5, 279.5], ["M9", 275.5, 286], ["M9", 275.5, 292.5], ["M9", 275.5, 329.5], ["M9", 275.5, 336], ["M9", 275.5, 342.5],
  ["M9", 315.5, 29.5], ["M9", 315.5, 36], ["M9", 315.5, 42.5], ["M9", 315.5, 79.5], ["M9", 315.5, 86], ["M9", 315.5, 92.5], ["M9", 315.5, 129.5], ["M9", 315.5, 136], ["M9", 315.5, 142.5], ["M9", 315.5, 179.5], ["M9", 315.5, 186], ["M9", 315.5, 192.5], ["M9", 315.5, 229.5], ["M9", 315.5, 236], ["M9", 315.5, 242.5], ["M9", 315.5, 279.5], ["M9", 315.5, 286], ["M9", 315.5, 292.5], ["M9", 315.5, 329.5], ["M9", 315.5, 336], ["M9", 315.5, 342.5],
  ["M9", 320.5, 29.5], ["M9", 320.5, 36], ["M9", 320.5, 42.5], ["M9", 320.5, 79.5], ["M9", 320.5, 86], ["M9", 320.5, 92.5], ["M9", 320.5, 129.5], ["M9", 320.5, 136], ["M9", 320.5, 142.5], ["M9", 320.5, 179.5], ["M9", 320.5, 186], ["M9", 320.5, 192.5], ["M9", 320.5, 229.5], ["M9", 320.5, 236], ["M9", 320.5, 242.5], ["M9", 320.5, 279.5], ["M9", 320.5, 286], ["M9", 320.5, 292.5], ["M9", 320.5, 329.5], ["M9", 320.5, 336], ["M9", 320.5, 342.5],
  ["M9", 325.5, 29.5], ["M9", 325.5, 36], ["M9", 325.5, 42.5], ["M9", 325.5, 79.5], ["M9", 325.5, 86], ["M9", 325.5, 92.5], ["M9", 325.5, 129.5], ["M9", 325.5, 136], ["M9", 325.5, 142.5], ["M9", 325.5, 179.5], ["M9", 325.5, 186], ["M9", 325.5, 192.5], ["M9", 325.5, 229.5], ["M9", 325.5, 236], ["M9", 325.5, 242.5], ["M9", 325.5, 279.5], ["M9", 325.5, 286], ["M9", 325.5, 292.5], ["M9", 325.5, 329.5], ["M9", 325.5, 336], ["M9", 325.5, 342.5],
  ["M9", 365.5, 29.5], ["M9", 365.5, 36], ["M9", 365.5, 42.5], ["M9", 365.5, 79.5], ["M9", 365.5, 86], ["M9", 365.5, 92.5], ["M9", 365.5, 129.5], ["M9", 365.5, 136], ["M9", 365.5, 142.5], ["M9", 365.5, 179.5], ["M9", 365.5, 186], ["M9", 365.5, 192.5], ["M9", 365.5, 229.5], ["M9", 365.5, 236], ["M9", 365.5, 242.5], ["M9", 365.5, 279.5], ["M9", 365.5, 286], ["M9", 365.5, 292.5], ["M9", 365.5, 329.5], ["M9", 365.5, 336], ["M9", 365.5, 342.5],
  ["M9", 370.5, 29.5], ["M9", 370.5, 36], ["M9", 370.5, 42.5], ["M9", 370.5, 79.5], ["M9", 370.5, 86], ["M9", 370.5, 92.5], ["M9", 370.5, 129.5], ["M9", 370.5, 136], ["M9", 370.5, 142.5], ["M9", 370.5, 179.5], ["M9", 370.5, 186], ["M9", 370.5, 192.5], ["M9", 370.5, 229.5], ["M9", 370.5, 236], ["M9", 370.5, 242.5], ["M9", 370.5, 279.5], ["M9", 370.5, 286], ["M9", 370.5, 292.5], ["M9", 370.5, 329.5], ["M9", 370.5, 336], ["M9", 370.5, 342.5],
  ["M9", 375.5, 29.5], ["M9", 375.5, 36], ["M9", 375.5, 42.5], ["M9", 375.5, 79.5], ["M9", 375.5, 86], ["M9", 375.5, 92.5], ["M9", 375.5, 129.5], ["M9", 375.5, 136], ["M9", 375.5, 142.5], ["M9", 375.5, 179.5], ["M9", 375.5, 186], ["M9", 375.5, 192.5], ["M9", 375.5, 229.5], ["M9", 375.5, 236], ["M9", 375.5, 242.5], ["M9", 375.5, 279.5], ["M9", 375.5, 286], ["M9", 375.5, 292.5], ["M9", 375.5, 329.5], ["M9", 375.5, 336], ["M9", 375.5, 342.5],
  ["M9", 415.5, 29.5], ["M9", 415.5, 36], ["M9", 415.5, 42.5], ["M9", 415.5, 79.5], ["M9", 415.5, 86], ["M9", 415.5, 92.5], ["M9", 415.5, 129.5], ["M9", 415.5, 136], ["M9", 415.5, 142.5], ["M9", 415.5, 179.5], ["M9", 415.5, 186], ["M9", 415.5, 192.5], ["M9", 415.5, 229.5], ["M9", 415.5, 236], ["M9", 415.5, 242.5], ["M9", 415.5, 279.5], ["M9", 415.5, 286], ["M9", 415.5, 292.5], ["M9", 415.5, 329.5], ["M9", 415.5, 336], ["M9", 415.5, 342.5],
  ["M9", 420.5, 29.5], ["M9", 420.5, 36], ["M9", 420.5, 42.5], ["M9", 420.5, 79.5], ["M9", 420.5, 86], ["M9", 420.5, 92.5], ["M9", 420.5, 129.5], ["M9", 420.5, 136], ["M9", 420.5, 142.5], ["M9", 420.5, 179.5], ["M9", 420.5, 186], ["M9", 420.5, 192.5], ["M9", 420.5, 229.5], ["M9", 420.5, 236], ["M9", 420.5, 242.5], ["M9", 420.5, 279.5], ["M9", 420.5, 286], ["M9", 420.5, 292.5], ["M9", 420.5, 329.5], ["M9", 420.5, 336], ["M9", 420.5, 342.5],
  ["M9", 425.5, 29.5], ["M9", 425.5, 36], ["M9", 425.5, 42.5], ["M9", 425.5, 79.5], ["M9", 425.5, 86], ["M9", 425.5, 92.5], ["M9", 425.5, 129.5], ["M9", 425.5, 136], ["M9", 425.5, 142.5], ["M9", 425.5, 179.5], ["M9", 425.5, 186], ["M9", 425.5, 192.5], ["M9", 425.5, 229.5], ["M9", 425.5, 236], ["M9", 425.5, 242.5], ["M9", 425.5, 279.5], ["M9", 425.5, 286], ["M9", 425.5, 292.5], ["M9", 425.5, 329.5], ["M9", 425.5, 336], ["M9", 425.5, 342.5],
  ["M9", 465.5, 29.5], ["M9", 465.5, 36], ["M9", 465.5, 42.5], ["M9", 465.5, 79.5], ["M9", 465.5, 86], ["M9", 465.5, 92.5], ["M9", 465.5, 129.5], ["M9", 465.5, 136], ["M9", 465.5, 142.5], ["M9", 465.5, 179.5], ["M9", 465.5, 186], ["M9", 465.5, 192.5], ["M9", 465.5, 229.5], ["M9", 465.5, 236], ["M9", 465.5, 242.5], ["M9", 465.5, 279.5], ["M9", 465.5, 286], ["M9", 465.5, 292.5], ["M9", 465.5, 329.5], ["M9", 465.5, 336], ["M9", 465.5, 342.5],
  ["M9", 470.5, 29.5], ["M9", 470.5, 36], ["M9", 470.5, 42.5], ["M9", 470.5, 79.5], ["M9", 470.5, 86], ["M9", 470.5, 92.5], ["M9", 470.5, 129.5], ["M9", 470.5, 136], ["M9", 470.5, 142.5], ["M9", 470.5, 179.5], ["M9", 470.5, 186], ["M9", 470.5, 192.5], ["M9", 470.5, 229.5], ["M9", 470.5, 236], ["M9", 470.5, 242.5], ["M9", 470.5, 279.5], ["M9", 470.5, 286], ["M9", 470.5, 292.5], ["M9", 470.5, 329.5], ["M9", 470.5, 336], ["M9", 470.5, 342.5],
  ["M9", 475.5, 29.5], ["M9", 475.5, 36], ["M9", 475.5, 42.5], ["M9", 475.5, 79.5], ["M9", 475.5, 86], ["M9", 475.5, 92.5], ["M9", 475.5, 129.5], ["M9", 475.5, 136], ["M9", 475.5, 142.5], ["M9", 475.5, 179.5], ["M9", 475.5, 186], ["M9", 475.5, 192.5], ["M9", 475.5, 229.5], ["M9", 475.5, 236], ["M9", 475.5, 242.5], ["M9", 475.5, 279.5], ["M9", 475.5, 286], ["M9", 475.5, 292.5], ["M9", 475.5, 329.5], ["M9", 475.5, 336], ["M9", 475.5, 342.5],
  ["M9", 515.5, 29.5], ["M9", 515.5, 36], ["M9", 515.5, 42.5], ["M9", 515.5, 79.5], ["M9", 515.5, 86], ["M9", 515.5, 92.5], ["M9", 515.5, 129.5], ["M9", 515.5, 136], ["M9", 515.5, 142.5], ["M9", 515.5, 179.5], ["M9", 515.5, 186], ["M9", 515.5, 192.5], ["M9", 515.5, 229.5], ["M9", 515.5, 236], ["M9", 515.5, 242.5], ["M9", 515.5, 279.5], ["M9", 515.5, 286], ["M9", 515.5, 292.5], ["M9", 515.5, 329.5], ["M9", 515.5, 336], ["M9", 515.5, 342.5],
  ["M9", 520.5, 29.5], ["M9", 520.5, 36], ["M9", 520.5, 42.5], ["M9", 520.5, 79.5], ["M9", 520.5, 86], ["M9", 520.5, 92.5], ["M9", 520.5, 129.5], ["M9", 520.5, 136], ["M9", 520.5, 142.5], ["M9", 520.5, 179.5], ["M9", 520.5, 186], ["M9", 520.5, 192.5], ["M9", 520.5, 229.5], ["M9", 520.5, 236], ["M9", 520.5, 242.5], ["M9", 520.5, 279.5], ["M9", 520.5, 286], ["M9", 520.5, 292.5], ["M9", 520.5, 329.5], ["M9", 520.5, 336], ["M9", 520.5, 342.5],
  ["M9", 525.5, 29.5], ["M9", 525.5, 36], ["M9", 525.5, 42.5], ["M9", 525.5, 79.5], ["M9", 525.5, 86], ["M9", 525.5, 92.5], ["M9", 525.5, 129.5], ["M9", 525.5, 136], ["M9", 525.5, 142.5], ["M9", 525.5, 179.5], ["M9", 525.5, 186], ["M9", 525.5, 192.5], ["M9", 525.5, 229.5], ["M9", 525.5, 236], ["M9", 525.5, 242.5], ["M9", 525.5, 279.5], ["M9", 525.5, 286], ["M9", 525.5, 292.5], ["M9", 525.5, 329.5], ["M9", 525.5, 336], ["M9", 525.5, 342.5],
  ["M9", 565.5, 29.5], ["M9", 565.5, 36], ["M9", 565.5, 42.5], ["M9", 565.5, 79.5], ["M9", 565.5, 86], ["M9", 565.5, 92.5], ["M9", 565.5, 129.5], ["M9", 565.5, 136], ["M9", 565.5, 142.5], ["M9", 565.5, 179.5], ["M9", 565.5, 186], ["M9", 565.5, 192.5], ["M9", 565.5, 229.5], ["M9", 565.5, 236], ["M9", 565.5, 242.5], ["M9", 565.5, 279.5], ["M9", 565.5, 286], ["M9", 565.5, 292.5], ["M9", 565.5, 329.5], ["M9", 565.5, 336], ["M9", 565.5, 342.5],
  ["M9", 570.5, 29.5], ["M9", 570.5, 36], ["M9", 570.5, 42.5], ["M9", 570.5, 79.5], ["M9", 570.5, 86], ["M9", 570.5, 92.5], ["M9", 570.5, 129.5], ["M9", 570.5, 136], ["M9", 570.5, 142.5], ["M9", 570.5, 179.5], ["M9", 570.5, 186], ["M9", 570.5, 192.5], ["M9", 570.5, 229.5], ["M9", 570.5, 236], ["M9", 570.5, 242.5], ["M9", 570.5, 279.5], ["M9", 570.5, 286], ["M9", 570.5, 292.5], ["M9", 570.5, 329.5], ["M9", 570.5, 336], ["M9", 570.5, 342.5],
  ["M9", 575.5, 29.5], ["M9", 575.5, 36], ["M9", 575.5, 42.5], ["M9", 575.5, 79.5], ["M9", 575.5, 86], ["M9", 575.5, 92.5], ["M9", 575.5, 129.5], ["M9", 575.5, 136], ["M9", 575.5, 142.5], ["M9", 575.5, 179.5], ["M9", 575.5, 186], ["M9", 575.5, 192.5], ["M9", 575.5, 229.5], ["M9", 575.5, 236], ["M9", 575.5, 242.5], ["M9", 575.5, 279.5], ["M9", 575.5, 286], ["M9", 575.5, 292.5], ["M9", 575.5, 329.5], ["M9", 575.5, 336], ["M9", 575.5, 342.5],
  ["M9", 615.5, 29.5], ["M9", 615.5, 36], ["M9", 615.5, 42.5], ["M9", 615.5, 79.5], ["M9", 615.5, 86], ["M9", 615.5, 92.5], ["M9", 615.5, 129.5], ["M9", 615.5, 136], ["M9", 615.5, 142.5], ["M9", 615.5, 179.5], ["M9", 615.5, 186], ["M9", 615.5, 192.5], ["M9", 615.5, 229.5], ["M9", 615.5, 236], ["M9", 615.5, 242.5], ["M9", 615.5, 279.5], ["M9", 615.5, 286], ["M9", 615.5, 292.5], ["M9", 615.5, 329.5], ["M9", 615.5, 336], ["M9", 615.5, 342.5],
  ["M9", 620.5, 29.5], ["M9", 620.5, 36], ["M9", 620.5, 42.5], ["M9", 620.5, 79.5], ["M9", 620.5, 86], ["M9", 620.5, 92.5], ["M9", 620.5, 129.5], ["M9", 620.5, 136], ["M9", 620.5, 142.5], ["M9", 620.5, 179.5], ["M9", 620.5, 186], ["M9", 620.5, 192.5], ["M9", 620.5, 229.5], ["M9", 620.5, 236], ["M9", 620.5, 242.5], ["M9", 620.5, 279.5], ["M9", 620.5, 286], ["M9", 620.5, 292.5], ["M9", 620.5, 329.5], ["M9", 620.5, 336], ["M9", 620.5, 342.5],
  ["M9", 625.5, 29.5], ["M9", 625.5, 36], ["M9", 625.5, 42.5], ["M9", 625.5, 79.5], ["M9", 625.5, 86], ["M9", 625.5, 92.5], ["M9", 625.5, 129.5], ["M9", 625.5, 136], ["M9", 625.5, 142.5], ["M9", 625.5, 179.5], ["M9", 625.5, 186], ["M9", 625.5, 192.5], ["M9", 625.5, 229.5], ["M9", 625.5, 236], ["M9", 625.5, 242.5], ["M9", 625.5, 279.5], ["M9", 625.5, 286], ["M9", 625.5, 292.5], ["M9", 625.5, 329.5], ["M9", 625.5, 336], ["M9", 625.5, 342.5],
  ["M9", 665.5, 29.5], ["M9", 665.5, 36], ["M9", 665.5, 42.5], ["M9", 665.5, 79.5], ["M9", 665.5, 86], ["M9", 665.5, 92.5], ["M9", 665.5, 129.5], ["M9", 665.5, 136], ["M9", 665.5, 142.5], ["M9", 665.5, 179.5], ["M9", 665.5, 186], ["M9", 665.5, 192.5], ["M9", 665.5, 229.5], ["M9", 665.5, 236], ["M9", 665.5, 242.5], ["M9", 665.5, 279.5], ["M9", 665.5, 286], ["M9", 665.5, 292.5], ["M9", 665.5, 329.5], ["M9", 665.5, 336], ["M9", 665.5, 342.5],
  ["M9", 670.5, 29.5], ["M9", 670.5, 36], ["M9", 670.5, 42.5], ["M9", 670.5, 79.5], ["M9", 670.5, 86], ["M9", 670.5, 92.5], ["M9", 670.5, 129.5], ["M9", 670.5, 136], ["M9", 670.5, 142.5], ["M9", 670.5, 179.5], ["M9", 670.5, 186], ["M9", 670.5, 192.5], ["M9", 670.5, 229.5], ["M9", 670.5, 236], ["M9", 670.5, 242.5], ["M9", 670.5, 279.5], ["M9", 670.5, 286], ["M9", 670.5, 292.5], ["M9", 670.5, 329.5], ["M9", 670.5, 336], ["M9", 670.5, 342.5],
  ["M9", 675.5, 29.5], ["M9", 675.5, 36], ["M9", 675.5, 42.5], ["M9", 675.5, 79.5], ["M9", 675.5, 86], ["M9", 675.5, 92.5], ["M9", 675.5, 129.5], ["M9", 675.5, 136], ["M9", 675.5, 142.5], ["M9", 675.5, 179.5], ["M9", 675.5, 186], ["M9", 675.5, 192.5], ["M9", 675.5, 229.5], ["M9", 675.5, 236], ["M9", 675.5, 242.5], ["M9", 675.5, 279.5], ["M9", 675.5, 286], ["M9", 675.5, 292.5], ["M9", 675.5, 329.5], ["M9", 675.5, 336], ["M9", 675.5, 342.5],
  ["M9", 715.5, 29.5], ["M9", 715.5, 36], ["M9", 715.5, 42.5], ["M9", 715.5, 79.5], ["M9", 715.5, 86], ["M9", 715.5, 92.5], ["M9", 715.5, 129.5], ["M9", 715.5, 136], ["M9", 715.5, 142.5], ["M9", 715.5, 179.5], ["M9", 715.5, 186], ["M9", 715.5, 192.5], ["M9", 715.5, 229.5], ["M9", 715.5, 236], ["M9", 715.5, 242.5], ["M9", 715.5, 279.5], ["M9", 715.5, 286], ["M9", 715.5, 292.5], ["M9", 715.5, 329.5], ["M9", 715.5, 336], ["M9", 715.5, 342.5],
  ["M9", 720.5, 29.5], ["M9", 720.5, 36], ["M9", 720.5, 42.5], ["M9", 720.5, 79.5], ["M9", 720.5, 86], ["M9", 720.5, 92.5], ["M9", 720.5, 129.5], ["M9", 720.5, 136], ["M9", 720.5, 142.5], ["M9", 720.5, 179.5], ["M9", 720.5, 186], ["M9", 720.5, 192.5], ["M9", 720.5, 229.5], ["M9", 720.5, 236], ["M9", 720.5, 242.5], ["M9", 720.5, 279.5], ["M9", 720.5, 286], ["M9", 720.5, 292.5], ["M9", 720.5, 329.5], ["M9", 720.5, 336], ["M9", 720.5, 342.5],
  ["M9", 725.5, 29.5], ["M9", 725.5, 36], ["M9", 725.5, 42.5], ["M9", 725.5, 79.5], ["M9", 725.5, 86], ["M9", 725.5, 92.5], ["M9", 725.5, 129.5], ["M9", 725.5, 136], ["M9", 725.5, 142.5], ["M9", 725.5, 179.5], ["M9", 725.5, 186], ["M9", 725.5, 192.5], ["M9", 725.5, 229.5], ["M9", 725.5, 236], ["M9", 725.5, 242.5], ["M9", 725.5, 279.5], ["M9", 725.5, 286], ["M9", 725.5, 292.5], ["M9", 725.5, 329.5], ["M9", 725.5, 336], ["M9", 725.5, 342.5],
  ["M9", 765.5, 29.5], ["M9", 765.5, 36], ["M9", 765.5, 42.5], ["M9", 765.5, 79.5], ["M9", 765.5, 86], ["M9", 765.5, 92.5], ["M9", 765.5, 129.5], ["M9", 765.5, 136], ["M9", 765.5, 142.5], ["M9", 765.5, 179.5], ["M9", 765.5, 186], ["M9", 765.5, 192.5], ["M9", 765.5, 229.5], ["M9", 765.5, 236], ["M9", 765.5, 242.5], ["M9", 765.5, 279.5], ["M9", 765.5, 286], ["M9", 765.5, 292.5], ["M9", 765.5, 329.5], ["M9", 765.5, 336], ["M9", 765.5, 342.5],
  ["M9", 770.5, 29.5], ["M9", 770.5, 36], ["M9", 770.5, 42.5], ["M9", 770.5, 79.5], ["M9", 770.5, 86], ["M9", 770.5, 92.5], ["M9", 770.5, 129.5], ["M9", 770.5, 136], ["M9", 770.5, 142.5], ["M9", 770.5, 179.5], ["M9", 770.5, 186], ["M9", 770.5, 192.5], ["M9", 770.5, 229.5], ["M9", 770.5, 236], ["M9", 770.5, 242.5], ["M9", 770.5, 279.5], ["M9", 770.5, 286], ["M9", 770.5, 292.5], ["M9", 770.5, 329.5], ["M9", 770.5, 336], ["M9", 770.5, 342.5],
  ["M9", 775.5, 29.5], ["M9", 775.5, 36], ["M9", 775.5, 42.5], ["M9", 775.5, 79.5], ["M9", 775.5, 86], ["M9", 775.5, 92.5], ["M9", 775.5, 129.5], ["M9", 775.5, 136], ["M9", 775.5, 142.5], ["M9", 775.5, 179.5], ["M9", 775.5, 186], ["M9", 775.5, 192.5], ["M9", 775.5, 229.5], ["M9", 775.5, 236], ["M9", 775.5, 242.5], ["M9", 775.5, 279.5], ["M9", 775.5, 286], ["M9", 775.5, 292.5], ["M9", 775.5, 329.5], ["M9", 775.5, 336], ["M9", 775.5, 342.5]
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
