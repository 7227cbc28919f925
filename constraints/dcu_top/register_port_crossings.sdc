# REGISTER PORT CROSSINGS
# The request and the port's synchronized reset reach clk through two-flop synchronizers. Address, data and direction come straight from the pins,
# held by the master until the acknowledge, and clk samples them only behind the synchronized request. The bound is
# the port's 2.5 ns budget plus one core period.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 3240.7
# The synchronizers resolve the request and the reset, and the held inputs are stable when sampled, so no hold check applies.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Every path from clk to reg_clk starts at the acknowledge, at the read data or, in scan, at a chain's lockup latch
# towards the register port's flops. The exceptions name these cells rather than the whole clk, whose every path
# the timer would otherwise carry the exception on; before scan stitching there are no lockup latches, and where no
# cell matches, the whole clock stands in.
set core_to_port [get_cells -quiet {u_bridge.core_ack* u_regs.access_rdata* scan_lockup_*}]
if {![llength $core_to_port]} {
  set core_to_port [get_clocks clk]
}
# The acknowledge crosses through a synchronizer, and the read data is held while reg_clk samples it behind that acknowledge.
set_max_delay -ignore_clock_latency -from $core_to_port -to [get_clocks reg_clk] 740.7
# The read data is stable while reg_clk samples it, so the hold check against the unrelated clk edge is dropped.
set_false_path -hold -from $core_to_port -to [get_clocks reg_clk]
