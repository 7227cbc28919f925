source flow/lib/setup.tcl
source flow/dcu_top/settings.tcl
source flow/lib/figures.tcl
source flow/dcu_top/figures.tcl

read_db $out_dir/eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
flow_hook finish

# FILL
# Each flavour in use needs fillers of its own, and the taps stay in place.
# Three quarters of the top's core lies outside its cells, so the gaps take
# decap cells first, up to 11 sites wide, and the two-site fillers only what
# is left: with fillers alone the routed database held 1.6 million of them
# and grew from 176 to 558 MB, and every later reader of it in proportion.
set fillers {}
set taps {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[string match FILLER*_ASAP7_75t_* $name] || [regexp {^DECAPx(1|2|4|6|10)_ASAP7_75t_} $name]} {
      lappend fillers $name
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      lappend taps $name
    }
  }
}
filler_placement $fillers
check_placement

set drc_report $out_dir/reports/final_drc.rpt
detailed_route -check_only -output_drc $drc_report

# FINAL VIEWS
# Written before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells [concat $fillers $taps] $out_dir/final.v
write_sdc $out_dir/final.sdc

# ROUTED TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
read_sdc $::env(FLOW_SDC)
write_spef $out_dir/final.spef
report_stage final
report_corners final
report_block_clocks final
report_routing final $drc_report
