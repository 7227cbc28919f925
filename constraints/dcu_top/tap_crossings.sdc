# TAP CROSSINGS
# Start and abort reach clk through two-flop synchronizers. The bound keeps each path inside one core period.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] 740.7
# The synchronizers resolve these paths, so the hold check against the unrelated tck edge is dropped.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# Every path from clk to tck starts at a BIST status flop. The exceptions name them rather than the whole clk, whose
# every path the timer would otherwise carry the exception on; where no cell matches, the whole clock stands in.
set core_to_tap [get_cells -quiet {u_bist.status_*}]
if {![llength $core_to_tap]} {
  set core_to_tap [get_clocks clk]
}
# The BIST status is held once done, and tck captures it only behind its synchronized done flag.
set_max_delay -ignore_clock_latency -from $core_to_tap -to [get_clocks tck] 740.7
# The status is stable while tck samples it, so the hold check against the unrelated clk edge is dropped.
set_false_path -hold -from $core_to_tap -to [get_clocks tck]
