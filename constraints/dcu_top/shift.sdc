set clk_period 10000
set reg_clk_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# MODE
# test_mode is the TAP's scan-mode flop, whose only output is inverted, so QN = 0 holds test_mode at 1.
# Scan shift: the TAP holds SCAN_MODE for the whole pattern.
set_case_analysis 0 [get_pins u_tap.test_mode_q*/QN]
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# The tester shifts clk and reg_clk from one source at 100 MHz, so the two are timed together here
# and the lockup latches between their chains keep their hold checks.
source [file join [file dirname [info script]] tap_crossings.sdc]

# REGISTER PORT IN SHIFT
# The register port is idle while shifting, and the clk flops that sample its pins take their scan input, so
# nothing the pins carry is captured. The hold check from the pins to clk is dropped here, and the lockup latches
# between the reg_clk and clk chains keep theirs.
set_false_path -hold -from [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}] -to [get_clocks clk]
source [file join [file dirname [info script]] ports.sdc]
