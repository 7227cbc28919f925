# dcu_slice: one partition, hardened once and placed four times
kind = "block"
kit = "asap7"

# twice the specification's estimate of 70,000 instances per slice
cells = 140000

[limits]
# The specification allows 3% per rail at 1.25 times the workload's power.
# Static drop scales with current, so that is 2.4% at the workload's power;
# the slice's share is 0.6% and the top's 1.8%, since their drops add.
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# the specification's SRAM power for IR analysis
macro_mw.fakeram7_64x256 = 3.0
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

# OUTLINE
# Fixed at RTL freeze: the slice's routed outline, 159.41 x 302.40 um, sized
# from the synthesized netlist for the specification's 66% utilization.
[[goal]]
figure = "die_area_um2"
max = 48300
