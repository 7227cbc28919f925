source flow/lib/setup.tcl
source flow/dcu_top/settings.tcl
source flow/lib/figures.tcl
source flow/dcu_top/figures.tcl
source flow/lib/eco.tcl

read_db $out_dir/route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
flow_hook eco

# SETUP AND HOLD ON ROUTED WIRES
# The port budgets take as their reference the register nearest the mean
# clock arrival when the constraints are read, so they are read again once
# the routed parasitics are in, as sign-off reads them
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
read_sdc $::env(FLOW_SDC)
set before [eco_net_pins]
set hold_margin 10.0
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
global_route -start_incremental
unset_dont_use $delay_cells
# Setup and hold are repaired together on the routed wires. The stream inputs
# into the slices have a narrow window between setup at SS and hold at FF,
# and hold repair alone spent all of it on hold. Together the repair keeps
# 12 ps of setup and pads hold up to the 10 ps margin where the window allows.
set setup_margin 12.0
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin

# LAST HOLD MISSES
# Some registers behind a late clock gate take result_ready through a deep
# cone that setup-critical paths share, and hold repair stops there at the
# setup margin (RSZ-0064). They are mended one by one on their own cells, up
# to the full margin while 10 ps of setup stay, because flat timing counts
# the budgets from the mean of every register, slices' too, which the early
# slices pull some 9 ps ahead at FF.
mend_hold 10.0 10.0 {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set_dont_use $delay_cells
detailed_placement
check_placement
eco_release_nets $before
global_route -end_incremental

# INCREMENTAL ROUTE
set drc_report $out_dir/reports/eco_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing on ASAP7
check_antennas -report_file $out_dir/reports/antenna.rpt

save_stage eco

# ROUTED TIMING
extract_parasitics -ext_model_file $rules -for_timing
read_sdc $::env(FLOW_SDC)
report_stage eco
report_corners eco
report_block_clocks eco
report_routing eco $drc_report
