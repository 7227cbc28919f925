source flow/lib/setup.tcl
source flow/dcu_slice/settings.tcl
source flow/lib/figures.tcl
source flow/lib/eco.tcl

read_db $out_dir/route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
flow_hook eco

# HOLD ON ROUTED WIRES
# Hold is repaired on extracted wires, with the same margin and delay cells
# as after the tree, and the new cells are routed in place.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
set before [eco_net_pins]
set hold_margin 10.0
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
global_route -start_incremental
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
detailed_placement
check_placement
eco_release_nets $before
global_route -end_incremental

# INCREMENTAL ROUTE
set drc_report $out_dir/reports/eco_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $drc_report -verbose 1

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing on
# ASAP7; it stays for a kit that has them.
check_antennas -report_file $out_dir/reports/antenna.rpt

save_stage eco

# ROUTED TIMING
extract_parasitics -ext_model_file $rules -for_timing
report_stage eco
report_corners eco
report_routing eco $drc_report
