source flow/lib/setup.tcl
source flow/dcu_slice/settings.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}
set core_area [expr {($macro_area + $cell_area * $cell_growth) / $target_utilization}]

set linear [expr {$top_ratio * $top_extra_height - $top_extra_width}]
set ratio_height [expr {(sqrt($linear * $linear + 16.0 * $top_ratio * $core_area) - $linear) / (2.0 * $top_ratio)}]
set least_height [expr {4 * [lindex $staging_sram 1] + 3 * $staging_gap + [lindex $result_sram 1] + $sram_gap_y}]

# Rows are 0.27 um and M4 tracks 0.048 um, so heights step by 2.16 um and
# widths by 0.432 um to keep every macro edge on the row and track grid
set core_height [expr {ceil(max($ratio_height, $least_height) / 2.16) * 2.16}]
set least_width [expr {max(4 * [lindex $result_sram 0] + 2 * $result_channel,
  2 * [lindex $staging_sram 0]) + $sram_gap_x}]
set core_width [expr {ceil(max($core_area / $core_height, $least_width) / 0.432) * 0.432}]
puts [format "flow: derived core %.2f x %.2f um" $core_width $core_height]
lassign $frozen_core core_width core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set top_ratio_reached [expr {(4 * $die_width + $top_extra_width) / ($die_height + $top_extra_height)}]

puts [format "flow: cell area %.0f um2, core %.0f um2 (%.2f x %.2f), die %.2f x %.2f um, top %.2f:1" \
  $cell_area $core_area $core_width $core_height $die_width $die_height $top_ratio_reached]
set outline [open $out_dir/reports/outline.txt w]
puts $outline [format "die %.3f %.3f\ncore %.3f %.3f %.3f %.3f\ncell_area %.1f\ntop_ratio %.2f" \
  $die_width $die_height $core_margin $core_margin [expr {$core_margin + $core_width}] \
  [expr {$core_margin + $core_height}] $cell_area $top_ratio_reached]
close $outline

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MACROS
# Staging SRAMs stand in a column at each side, pins towards the centre:
# stream A mirrored on the west edge, stream B unrotated on the east edge.
# The result SRAMs stand at the north as two pairs facing a channel each.
set left $core_margin
set right [expr {$core_margin + $core_width}]
set bottom $core_margin
set top [expr {$core_margin + $core_height}]

proc macros_named {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set staging_a [macros_named fakeram7_64x256 $staging_a_pattern]
set staging_b [macros_named fakeram7_64x256 $staging_b_pattern]
set result [macros_named fakeram_256x128 *]
if {[llength $staging_a] != 4 || [llength $staging_b] != 4 || [llength $result] != 4} {
  error "expected 4 + 4 staging and 4 result SRAMs, found [llength $staging_a] + [llength $staging_b] and [llength $result]"
}

set staging_width [lindex $staging_sram 0]
set staging_height [lindex $staging_sram 1]
set y $bottom
foreach sram_a $staging_a sram_b $staging_b {
  place_macro -macro_name $sram_a -location [list $left $y] -orientation MY -exact
  place_macro -macro_name $sram_b -location [list [expr {$right - $staging_width}] $y] -orientation R0 -exact
  set y [expr {$y + $staging_height + $staging_gap}]
}

set result_width [lindex $result_sram 0]
set result_y [expr {$top - [lindex $result_sram 1]}]
set result_x [list \
  $left \
  [expr {$left + $result_width + $result_channel}] \
  [expr {$right - 2 * $result_width - $result_channel}] \
  [expr {$right - $result_width}]]
foreach sram $result x $result_x orientation {MY R0 MY R0} {
  place_macro -macro_name $sram -location [list $x $result_y] -orientation $orientation -exact
}

# Every SRAM input needs some 50 ps of hold, about five buffers, close to its
# pin. A soft blockage keeps logic out of a strip along each pin edge during
# global placement, and leaves it to the buffers of repair and legalisation.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set gap [expr {round([lindex $macro_halo 0] * $dbu)}]
  set width [expr {round($hold_strip_width * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set strip_left [expr {[$box xMax] + $gap}]
  } else {
    set strip_left [expr {[$box xMin] - $gap - $width}]
  }
  set strip [odb::dbBlockage_create $block $strip_left [$box yMin] \
    [expr {$strip_left + $width}] [$box yMax]]
  $strip setSoft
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
set tap_master TAPCELL_ASAP7_75t_$::env(FLOW_PRIMARY_VT)
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# A row piece under 14 um beside a macro gets no tap, so nothing may be placed on it
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < 14.0 * $dbu} {
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    puts "flow: blockage over short row [$row getName]"
  }
}

# PINS
# Streams enter the south edge in record order, A in the west half and B in the
# east half of the span between the staging columns, where the input stages
# sit. The north edge has the result link in its outer parts and control,
# status, BIST and scan pins in the middle, with clk at the centre. North pins
# are on M5 alone because they stand over the result SRAMs, whose
# obstructions reach M4.
proc bus_bits {pattern} {
  set bits {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {[string match $pattern $name] && [$term getSigType] ni {POWER GROUND}} {
      lappend bits $name
    }
  }
  return [lsort -dictionary $bits]
}

set middle [expr {$die_width / 2.0}]
set stream_from [expr {$left + $staging_width + [lindex $macro_halo 0]}]
set stream_to [expr {$right - $staging_width - [lindex $macro_halo 0]}]
set a_pins [concat [bus_bits a_data*] [bus_bits a_count*] [bus_bits a_last] [bus_bits a_valid] [bus_bits a_ready]]
set b_pins [concat [bus_bits b_ready] [bus_bits b_valid] [bus_bits b_last] [bus_bits b_count*] [bus_bits b_data*]]
place_pin_row $a_pins $stream_pin_layers bottom $stream_from [expr {$middle - 0.5}]
place_pin_row $b_pins $stream_pin_layers bottom [expr {$middle + 0.5}] $stream_to

set result_pins [concat [bus_bits result_data*] [bus_bits result_keep*] [bus_bits result_last] \
  [bus_bits result_valid] [bus_bits result_ready]]
set half [expr {[llength $result_pins] / 2}]
set control_from [expr {$middle - $control_share * $die_width / 2.0}]
set control_to [expr {$middle + $control_share * $die_width / 2.0}]
place_pin_row [lrange $result_pins 0 [expr {$half - 1}]] $north_pin_layers top $left $control_from
place_pin_row [lrange $result_pins $half end] $north_pin_layers top $control_to $right

set control_pins {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![string match {[ab]_*} $name] && ![string match result_* $name] && $name ne "clk"
      && [$term getSigType] ni {POWER GROUND}} {
    lappend control_pins $name
  }
}
set control_pins [lsort -dictionary $control_pins]
set half [expr {[llength $control_pins] / 2}]
place_pin_row [lrange $control_pins 0 [expr {$half - 1}]] $north_pin_layers top $control_from [expr {$middle - 0.5}]
place_pin_row [lrange $control_pins $half end] $north_pin_layers top [expr {$middle + 0.5}] $control_to
place_pin_row clk M5 top [expr {$middle - 0.2}] [expr {$middle + 0.2}]

# POWER
source flow/dcu_slice/pdn.tcl

flow_hook floorplan
report_stage floorplan
save_stage floorplan
