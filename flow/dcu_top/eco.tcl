source flow/lib/setup.tcl
source flow/dcu_top/settings.tcl
source flow/lib/figures.tcl
source flow/dcu_top/figures.tcl
source flow/lib/eco.tcl
source flow/lib/mesh.tcl

read_db $out_dir/route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
flow_hook eco

# UPPER MESH
# The floorplan's M8 and M9 mesh, a VDD and VSS pair every 10 um, carries the
# slices' current to the bumps through too few straps. It is drawn again here
# at twice the density, since M8 and M9 carry supplies alone and no cell or
# signal wire moves for it. Each slice also gets a VDD and VSS pair of M7
# straps over its centre line, where sign-off loads a hardened block's
# current onto the middle of each of its M6 pin bars.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set half [expr {[mesh_um $mesh_strap] / 2}]
set centre_half [expr {[mesh_um [lindex $m7_strap 0]] / 2}]
set centre_offset [expr {[mesh_um [expr {$centre_gap / 2}]] + $centre_half}]
lassign $bump_origin bump_x bump_y
lassign $bump_shift shift_x shift_y
set phases [dict create VDD [list $bump_x $bump_y] VSS [list [expr {$bump_x + $shift_x}] [expr {$bump_y + $shift_y}]]]
set mesh [dict create]
foreach net_name {VDD VSS} side {-1 1} {
  set net [$block findNet $net_name]
  set bar_via [mesh_template $net M6]
  set m7_via [mesh_via [mesh_template $net M7] [lindex $m7_strap 0] $mesh_strap 1]
  set m8_via [mesh_via [mesh_template $net M8] $mesh_strap $mesh_strap 0]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] in {M7 M8}} {
          odb::dbSBox_destroy $box
        }
      } elseif {[[$box getTechLayer] getName] in {M8 M9}} {
        odb::dbSBox_destroy $box
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]

  # Straps
  lassign [dict get $phases $net_name] phase_x phase_y
  set horizontals {}
  for {set y [mesh_um [expr {fmod($phase_y, $mesh_pitch)}]]} {$y + $half <= [$core yMax]} {incr y [mesh_um $mesh_pitch]} {
    if {$y - $half >= [$core yMin]} {
      lappend horizontals [odb::dbSBox_create $swire $m8 [$core xMin] [expr {$y - $half}] [$core xMax] [expr {$y + $half}] STRIPE]
    }
  }
  set verticals {}
  for {set x [mesh_um [expr {fmod($phase_x, $mesh_pitch)}]]} {$x + $half <= [$core xMax]} {incr x [mesh_um $mesh_pitch]} {
    if {$x - $half >= [$core xMin]} {
      lappend verticals [odb::dbSBox_create $swire $m9 [expr {$x - $half}] [$core yMin] [expr {$x + $half}] [$core yMax] STRIPE]
    }
  }

  # Slice centre straps
  set others [concat [mesh_boxes [$block findNet VDD] M7 vertical] [mesh_boxes [$block findNet VSS] M7 vertical]]
  foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "dcu_slice"} {
      continue
    }
    set outline [$slice getBBox]
    set x [expr {([$outline xMin] + [$outline xMax]) / 2 + $side * $centre_offset}]
    set low [expr {$x - $centre_half}]
    set high [expr {$x + $centre_half}]
    set clash ""
    foreach box $others {
      if {[$box xMax] + [mesh_um $centre_clearance] > $low && [$box xMin] - [mesh_um $centre_clearance] < $high
          && [$box yMax] > [$outline yMin] && [$box yMin] < [$outline yMax]} {
        set clash [[$box getSWire] getNet]
      }
    }
    if {$clash ne ""} {
      puts "flow: eco no $net_name centre strap on [$slice getName], beside a [$clash getName] strap"
      continue
    }
    odb::dbSBox_create $swire $m7 $low [$outline yMin] $high [$outline yMax] STRIPE
    foreach iterm [$slice getITerms] {
      if {[[$iterm getMTerm] getName] ne $net_name} {
        continue
      }
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        if {[$layer getName] eq "M6"} {
          odb::dbSBox_create $swire $bar_via $x [expr {([$rect yMin] + [$rect yMax]) / 2}] STRIPE
        }
      }
    }
  }

  # Pins
  # The grid's pins at the die's west and east edges end the M8 straps, so
  # they follow the straps
  foreach bterm [$net getBTerms] {
    set kept {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M8"} {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach box $kept {
      odb::dbBox_create $bpin {*}$box
    }
    set edge [mesh_um 0.04]
    foreach strap $horizontals {
      odb::dbBox_create $bpin $m8 [$strap xMin] [$strap yMin] [expr {[$strap xMin] + $edge}] [$strap yMax]
      odb::dbBox_create $bpin $m8 [expr {[$strap xMax] - $edge}] [$strap yMin] [$strap xMax] [$strap yMax]
    }
    $bpin setPlacementStatus FIRM
  }

  # Vias
  set m7_count [mesh_connect $swire $m7_via [mesh_boxes $net M7 vertical] $horizontals]
  set m8_count [mesh_connect $swire $m8_via $verticals $horizontals]
  puts "flow: eco mesh $net_name M8 [llength $horizontals] M9 [llength $verticals] V7 $m7_count V8 $m8_count"
  dict set mesh $net_name [list $verticals $horizontals]
}

