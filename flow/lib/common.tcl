proc flow_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Tool-specific additions live outside the flow and are optional
proc flow_hook {step} {
  set hook [file join [flow_setting FLOW_HOOKS ""] $step.tcl]
  if {[file exists $hook]} {
    puts "flow: hook $hook"
    uplevel #0 [list source $hook]
  }
}

proc save_stage {stage} {
  global_connect
  write_db $::out_dir/$stage.odb
  write_def $::out_dir/$stage.def
}

proc stage_figures {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set figures [dict create cells 0 macros 0 taps 0 flops 0 slvt 0]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict incr figures macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      dict incr figures taps
    } else {
      dict incr figures cells
      if {[string match *_SL $name]} {
        dict incr figures slvt
      }
      if {[string match SDF* $name] || [string match DFF* $name]} {
        dict incr figures flops
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
  set cells [dict get $figures cells]
  dict set figures slvt_pct [expr {$cells ? 100.0 * [dict get $figures slvt] / $cells : 0.0}]
  dict set figures utilization_pct [expr {100.0 * $area / $core_area}]
  dict unset figures slvt
  return $figures
}

# Setup at the slow corner, hold at the fast one, and the size of the block
proc report_stage {stage} {
  set report $::out_dir/reports/$stage.rpt
  set figures [stage_figures]
  set setup_wns [worst_slack -max -corner ss]
  set setup_tns [total_negative_slack -max -corner ss]
  set hold_wns [worst_slack -min -corner ff]
  dict set figures setup_wns_ps [format %.1f $setup_wns]
  dict set figures setup_tns_ps [format %.1f $setup_tns]
  dict set figures hold_wns_ps [format %.1f $hold_wns]

  set summary [open $::out_dir/reports/$stage.summary w]
  dict for {name value} $figures {
    if {[string is double $value] && ![string is integer $value]} {
      set value [format %.1f $value]
    }
    puts $summary "$stage $name $value"
    puts "flow: $stage $name $value"
  }
  close $summary

  report_checks -path_delay max -corner ss -group_path_count 10 -format end > $report
  report_checks -path_delay max -corner ss -to [all_registers -data_pins] -group_path_count 20 \
    -format end >> $report
  report_checks -path_delay max -corner ss -to [all_registers -data_pins] -group_path_count 3 \
    -format full_clock_expanded -fields {slew cap fanout} >> $report
  report_checks -path_delay max -corner ss -to [all_outputs] -group_path_count 3 \
    -format full_clock_expanded -fields {slew cap fanout} >> $report
  report_checks -path_delay min -corner ff -group_path_count 5 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
}

# Spread pins evenly over a horizontal edge, alternating layers, on their tracks
proc place_pin_row {pins layers edge from to} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set y [expr {($edge eq "bottom" ? [$die yMin] : [$die yMax]) / double($dbu)}]
  set step [expr {($to - $from) / double([llength $pins])}]
  foreach name $layers {
    set pitch [expr {[[$tech findLayer $name] getPitch] / double($dbu)}]
    if {$step * [llength $layers] < 2 * $pitch} {
      error "place_pin_row: [llength $pins] pins do not fit between $from and $to um on $layers"
    }
  }
  set index 0
  foreach pin $pins {
    set layer [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set tracks [$block findTrackGrid $layer]
    set origin [lindex [$tracks getGridX] 0]
    set pitch [$layer getPitch]
    set x [expr {round(($from + ($index + 0.5) * $step) * $dbu)}]
    set x [expr {$origin + round(double($x - $origin) / $pitch) * $pitch}]
    set width [expr {[$layer getWidth] / double($dbu)}]
    place_pin -pin_name $pin -layer [$layer getName] -location [list [expr {$x / double($dbu)}] $y] \
      -pin_size [list $width [expr {8 * $width}]] -force_to_die_boundary
    incr index
  }
}
