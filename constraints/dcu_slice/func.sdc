set clk_period 740.7
source [file join [file dirname [info script]] clocks.sdc]

# MODE
# Functional operation: scan mode is off.
set_case_analysis 0 [get_ports test_mode]
# Functional operation: every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