# BUMPS
# A bump of each rail stands on its own 50 um lattice of crossings of that
# rail's M9 and M8 straps. Its 16 um pad lands on every M9 strap of the rail
# underneath, and sign-off sees each landing as three feed points.
set bumps [open $out_dir/reports/bumps.txt w]
set sources [open $out_dir/reports/power_sources.txt w]
puts $bumps "# net layer x y (um)"
puts $sources "# net layer x y (um)"
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set reach [expr {$bump_pad / 2 - $mesh_strap / 2}]
set spread [expr {$bump_pad / 2 - $mesh_strap}]
foreach net_name {VDD VSS} {
  lassign [dict get $phases $net_name] phase_x phase_y
  lassign [dict get $mesh $net_name] verticals horizontals
  set columns [lmap box $verticals { expr {([$box xMin] + [$box xMax]) / 2 / $dbu} }]
  set rows [lmap box $horizontals { expr {([$box yMin] + [$box yMax]) / 2 / $dbu} }]
  foreach column $columns {
    if {abs(fmod($column - $phase_x + 1000 * $bump_pitch, $bump_pitch)) > 0.001} {
      continue
    }
    foreach row $rows {
      if {abs(fmod($row - $phase_y + 1000 * $bump_pitch, $bump_pitch)) > 0.001} {
        continue
      }
      puts $bumps [format "%s M9 %.3f %.3f" $net_name $column $row]
      foreach landing $columns {
        if {abs($landing - $column) > $reach + 0.001} {
          continue
        }
        foreach offset [list -$spread 0.0 $spread] {
          puts $sources [format "%s M9 %.3f %.3f" $net_name $landing [expr {$row + $offset}]]
        }
      }
    }
  }
}
close $bumps
close $sources

# SETUP AND HOLD ON ROUTED WIRES
# The port budgets take as their reference the register nearest the mean
# clock arrival when the constraints are read, so they are read again once
# the routed parasitics are in, as sign-off reads them
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
read_sdc $::env(FLOW_SDC)
set before [eco_net_pins]
set hold_margin 10.0
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
global_route -start_incremental

# CHAIN-END LATCHES
# The latch that ends each scan chain drives a scan output, so it is a port
# register, which sign-off holds within 5% of the period (37 ps) of the mean
# arrival over all of clk's sinks. On the routed wires these latches were the
# latest sinks of the die, 17 to 54 ps after that mean at SS (run 28). Each
# one that is later than the mean takes its clock from the net above its
# driver, one level at a time, while that brings it nearer the mean and
# the latch's clock slew stays within 45 ps at SS; a buffer left without a
# load goes. The extracted wires do not reach a moved pin, so the moves are
# judged on estimated wires, and the routed wires are extracted again after
# them. The moved pins' nets are routed again below.
proc chain_end_latches {} {
  set last [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^scan_lockup_([0-9]+)_([0-9]+)$} [$inst getName] -> chain part]} {
      if {![dict exists $last $chain] || [dict get $last $chain] < $part} {
        dict set last $chain $part
      }
    }
  }
  return [lmap chain [lsort -integer [dict keys $last]] {format "scan_lockup_%d_%d/CLK" $chain [dict get $last $chain]}]
}

