set level $::env(LEVEL)
set failures 0
set checks 0

proc judge {ok name detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    incr failures
    puts "FAIL $name: $detail"
  }
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# TARGETS
# utilization per partition, channels, outline and chains are the specification's
set target_util 66.0
set util_tolerance 3.0
set max_channel_um 10.0
set target_aspect 2.2
set aspect_tolerance 0.1
set chain_balance_pct 2.0
set legal_orients {R0 R180 MX MY}
if {$level eq "dcu_slice"} {
  set chain_count 24
  set top_signal_layer 6
} else {
  set chain_count 8
  set top_signal_layer 7
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_w $die_h \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# INSTANCES
set macros {}
set blocks {}
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[string match "fakeram*" [$master getName]]} {
      lappend macros $inst
    } else {
      lappend blocks $inst
    }
  } elseif {[$master isCore]} {
    set name [$master getName]
    if {[string match "FILLER*" $name] || [string match "DECAP*" $name]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match "*_ASAP7_75t_SL" $name]} {
      incr slvt_count
    }
  }
}

# UTILIZATION
# the top's own region is its core less the slices
if {$level eq "dcu_slice"} {
  set util [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  judge [expr {abs($util - $target_util) <= $util_tolerance}] utilization \
    [format "%.1f%% of the core (target %.0f%% +- %.0f)" $util $target_util $util_tolerance]
} else {
  set own_area $core_area
  set sram_area $macro_area
  foreach inst $blocks {
    set box [$inst getBBox]
    set own_area [expr {$own_area - [um [$box getDX]] * [um [$box getDY]]}]
    set sram_area [expr {$sram_area - [um [$box getDX]] * [um [$box getDY]]}]
  }
  set util [expr {100.0 * ($cell_area + $sram_area) / $own_area}]
  judge 1 top_utilization [format "%.1f%% of the top's own region (reported, no target)" $util]
}

# THRESHOLD VOLTAGE MIX
# fillers and decaps are left out of the count
set max_slvt_pct 32.0
if {$cell_count == 0} {
  judge 0 slvt_share "no standard cells found"
} else {
  set slvt_pct [expr {100.0 * $slvt_count / $cell_count}]
  judge [expr {$slvt_pct <= $max_slvt_pct}] slvt_share \
    [format "%.1f%% of %d cells are SLVT (at most %.0f%%)" $slvt_pct $cell_count $max_slvt_pct]
}

# MACRO ORIENTATION
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
foreach inst [concat $macros $blocks] {
  set orient [$inst getOrient]
  judge [expr {[lsearch $legal_orients $orient] >= 0}] orientation/[$inst getName] $orient
}

# MACRO PINS FACE THE LOGIC
# every SRAM has its pins on the left edge when unmirrored
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient eq "R0" || $orient eq "MX"} {
    set pin_x [um [$box xMin]]
    set facing west
  } else {
    set pin_x [um [$box xMax]]
    set facing east
  }
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_64x256"} {
    set ok [expr {($facing eq "east" && $pin_x < $centre_x) || ($facing eq "west" && $pin_x > $centre_x)}]
    judge $ok pins_face_centre/[$inst getName] "pins face $facing"
  } else {
    # result and output SRAMs stand in mirrored pairs across a channel
    set partner ""
    foreach other $macros {
      if {$other eq $inst || [[$other getMaster] getName] ne $master} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box yMin] != [$box yMin]} {
        continue
      }
      if {$facing eq "east"} {
        set gap [expr {[um [$other_box xMin]] - $pin_x}]
        set other_facing [expr {[$other getOrient] eq "R0" || [$other getOrient] eq "MX"}]
      } else {
        set gap [expr {$pin_x - [um [$other_box xMax]]}]
        set other_facing [expr {[$other getOrient] eq "MY" || [$other getOrient] eq "R180"}]
      }
      if {$gap > 0 && $gap <= 30.0 && $other_facing} {
        set partner [$other getName]
      }
    }
    judge [expr {$partner ne ""}] pair/[$inst getName] "pins face $facing, partner '$partner'"
  }
}

# KEEP-OUTS
# no standard cell may sit on a macro's own area or within its halo
set halo_um 1.0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[um [$box xMin]] - $halo_um}]
  set x1 [expr {[um [$box xMax]] + $halo_um}]
  set y0 [expr {[um [$box yMin]] - $halo_um}]
  set y1 [expr {[um [$box yMax]] + $halo_um}]
  set intruders 0
  foreach cell [$block getInsts] {
    if {![[$cell getMaster] isCore]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[um [$cell_box xMax]] > $x0 && [um [$cell_box xMin]] < $x1 &&
        [um [$cell_box yMax]] > $y0 && [um [$cell_box yMin]] < $y1} {
      incr intruders
    }
  }
  judge [expr {$intruders == 0}] keepout/[$inst getName] "$intruders cells within $halo_um um"
}

