# TAP CROSSINGS
# Start and abort reach clk through two-flop synchronizers. The bound keeps each path inside one core period.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] 740.7
# The synchronizers resolve these paths, so the hold check against the unrelated tck edge is dropped.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# The BIST status is held once done, and tck captures it only behind its synchronized done flag.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] 740.7
# The status is stable while tck samples it, so the hold check against the unrelated clk edge is dropped.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