# A lockup latch opens on the falling edge of clk, and sign-off counts its
# arrival on that edge, less half the period. Through the tree the falling
# edge arrives some 40 ps later than the rising one at SS, which the tree
# builder balances, so every latch stood after the mean.
proc latch_open_arrival_ps {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
  if {![regexp {\(clk v\) r \S+ f ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    error "latch_open_arrival_ps: no falling clock arrival at $pin"
  }
  set fall [sta::time_sta_ui [lindex [[lindex [get_clocks clk] 0] waveform] 1]]
  return [expr {($early + $late) / 2.0 - $fall}]
}

# The mean is taken once: eight latches among some 15,000 sinks hardly move it
proc raise_clock_sink {pin_name corner mean slew_limit} {
  set block [ord::get_db_block]
  set offset [expr {[latch_open_arrival_ps $pin_name $corner] - $mean}]
  set start $offset
  while {$offset > 0.0} {
    set iterm [$block findITerm $pin_name]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    if {[$upper getFirstOutput] eq "NULL"} {
      break
    }
    $iterm disconnect
    $iterm connect $upper
    estimate_parasitics -placement
    set moved [expr {[latch_open_arrival_ps $pin_name $corner] - $mean}]
    set slew [get_property [get_pins $pin_name] slew_max]
    if {abs($moved) >= abs($offset) || $slew > $slew_limit} {
      puts [format "flow: eco chain-end latch %s stays: %+.1f ps and %.1f ps of slew one level up" \
        $pin_name $moved $slew]
      $iterm disconnect
      $iterm connect $net
      estimate_parasitics -placement
      break
    }
    set offset $moved
    set loads 0
    foreach load [$net getITerms] {
      if {[$load getIoType] eq "INPUT"} {
        incr loads
      }
    }
    if {$loads == 0} {
      puts "flow: eco chain-end latch $pin_name: [[$driver getInst] getName] removed"
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
  puts [format "flow: eco chain-end latch %s at %+.1f ps from the mean at %s (%+.1f ps before)" \
    $pin_name $offset $corner $start]
}

estimate_parasitics -placement
set sink_mean [::clock_arrival::mean [dict get [::clock_arrival::sinks clk] ss]]
puts [format "flow: eco mean clock arrival at ss %.1f ps" $sink_mean]
foreach latch_pin [chain_end_latches] {
  raise_clock_sink $latch_pin ss $sink_mean 45.0
}
extract_parasitics -ext_model_file $rules -for_timing
read_sdc $::env(FLOW_SDC)

# LATE GATED BRANCHES
# The output queue's head registers take result_ready through a fanout of
# some 520 and drive the output link. Their inputs are short of setup at SS
# and their outputs have room, so the buffers below their gate go to RVT,
# which clocks them about 20 ps later at SS for under half of that at FF
# (run 30). The cells keep their footprint and pins, so no wire changes.
set late_gates {u_buffer.u_queue.u_head_gate.u_icg}
set late_flavour R
set db [ord::get_db]
foreach gate_name $late_gates {
  set waiting [list [[[$block findInst $gate_name] findITerm GCLK] getNet]]
  set swapped 0
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load getIoType] ne "INPUT" || ![regexp {^(BUFx[0-9]+f?_ASAP7_75t)_[A-Z]+$} [[$inst getMaster] getName] -> base]} {
        continue
      }
      $inst swapMaster [$db findMaster ${base}_$late_flavour]
      incr swapped
      lappend waiting [[$inst findITerm Y] getNet]
    }
  }
  puts "flow: eco late branch $gate_name $swapped buffers in $late_flavour"
}

unset_dont_use $delay_cells
# Setup and hold are repaired together on the routed wires. The stream inputs
# into the slices have a narrow window between setup at SS and hold at FF,
# and hold repair alone spent all of it on hold. Together the repair keeps
# 21 ps of setup and pads hold up to the 10 ps margin where the window allows.
# Sign-off's extraction reads the stream inputs about 8 ps later than this
# stage does, so a floor of 12 ps left them at 3 to 4 ps there (run 24); 21 ps
# keeps them over the 10 ps that the specification asks at sign-off.
set setup_margin 21.0
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin

