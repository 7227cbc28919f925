include = "signoff/dcu_slice.limits.toml"
design = "designs/dcu_slice.json"

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dcu_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcu_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dcu_slice/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dcu_slice/bist.sdc"]

# PORT BUDGETS
# The slice's own budgets, taken from the top's. The stream links get the
# top's 300 ps plus 100 ps for its port buffer and the wire to the slice pin.
# The result link and the scan ports meet registers or port buffers right
# above the slice, and control and status are registered on both sides.
[[timing.port]]
name = ["a_data", "a_count", "a_last", "a_valid", "a_ready", "b_data", "b_count", "b_last", "b_valid", "b_ready"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["result_*"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rst_n", "key_lo", "key_hi", "enable", "bist_start", "bist_abort", "test_mode", "drained", "order_error_a", "order_error_b", "saturated", "dropped_inc", "bist_done", "bist_fail"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["clk"]
driver = "BUFx2_ASAP7_75t_R"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout flow swaps in the scan flops and stitches the chains with their lockup latches after synthesis. The RTL ties scan_out low."

# FILES
[files]
synth = "build/synth/dcu_slice/netlist.v"
def = "build/dcu_slice/final.def"
gds = "build/dcu_slice/final.gds"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "A DLLx1 lockup latch ends each scan chain, so a chain can be read across the partition boundary on the next clock's edge."

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "The slice's reset comes from the top's synchronizer, which holds the test_mode bypass; the slice keeps the port for the mode's case analysis."
