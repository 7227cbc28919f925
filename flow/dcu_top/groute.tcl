source flow/lib/setup.tcl
source flow/dcu_top/settings.tcl
source flow/lib/figures.tcl
source flow/dcu_top/figures.tcl

read_db $out_dir/clock.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
flow_hook groute

# LAYERS
# Signals run on M2 to M7, and over the slices, whose own wiring fills M1 to
# M6, only M7 is free. M8 and M9 carry power alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
global_route -congestion_report_file $out_dir/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage global_route
report_corners global_route

# SETUP REPAIR
# Hold waits for the routed wires, as in the slices
global_route -start_incremental
repair_design
repair_timing -setup

# TEST PORT TREES
# scan_en and test_mode are constant in every mode, so their buffer trees are
# never timed. Sign-off still holds slew on them, so they are repaired here
# with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins u_tap.test_mode_q*/QN]
repair_design
read_sdc $::env(FLOW_SDC)

detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage groute
report_corners groute
report_block_clocks groute
save_stage groute
