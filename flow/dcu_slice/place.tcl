source flow/lib/setup.tcl
source flow/dcu_slice/settings.tcl

read_db $out_dir/floorplan.odb
read_sdc $::env(FLOW_SDC)
flow_hook place

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
set ::scan_chain_file $::env(FLOW_SCAN_CHAINS)
if {[file exists flow/lib/scan_stitch.tcl]} {
  source flow/lib/scan_stitch.tcl
  scan_stitch_chains $scan_chains
} else {
  puts "flow: WARNING ****************************************************"
  puts "flow: WARNING flow/lib/scan_stitch.tcl is missing: NO SCAN CHAINS"
  puts "flow: WARNING ****************************************************"
}

# PORT BUFFERS
# buffer_ports passes over inputs under case analysis, but scan_en switches in
# shift mode, and sign-off wants a buffer at every port that switches
estimate_parasitics -placement
set port_buffer BUFx3_ASAP7_75t_$::env(FLOW_PRIMARY_VT)
buffer_ports -buffer_cell $port_buffer

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  if {[sta::is_clock_src [sta::get_port_pin [get_ports [$term getName]]]]} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set first_load [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$first_load getName]]} {
    continue
  }
  set pin [$term getBBox]
  set x [expr {[$pin xCenter] / $dbu}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax]) / $dbu}]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
    -buffer_name input_[$term getName] -net_name [$term getName]_buffered
}

# REPAIR
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_stage place
save_stage place
