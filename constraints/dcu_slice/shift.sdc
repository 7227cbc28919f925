set clk_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# MODE
# Scan shift: the TAP holds scan mode for the whole pattern.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
