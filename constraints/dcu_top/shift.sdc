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
source [file join [file dirname [info script]] ports.sdc]
