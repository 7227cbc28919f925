source flow/lib/setup.tcl
source flow/dcu_top/settings.tcl
source flow/lib/figures.tcl
source flow/dcu_top/figures.tcl

read_db $out_dir/groute.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
flow_hook route

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# SETUP AND HOLD ON ROUTED WIRES
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
set hold_margin 10.0
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
global_route -start_incremental
unset_dont_use $delay_cells
# Setup and hold are repaired together on the routed wires. The stream inputs
# into the slices have a window of about 14 ps between setup at SS and hold at
# FF, and hold repair alone spent all of it on hold (routed setup -3.0 ps).
# Together the repair keeps 7 ps of setup and pads hold up to the 10 ps margin
# where the window allows.
set setup_margin 7.0
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
set_dont_use $delay_cells
detailed_placement
check_placement
global_route -end_incremental

set drc_report $out_dir/reports/route_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing on ASAP7
check_antennas -report_file $out_dir/reports/antenna.rpt

# Extraction drops the router's patches, so the database is written first
save_stage route

# ROUTED TIMING
extract_parasitics -ext_model_file $rules -for_timing
report_stage route
report_corners route
report_block_clocks route
report_routing route $drc_report
