source flow/lib/setup.tcl

read_db $out_dir/final.odb

# Port drivers are left out of the view, as in the slice's, so the clock
# port's driver adds nothing to the arcs
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

set corner [lindex $corners 0]
set views $out_dir/abstract_final
write_timing_model -corner $corner -library_name dcu_top_$corner $views/dcu_top_$corner.lib
report_clock_latency -clock clk -corner $corner

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/dcu_top.lef
}
