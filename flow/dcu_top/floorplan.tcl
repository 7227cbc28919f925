source flow/lib/setup.tcl
source flow/dcu_top/settings.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc on_grid {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# OUTLINE
set slice_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcu_slice"} {
    lappend slice_names [$inst getName]
  }
}
set slices [lmap name [lsort -dictionary $slice_names] { $block findInst $name }]
if {[llength $slices] != 4} {
  error "expected four dcu_slice instances, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set slice_pitch [on_grid [expr {$slice_width + $channel}] $grid_x]

lassign $buffer_sram sram_width sram_height
set pair_step [on_grid [expr {$sram_width + $buffer_channel}] $grid_x]
set column_x [on_grid [expr {4 * $slice_pitch}] $grid_x]
set column_width [on_grid [expr {[on_grid [expr {$pair_step + $sram_width}] $grid_x] + $pair_step + $sram_width}] $grid_x]

set die_width [expr {$column_x + $column_width}]
set strip_y [on_grid [expr {$south_margin + $slice_height}] $grid_y]
set die_height [on_grid [expr {$strip_y + $strip_depth}] $grid_y]

puts [format "flow: slice %.3f x %.3f um, die %.3f x %.3f um (%.2f:1), strip %.2f um, column %.2f um" \
  $slice_width $slice_height $die_width $die_height [expr {$die_width / $die_height}] \
  [expr {$die_height - $strip_y}] $column_width]
set outline [open $out_dir/reports/outline.txt w]
puts $outline [format "die %.3f %.3f\nslice %.3f %.3f\nstrip_y %.3f\ncolumn_x %.3f\nratio %.2f" \
  $die_width $die_height $slice_width $slice_height $strip_y $column_x [expr {$die_width / $die_height}]]
close $outline

# Rows run across the whole die, so the port buffers, the strip and the
# column share one core
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# SLICES
set x 0.0
foreach slice $slices {
  place_macro -macro_name [$slice getName] -location [list $x $south_margin] -orientation R0 -exact
  $slice setPlacementStatus FIRM
  set x [expr {$x + $slice_pitch}]
}

# OUTPUT BUFFER SRAMS
# The SRAM rows stand beside slice 3, under the strip, so the chain runs on
# into the column on every layer. Bank 0 is the upper row and bank 1 the one
# below. In each row slot 0 and 1 form the west pair, slot 2 and 3 the east
# pair, the first of each mirrored so both face the channel.
set east_pair_x [on_grid [expr {$column_x + $pair_step + $sram_width}] $grid_x]
set pair_x [list $column_x [expr {$column_x + $pair_step}] $east_pair_x [expr {$east_pair_x + $pair_step}]]
set row_y [expr {floor(($strip_y - $sram_height) / $grid_y) * $grid_y}]
foreach bank {0 1} {
  foreach slot {0 1 2 3} orientation {MY R0 MY R0} x $pair_x {
    set name "u_buffer.g_bank\[$bank\].g_slot\[$slot\].u_sram.u_macro"
    if {[$block findInst $name] eq "NULL"} {
      error "no output buffer SRAM $name"
    }
    place_macro -macro_name $name -location [list $x $row_y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
  }
  set buffer_bottom $row_y
  set row_y [expr {floor(($row_y - $buffer_row_gap - $sram_height) / $grid_y) * $grid_y}]
}

# SCAN FLOPS
if {[file exists flow/lib/scan_swap.tcl]} {
  source flow/lib/scan_swap.tcl
  scan_swap_flops
} else {
  puts "flow: WARNING ****************************************************"
  puts "flow: WARNING flow/lib/scan_swap.tcl is missing: NO SCAN FLOPS"
  puts "flow: WARNING ****************************************************"
}

# TAPS
# Row pieces under 14 um, in the channels between slices and beside the SRAM
# rows, would get no tap, so they are dropped and nothing is placed there
set tap_master TAPCELL_ASAP7_75t_$::env(FLOW_PRIMARY_VT)
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] -row_min_width 14.0

# PINS
proc bus_bits {pattern} {
  set bits {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {[string match $pattern $name] && [$term getSigType] ni {POWER GROUND}} {
      lappend bits $name
    }
  }
  lsort -dictionary $bits
}

# Each stream pin lies on the south edge right under the slice pin it feeds,
# on the same layer, so its buffer and wire stay inside the south margin
proc pin_under_slice {slice port slice_pin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mterm [[$slice getMaster] findMTerm $slice_pin]
  if {$mterm eq "NULL"} {
    error "dcu_slice has no pin $slice_pin"
  }
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set width [expr {[$shape getDX] / double($dbu)}]
  set center [expr {([lindex [$slice getLocation] 0] + ([$shape xMin] + [$shape xMax]) / 2.0) / $dbu}]
  place_pin -pin_name $port -layer [[$shape getTechLayer] getName] \
    -location [list $center 0] -pin_size [list $width [expr {4 * $width}]] -force_to_die_boundary
}

foreach slice $slices {
  set index [string index [$slice getName] end]
  foreach side {a b} {
    foreach field {data count last valid ready} {
      foreach port [bus_bits stream${index}_${side}_${field}*] {
        regsub "^stream${index}_" $port "" slice_pin
        pin_under_slice $slice $port $slice_pin
      }
    }
  }
}

# The output link leaves the east edge below the SRAM rows, data from the
# south and the handshake at the north end, nearest the buffer's control
set link_pins [concat [bus_bits result_data*] [bus_bits result_keep*] [bus_bits result_slice*] \
  [bus_bits result_last] [bus_bits result_valid] [bus_bits result_ready]]
set link_from [expr {$south_margin + 2.0}]
set link_step [expr {($buffer_bottom - 4.0 - $link_from) / [llength $link_pins]}]
set index 0
foreach pin $link_pins {
  set layer [[ord::get_db_tech] findLayer [lindex $east_layers [expr {$index % [llength $east_layers]}]]]
  set pitch [expr {[$layer getPitch] / double($dbu)}]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set y [expr {round(($link_from + ($index + 0.5) * $link_step) / $pitch) * $pitch}]
  place_pin -pin_name $pin -layer [$layer getName] -location [list $die_width $y] \
    -pin_size [list [expr {4 * $width}] $width] -force_to_die_boundary
  incr index
}

# Along the north edge each slice's scan ports stand above it, beside two of
# the top's eight chain pairs, spread from west to east as the chains'
# placement-ordered regions are. The register port and TAP sit above slice 0,
# and clock and core reset over the middle channel.
set top_chain 96
foreach slice $slices {
  set index [string index [$slice getName] end]
  set left [expr {[lindex [$slice getLocation] 0] / double($dbu)}]
  set scan_pins {}
  for {set bit [expr {24 * $index}]} {$bit < 24 * $index + 24} {incr bit} {
    lappend scan_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  place_pin_row $scan_pins $north_layers top [expr {$left + 0.02 * $slice_width}] [expr {$left + 0.4 * $slice_width}]
  foreach share {0.45 0.95} {
    set chain_pins [list "scan_in\[$top_chain\]" "scan_out\[$top_chain\]"]
    set x [expr {$left + $share * $slice_width}]
    place_pin_row $chain_pins $north_layers top [expr {$x - 1.0}] [expr {$x + 1.0}]
    incr top_chain
  }
}

set register_pins [concat reg_clk reg_rst_n reg_req reg_write [bus_bits reg_addr*] [bus_bits reg_wdata*] \
  reg_ack [bus_bits reg_rdata*] tck trst_n tms tdi tdo]
place_pin_row $register_pins $north_layers top [expr {0.5 * $slice_width}] [expr {0.9 * $slice_width}]

set middle [expr {2 * $slice_pitch - $channel / 2.0}]
place_pin_row {rst_n clk scan_en} $north_layers top [expr {$middle - 1.5}] [expr {$middle + 1.5}]

# POWER
source flow/dcu_top/pdn.tcl

flow_hook floorplan
report_stage floorplan
save_stage floorplan