# PIN SIDES
proc pin_side {bterm} {
  global die_w die_h
  set box [$bterm getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  set distances [list [list south $y] [list north [expr {$die_h - $y}]] \
    [list west $x] [list east [expr {$die_w - $x}]]]
  return [list [lindex [lsort -real -index 1 $distances] 0 0] $x]
}

set side_faults {}
set pin_count 0
set max_pin_layer 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set sig [$bterm getSigType]
  if {$sig eq "POWER" || $sig eq "GROUND"} {
    continue
  }
  incr pin_count
  lassign [pin_side $bterm] side x
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getRoutingLevel]
      if {$layer > $max_pin_layer} {
        set max_pin_layer $layer
      }
    }
  }
  set want ""
  if {$level eq "dcu_slice"} {
    if {[string match "a_*" $name]} {
      set want south
      if {$x > $die_w / 2.0} {
        lappend side_faults "$name under the east half"
      }
    } elseif {[string match "b_*" $name]} {
      set want south
      if {$x < $die_w / 2.0} {
        lappend side_faults "$name under the west half"
      }
    } else {
      set want north
    }
  } else {
    if {[regexp {^stream([0-3])_} $name -> slice]} {
      set want south
      set host [$block findInst u_slice$slice]
      if {$host ne "NULL"} {
        set host_box [$host getBBox]
        if {$x < [um [$host_box xMin]] || $x > [um [$host_box xMax]]} {
          lappend side_faults "$name not under u_slice$slice"
        }
      }
    } elseif {[string match "result_*" $name]} {
      set want east
    } else {
      set want north
    }
  }
  if {$side ne $want} {
    lappend side_faults "$name on the $side edge, wanted $want"
  }
}
judge [expr {[llength $side_faults] == 0}] pin_sides \
  "$pin_count signal pins, [llength $side_faults] misplaced [lrange $side_faults 0 4]"

# ROUTING LAYERS
# The database gives no layer of a wire's segments to a script, so the
# signal wiring is read from the DEF's NETS section
set max_wire_layer 0
set wire_layers [exec awk {
  /^NETS /,/^END NETS/ {
    for (i = 1; i < NF; i++) {
      if (($i == "ROUTED" || $i == "NEW") && $(i + 1) ~ /^M[0-9]+$/) {
        seen[$(i + 1)] = 1
      }
    }
  }
  END { for (layer in seen) print layer }
} $::env(DEF)]
foreach layer $wire_layers {
  set level_number [string range $layer 1 end]
  if {$level_number > $max_wire_layer} {
    set max_wire_layer $level_number
  }
}
judge [expr {$max_pin_layer <= $top_signal_layer && $max_wire_layer <= $top_signal_layer}] routing_layers \
  "pins up to M$max_pin_layer, signal wires up to M$max_wire_layer (0: none yet), limit M$top_signal_layer"

# OUTLINE AND CHANNELS
if {$level eq "dcu_top"} {
  set aspect [expr {$die_w / $die_h}]
  judge [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] outline \
    [format "%.2f:1 (about %.1f:1)" $aspect $target_aspect]
  set spans {}
  foreach inst $blocks {
    set box [$inst getBBox]
    lappend spans [list [um [$box xMin]] [um [$box xMax]] [$inst getName]]
  }
  set spans [lsort -real -index 0 $spans]
  judge [expr {[llength $spans] == 4}] partitions "[llength $spans] slice instances"
  for {set i 1} {$i < [llength $spans]} {incr i} {
    set gap [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]
    judge [expr {$gap >= 0 && $gap <= $max_channel_um}] channel/$i \
      [format "%.2f um between %s and %s" $gap [lindex $spans [expr {$i - 1}] 2] [lindex $spans $i 2]]
  }
}

# SCAN CHAINS
if {[info exists ::env(CHAINS)] && $::env(CHAINS) ne ""} {
  set lengths [dict create]
  set handle [open $::env(CHAINS)]
  while {[gets $handle line] >= 0} {
    # rows: chain position kind clock parity instance
    if {[lindex $line 2] ne "flop"} {
      continue
    }
    dict incr lengths [lindex $line 0]
  }
  close $handle
  set counts [dict values $lengths]
  judge [expr {[llength $counts] == $chain_count}] chain_count "[llength $counts] chains, wanted $chain_count"
  if {[llength $counts] > 0} {
    set longest [tcl::mathfunc::max {*}$counts]
    set shortest [tcl::mathfunc::min {*}$counts]
    set spread [expr {100.0 * ($longest - $shortest) / $longest}]
    judge [expr {$spread <= $chain_balance_pct}] chain_balance \
      [format "lengths %d to %d, %.2f%% apart" $shortest $longest $spread]
  }
} else {
  judge 0 chains "no chain list given"
}

puts "floorplan check: [expr {$checks - $failures}] passed, $failures failed"
if {$failures > 0} {
  exit 1
}
exit 0
