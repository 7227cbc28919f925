source flow/lib/setup.tcl
source flow/dcu_top/settings.tcl

read_db $out_dir/floorplan.odb
read_sdc $::env(FLOW_SDC)
flow_hook place

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# OUTPUT LINK RESET
# The link's reset synchronizer gates result_valid, so it goes beside the east
# pins instead of midway between them and the rst_n pin on the north edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set link_box [[lindex [[$block findBTerm result_valid] getBPins] 0] getBBox]
foreach inst [$block getInsts] {
  if {[string match "u_link_reset.*" [$inst getName]]} {
    $inst setLocation [expr {[$link_box xMin] - 8 * $dbu}] [$link_box yMin]
  }
}

# SCAN CHAINS
set ::scan_chain_file $::env(FLOW_SCAN_CHAINS)
if {[file exists flow/lib/scan_stitch.tcl]} {
  source flow/lib/scan_stitch.tcl
  scan_stitch_chains $scan_chains

  # A lockup latch between two domains drives a net of its own name, which a
  # Verilog reader refuses, so such nets are renamed
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_out"
    }
  }
} else {
  puts "flow: WARNING ****************************************************"
  puts "flow: WARNING flow/lib/scan_stitch.tcl is missing: NO SCAN CHAINS"
  puts "flow: WARNING ****************************************************"
}

# The crossing exceptions name the lockup latches, which stitching has just
# made, so the constraints are read again before any repair
read_sdc $::env(FLOW_SDC)

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

# CONGESTION
# A first global route shows whether the strip carries the chain (DR-9)
global_route -congestion_report_file $out_dir/reports/place_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage place_routed

# The placed figures are those without the trial route
estimate_parasitics -placement
report_stage place

# TOP REGION
# The top's own region is the die less the slices: strip, margin, channels and column
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set region_area [expr {[$die dx] * [$die dy] / $dbu / $dbu}]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "dcu_slice"} {
    set region_area [expr {$region_area - $area}]
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set region [open $out_dir/reports/place_region.txt w]
puts $region [format "region_um2 %.0f\ncell_um2 %.0f\nsram_um2 %.0f\nutilization_pct %.1f\ncell_share_of_free_pct %.1f" \
  $region_area $cell_area $sram_area [expr {100.0 * ($cell_area + $sram_area) / $region_area}] \
  [expr {100.0 * $cell_area / ($region_area - $sram_area)}]]
close $region

save_stage place
