source flow/lib/setup.tcl
source flow/dcu_slice/settings.tcl
source flow/lib/figures.tcl

read_db $out_dir/clock.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
flow_hook groute

# LAYERS
# Signals stay on M2 to M6, because the top routes over the slice on M7 to
# M9. Clock trunks keep to M4 and up, where the tree was estimated.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# GLOBAL ROUTE
global_route -congestion_report_file $out_dir/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage global_route
report_corners global_route

# SETUP REPAIR
# Hold waits for the routed wires. On global routes the clock tree reads
# about 12 ps wider than extracted, and a hold repair here put in some 3,600
# delay cells that the routed timing did not need.
global_route -start_incremental
repair_design
repair_timing -setup

# TEST PORT TREES
# Every mode holds scan_en and test_mode constant, so their buffer trees are
# never timed, and placement had left an INVx1 driving nine INVx4 in the
# scan_en tree (390 ps of slew at SS, seen only on routed wires). Sign-off
# holds slew on these nets all the same, so they are repaired here with the
# case analysis lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc $::env(FLOW_SDC)

detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage groute
report_corners groute
save_stage groute
