set clk_period 740.7
source [file join [file dirname [info script]] clocks.sdc]

# MODE
# At-speed capture: the TAP holds scan mode for the whole pattern.
set_case_analysis 1 [get_ports test_mode]
# At-speed capture: every scan flop takes its functional input for the capture pulse.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
