set clk_period 740.7
set reg_clk_period 5000
source [file join [file dirname [info script]] clocks.sdc]

# MODE
# test_mode is the TAP's scan-mode flop, whose only output is inverted, so QN = 0 holds test_mode at 1.
# At-speed capture: the TAP holds SCAN_MODE for the whole pattern.
set_case_analysis 0 [get_pins u_tap.test_mode_q*/QN]
# At-speed capture: every scan flop takes its functional input for the capture pulse.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] register_port_crossings.sdc]
source [file join [file dirname [info script]] tap_crossings.sdc]
source [file join [file dirname [info script]] ports.sdc]