# STREAM INPUTS
# Hold padding put in before routing was sized against the clock tree of that
# stage. On the routed wires some stream inputs into the slices keep 30 ps of
# hold at FF but miss the setup floor behind a slow delay cell, which setup
# repair does not resize. The cells that serve such a pin alone take a faster
# delay cell or buffer, the one with most hold, while hold keeps 15 ps: sign-
# off reads hold on these pins some ps earlier than this stage does.
proc mend_stream_setup {pins setup_target hold_floor} {
  set db [ord::get_db]
  set faster {}
  foreach cell {HB1xp67 HB2xp67 HB3xp67 BUFx2} {
    foreach flavour {R L SL} {
      set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
      if {$master ne "NULL"} {
        lappend faster $master
      }
    }
  }
  set mended 0
  set left 0
  set ends [sta::find_timing_paths -path_delay max -corner ss -to $pins -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $setup_target]
  foreach pin [lsort -unique [lmap end $ends { get_full_name [$end pin] }]] {
    lassign [slack_at $pin] hold setup
    foreach inst [own_hold_cells $pin] {
      if {$setup >= $setup_target} {
        break
      }
      if {![regexp {^(HB[0-9]xp67|BUFx[0-9]+f?)_ASAP7_75t_} [[$inst getMaster] getName]]} {
        continue
      }
      set original [$inst getMaster]
      set best $original
      set best_key [list [expr {$setup >= $setup_target}] $setup $hold]
      foreach master $faster {
        $inst swapMaster $master
        lassign [slack_at $pin] new_hold new_setup
        if {$new_hold < $hold_floor || $new_setup <= $setup} {
          continue
        }
        # past the target, the candidate with most hold wins
        set reached [expr {$new_setup >= $setup_target}]
        set key [list $reached [expr {$reached ? $new_hold : $new_setup}] $new_hold]
        set best_reached [lindex $best_key 0]
        set best_value [expr {$best_reached ? [lindex $best_key 2] : [lindex $best_key 1]}]
        if {$reached > $best_reached || ($reached == $best_reached && [lindex $key 1] > $best_value)} {
          set best $master
          set best_key [list $reached $new_setup $new_hold]
        }
      }
      $inst swapMaster $best
      lassign [slack_at $pin] hold setup
      if {$best eq $original} {
        continue
      }

      # another cell has other pin shapes, so both nets are routed again
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    if {$setup >= $setup_target} {
      incr mended
    } else {
      incr left
      puts [format "flow: eco stream %s left at setup %.1f ps, hold %.1f ps" $pin $setup $hold]
    }
  }
  puts "flow: eco stream_mended $mended stream_left $left"
}

mend_stream_setup [get_pins -quiet u_slice*/*_data*] $setup_margin 15.0

# OUTPUT LINK IN FLAT TIMING
# Flat timing takes as the port budgets' reference the register nearest the
# mean clock arrival over every register of clk, the slices' too, which sit
# ahead of the top's own: at SS that mean was 51.6 ps before the one that this
# stage and sign-off use (run 29), where result_data[4] kept 94 ps of setup at
# sign-off but missed by 6.3 ps in flat timing, behind an INVx1 with 124 ps of
# slew. So each output of the link needs that much more setup here than the
# margin. On the worst path to each one short of it, every cell takes the
# size or flavour of its own family that gives the port most setup, while
# hold at the port keeps its floor, and setup through the cell's driver and
# through the cell itself, which other paths share, stays over the margin or
# no worse than before. Cells of the clock tree are left alone: a faster leg
# to a register of the link is a later capture for its inputs, whose setup
# the guard does not see (run 30).
proc setup_through {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      }
    }
  }
  set slacks {}
  foreach pin $pins {
    lappend slacks [get_property [get_pins $pin] slack_max]
  }
  return $slacks
}

proc mend_output_setup {ports setup_target hold_floor shared_floor} {
  set db [ord::get_db]
  set mended 0
  set left 0
  set swapped 0
  set ends [sta::find_timing_paths -path_delay max -corner ss -to $ports -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $setup_target]
  foreach port [lsort -unique [lmap end $ends { get_full_name [$end pin] }]] {
    set end [lindex [sta::find_timing_paths -path_delay max -corner ss -to [get_ports $port]] 0]
    set cells {}
    foreach point [[$end path] pins] {
      if {[sta::pin_direction $point] eq "output" && ![sta::is_clock $point]} {
        set db_pin [sta::sta_to_db_pin $point]
        if {$db_pin ne "NULL"} {
          lappend cells [$db_pin getInst]
        }
      }
    }
    set setup [get_property [get_ports $port] slack_max]
    foreach inst $cells {
      if {$setup >= $setup_target} {
        break
      }
      set original [$inst getMaster]
      if {![regexp {^(INV|BUF)x[0-9]+f?_ASAP7_75t_[A-Z]+$} [$original getName] -> family]} {
        continue
      }
      set best $original
      set best_setup $setup
      set floors [lmap slack [setup_through $inst] { expr {min($slack, $shared_floor)} }]
      foreach library [$db getLibs] {
        foreach master [$library getMasters] {
          set name [$master getName]
          if {$master eq $original || ![regexp "^${family}x\[0-9\]+f?_ASAP7_75t_\[A-Z\]+\$" $name]} {
            continue
          }
          set banned 0
          foreach pattern $::env(FLOW_DONT_USE) {
            if {[string match $pattern $name]} {
              set banned 1
            }
          }
          if {$banned} {
            continue
          }
          $inst swapMaster $master
          set new_setup [get_property [get_ports $port] slack_max]
          set new_hold [get_property [get_ports $port] slack_min]
          set shared_ok 1
          foreach slack [setup_through $inst] floor $floors {
            if {$slack < $floor} {
              set shared_ok 0
            }
          }
          if {$new_setup > $best_setup && $new_hold >= $hold_floor && $shared_ok} {
            set best $master
            set best_setup $new_setup
          }
        }
      }
      $inst swapMaster $best
      set setup [get_property [get_ports $port] slack_max]
      if {$best eq $original} {
        continue
      }
      incr swapped
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    if {$setup >= $setup_target} {
      incr mended
    } else {
      incr left
      puts [format "flow: eco output %s left at setup %.1f ps" $port $setup]
    }
  }
  puts "flow: eco output_mended $mended output_left $left cells_swapped $swapped"
}

set flat_offset 51.6
mend_output_setup [get_ports {result_data* result_keep* result_slice* result_last result_valid}] \
  [expr {$flat_offset + 10.0}] 10.0 $setup_margin

# LAST HOLD MISSES
# Some registers behind a late clock gate take result_ready through a deep
# cone that setup-critical paths share, and hold repair stops there at the
# setup margin (RSZ-0064). They are mended one by one on their own cells, up
# to the full margin while 10 ps of setup stay, because flat timing counts
# the budgets from the mean of every register, slices' too, which the early
# slices pull some 9 ps ahead at FF.
mend_hold 10.0 10.0 {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R}

# STREAM HOLD
# The last and valid pins into the slices have the narrowest windows of the
# stream links, and repair stops on them at the setup margin. Each such pin
# that still lacks hold takes cells of its own in front of it, one at a time,
# while that raises the smaller of its hold and of its setup less 5 ps, since
# sign-off reads setup on these pins about 4 ps worse than this stage and
# hold about 2 ps better (run 30). Where the window is narrower than 20 ps
# this splits it between the two.
proc mend_stream_hold {pins hold_target setup_offset cells} {
  set mended 0
  set left 0
  foreach pin $pins {
    lassign [slack_at $pin] hold setup
    if {$hold >= $hold_target} {
      continue
    }
    set start [list $hold $setup]
    set added 0
    while {$hold < $hold_target && $added < 4} {
      set score [expr {min($hold, $setup - $setup_offset)}]
      set best ""
      foreach cell $cells {
        set buffer [insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -buffer_name eco_stream_hold \
          -net_name eco_stream_hold]
        lassign [slack_at $pin] new_hold new_setup
        set new_score [expr {min(min($new_hold, $hold_target), $new_setup - $setup_offset)}]
        remove_buffers [get_full_name $buffer]
        if {$new_score > $score} {
          lassign [list $new_score $cell] score best
        }
      }
      if {$best eq ""} {
        break
      }
      insert_buffer -load_pins [get_pins $pin] -buffer_cell $best -buffer_name eco_stream_hold \
        -net_name eco_stream_hold
      lassign [slack_at $pin] hold setup
      incr added
    }
    puts [format "flow: eco stream hold %s: %d cells, hold %.1f to %.1f ps, setup %.1f to %.1f ps" \
      [get_full_name $pin] $added [lindex $start 0] $hold [lindex $start 1] $setup]
    if {$hold >= $hold_target} {
      incr mended
    } else {
      incr left
    }
  }
  puts "flow: eco stream_hold_mended $mended stream_hold_left $left"
}

mend_stream_hold [get_pins -quiet {u_slice*/*_last u_slice*/*_valid}] 10.0 5.0 \
  {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_R}
set_dont_use $delay_cells
detailed_placement
check_placement

eco_release_nets $before
global_route -end_incremental

# INCREMENTAL ROUTE
set drc_report $out_dir/reports/eco_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing on ASAP7
check_antennas -report_file $out_dir/reports/antenna.rpt

save_stage eco

# ROUTED TIMING
extract_parasitics -ext_model_file $rules -for_timing
read_sdc $::env(FLOW_SDC)
set sink_mean [::clock_arrival::mean [dict get [::clock_arrival::sinks clk] ss]]
foreach latch_pin [chain_end_latches] {
  puts [format "flow: eco routed chain-end latch %s at %+.1f ps from the mean at ss, slew %.1f ps" \
    $latch_pin [expr {[latch_open_arrival_ps $latch_pin ss] - $sink_mean}] \
    [get_property [get_pins $latch_pin] slew_max]]
}
report_stage eco
report_corners eco
report_block_clocks eco
report_routing eco $drc_report
