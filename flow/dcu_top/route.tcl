source flow/lib/setup.tcl
source flow/dcu_top/settings.tcl
source flow/lib/figures.tcl
source flow/dcu_top/figures.tcl

read_db $out_dir/groute.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
flow_hook route

# DETAILED ROUTE
set drc_report $out_dir/reports/route_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1

# The router's patches are lost once parasitics are extracted, so the
# database is written first
save_stage route

# ROUTED TIMING
# The slack before the ECO stage, for the record
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
read_sdc $::env(FLOW_SDC)
report_stage route
report_corners route
report_routing route $drc_report
