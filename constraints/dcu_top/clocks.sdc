# CORE CLOCK
create_clock -name clk -period $clk_period [get_ports clk]

# REGISTER PORT CLOCK
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

# TAP CLOCK
create_clock -name tck -period 20000 [get_ports tck]

# UNCERTAINTY
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The output buffer's SRAM view exists for one corner only, so its delays take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
