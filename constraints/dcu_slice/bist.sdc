set clk_period 740.7
source [file join [file dirname [info script]] clocks.sdc]

# MODE
# Memory BIST runs at the core clock with scan off.
set_case_analysis 0 [get_ports test_mode]
# Memory BIST runs with every scan flop on its functional input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
