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
# The register port is idle while shifting. Address, data and direction reach clk only through flops that take their
# scan input here, and the request and the port's reset reach clk through two-flop synchronizers, as in functional
# mode. These keep the functional bound of the register port's crossings into clk: the port's 2.5 ns budget plus one
# core period. The lockup latches between the reg_clk and clk parts of a chain are not among them and keep their
# setup and hold checks.
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_synchronizers [get_pins {u_bridge.u_request_sync.stage1*/D u_bridge.u_port_reset_sync.stage1*/D}]
set_max_delay -ignore_clock_latency -from $register_inputs -to [get_clocks clk] 3240.7
# The held inputs are stable whenever clk samples them, so no hold check applies against clk.
set_false_path -hold -from $register_inputs -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to $register_synchronizers 3240.7
# The synchronizers resolve the request and the port's reset, so no hold check applies against clk.
set_false_path -hold -from [get_clocks reg_clk] -to $register_synchronizers
source [file join [file dirname [info script]] ports.sdc]
