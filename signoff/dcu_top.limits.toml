# dcu_top: the top level with four dcu_slice partitions
kind = "block"
kit = "asap7"

# twice the specification's estimate of 28,000 instances at the top
cells = 56000

[limits]
# The specification allows 3% per rail at 1.25 times the workload's power.
# Static drop scales with current, so that is 2.4% at the workload's power;
# the top's share is 1.8% and the slice's 0.6%, since their drops add.
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# the specification's SRAM power for IR analysis
macro_mw.fakeram_256x128 = 5.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "capture", "bist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.022]

# PORTS
[[timing.port]]
name = ["stream*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["result_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["clk", "reg_clk", "tck", "rst_n", "reg_rst_n", "trst_n"]
modes = ["func", "shift", "capture", "bist"]
driver = "BUFx2_ASAP7_75t_R"

# THROUGHPUT
# records accepted per 1,000 cycles, groups of 16 records, all streams busy (32 per cycle at 8 lanes)
[[goal]]
figure = "bench_peak_records_per_kcycle"
min = 30400

# results delivered per 1,000 cycles, the all-lanes workload with four-record groups (bound: 4 per cycle)
[[goal]]
figure = "bench_results_per_kcycle"
min = 3800

# OUTLINE
# Fixed at RTL freeze: the top's routed outline, 782.78 x 352.08 um (2.22:1),
# four slices in a row with 9.94 um channels, the strip and the output-buffer column.
[[goal]]
figure = "die_area_um2"
max = 276000
