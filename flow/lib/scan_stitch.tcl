proc scan_stitch_chains {count} {
  if {![info exists ::scan_chain_file]} {
    error "scan_stitch_chains: ::scan_chain_file names no chain list"
  }
  set start_time [clock milliseconds]
  set block [ord::get_db_block]
  set db [ord::get_db]
  set units [$block getDbUnitsPerMicron]

  # SCAN FLOPS
  set flops {}
  set previous_nets {}
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[regexp {^SDFHx[1-4]_ASAP7_75t_} $cell]} {
      if {![$inst isPlaced]} {
        error "scan_stitch_chains: [$inst getName] is not placed"
      }
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        lappend previous_nets [$si getNet]
        $si disconnect
      }
      lappend flops $inst
    } elseif {[regexp {^DLLx1_} $cell] && [string match scan_lockup_* [$inst getName]]} {
      set latch_net [[$inst findITerm Q] getNet]
      if {$latch_net ne "NULL"} {
        lappend previous_nets $latch_net
      }
      odb::dbInst_destroy $inst
    }
  }
  if {[llength $flops] < $count} {
    error "scan_stitch_chains: [llength $flops] scan flops are too few for $count chains"
  }

  # TIES AND LATCH NETS LEFT WITHOUT LOADS
  foreach net [lsort -unique $previous_nets] {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [$net getBTermCount] == 0} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $net
    }
  }

  # CLOCK DOMAINS
  # Every clock net is traced back through clock gates, buffers and inverters to
  # its port, and flops are grouped by that port.
  set root_of [dict create]
  set domains [dict create]
  set flop_clock [dict create]
  foreach inst $flops {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      error "scan_stitch_chains: [$inst getName] has no clock"
    }
    if {![dict exists $root_of $clock_net]} {
      set root ""
      set inverted 0
      set net $clock_net
      for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
          }
        }
        if {$root ne ""} {
          break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set driver_inst [$driver getInst]
        set driver_cell [[$driver_inst getMaster] getName]
        if {[regexp {^ICG} $driver_cell]} {
          set pin CLK
        } elseif {[regexp {^(BUF|HB|CKBUF)} $driver_cell]} {
          set pin A
        } elseif {[regexp {^(INV|CKINV)} $driver_cell]} {
          set pin A
          set inverted [expr {!$inverted}]
        } else {
          break
        }
        set net [[$driver_inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
          break
        }
      }
      if {$root eq "" || $inverted} {
        error "scan_stitch_chains: the clock of [$inst getName] leads to no port of the same polarity"
      }
      dict set root_of $clock_net $root
    }
    set root [dict get $root_of $clock_net]
    dict set flop_clock $inst $root
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    dict lappend domains $root [list $x $y $inst]
  }
  set domain_order {}
  dict for {root members} $domains {
    lappend domain_order [list $root [llength $members]]
  }
  set domain_order [lsort -integer -decreasing -index 1 [lsort -index 0 $domain_order]]

  # SCAN PORTS
  # A port is free when nothing but a tie drives scan_out and nothing reads
  # scan_in. Bits that already carry a partition's chains are passed over.
  set free_in [dict create]
  set free_out [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> side bit]} {
      continue
    }
    set net [$bterm getNet]
    if {$side eq "in"} {
      if {$net eq "NULL" || ([$net getITermCount] == 0 && [$net getBTermCount] == 1)} {
        dict set free_in $bit $bterm
      }
      continue
    }
    if {$net eq "NULL"} {
      dict set free_out $bit $bterm
      continue
    }
    set constant 0
    set trace $net
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver [$trace getFirstOutput]
      if {$driver eq "NULL" || [$trace getBTermCount] > 1} {
        break
      }
      set driver_cell [[[$driver getInst] getMaster] getName]
      if {[regexp {^TIE} $driver_cell]} {
        set constant 1
        break
      }
      if {![regexp {^(BUF|HB|INV)} $driver_cell]} {
        break
      }
      set trace [[[$driver getInst] findITerm A] getNet]
      if {$trace eq "NULL"} {
        break
      }
    }
    if {!$constant && !([$net getITermCount] == 0 && [$net getBTermCount] == 1)} {
      continue
    }
    dict set free_out $bit $bterm
  }
  set bits {}
  foreach bit [lsort -integer [dict keys $free_in]] {
    if {[dict exists $free_out $bit]} {
      lappend bits $bit
    }
  }
  if {[llength $bits] < $count} {
    error "scan_stitch_chains: $count chains asked for, but only [llength $bits] free scan port pairs ($bits)"
  }
  set bits [lrange $bits 0 [expr {$count - 1}]]

  # tie and port buffers left behind by synthesis are removed with the old scan_out net
  foreach bit $bits {
    set bterm [dict get $free_out $bit]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    $bterm disconnect
    set dead [list $net]
    while {[llength $dead]} {
      set net [lindex $dead 0]
      set dead [lrange $dead 1 end]
      if {[$net getBTermCount] > 0} {
        continue
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0} {
        continue
      }
      set driver [$net getFirstOutput]
      odb::dbNet_destroy $net
      if {$driver eq "NULL"} {
        continue
      }
      set driver_inst [$driver getInst]
      set driver_cell [[$driver_inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $driver_cell]} {
        set input [[$driver_inst findITerm A] getNet]
        odb::dbInst_destroy $driver_inst
        if {$input ne "NULL"} {
          lappend dead $input
        }
      } elseif {[regexp {^TIE} $driver_cell]} {
        odb::dbInst_destroy $driver_inst
      }
    }
  }

  # CHAIN LENGTHS
  set total [llength $flops]
  set base [expr {$total / $count}]
  set extra [expr {$total % $count}]
  set chain_start {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend chain_start $start
    incr start [expr {$base + ($chain < $extra ? 1 : 0)}]
  }
  lappend chain_start $total

  # DOMAIN SEGMENTS
  # The domains are laid end to end and cut into equal chains, so a chain that
  # takes the rest of one domain goes on into the next behind a lockup latch.
  set segments [dict create]
  set offset 0
  foreach entry $domain_order {
    lassign $entry root size
    set sizes {}
    set owners {}
    for {set chain 0} {$chain < $count} {incr chain} {
      set low [expr {max($offset, [lindex $chain_start $chain])}]
      set high [expr {min($offset + $size, [lindex $chain_start [expr {$chain + 1}]])}]
      if {$high > $low} {
        lappend sizes [expr {$high - $low}]
        lappend owners $chain
      }
    }
    incr offset $size

    # recursive bisection into regions of the segment sizes
    set pending [list [list [dict get $domains $root] $sizes $owners]]
    while {[llength $pending]} {
      lassign [lindex $pending end] members sizes owners
      set pending [lrange $pending 0 end-1]
      if {[llength $sizes] == 1} {
        dict lappend segments [lindex $owners 0] [list $root $members]
        continue
      }
      set half [expr {[llength $sizes] / 2}]
      set left_size 0
      foreach size [lrange $sizes 0 [expr {$half - 1}]] {
        incr left_size $size
      }
      set xs [lsort -real -index 0 $members]
      set ys [lsort -real -index 1 $members]
      set width [expr {[lindex $xs end 0] - [lindex $xs 0 0]}]
      set height [expr {[lindex $ys end 1] - [lindex $ys 0 1]}]
      set sorted [expr {$width >= $height ? $xs : $ys}]
      lappend pending [list [lrange $sorted 0 [expr {$left_size - 1}]] \
        [lrange $sizes 0 [expr {$half - 1}]] [lrange $owners 0 [expr {$half - 1}]]]
      lappend pending [list [lrange $sorted $left_size end] \
        [lrange $sizes $half end] [lrange $owners $half end]]
    }
  }

  # CHAIN ENDS IN THE MAIN DOMAIN
  # The scan ports are timed against the largest domain's clock, so a chain that
  # goes on into a smaller domain comes back to the main one for its last part:
  # its main segment is cut in two along its longer side, the half nearer the
  # scan input first, and the smaller domains run between the halves. Every
  # scan output is then launched by a lockup latch on the main clock.
  set main_root [lindex $domain_order 0 0]
  set returns 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set parts [dict get $segments $chain]
    if {[llength $parts] < 2 || [lindex $parts end 0] eq $main_root} {
      continue
    }
    set main_index -1
    for {set index 0} {$index < [llength $parts]} {incr index} {
      if {[lindex $parts $index 0] eq $main_root} {
        set main_index $index
        break
      }
    }
    if {$main_index < 0 || [llength [lindex $parts $main_index 1]] < 2} {
      continue
    }
    set members [lindex $parts $main_index 1]
    set xs [lsort -real -index 0 $members]
    set ys [lsort -real -index 1 $members]
    set width [expr {[lindex $xs end 0] - [lindex $xs 0 0]}]
    set height [expr {[lindex $ys end 1] - [lindex $ys 0 1]}]
    set sorted [expr {$width >= $height ? $xs : $ys}]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set in_port [dict get $free_in [lindex $bits $chain]]
    if {![catch {$in_port getFirstPinPlacementStatus} status] && $status in {PLACED FIXED COVER FIRM}} {
      set pin_box [$in_port getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
      set axis [expr {$width >= $height ? 0 : 1}]
      set pin_coordinate [expr {$axis == 0 ? $pin_x : $pin_y}]
      set low_mean 0.0
      foreach member $low {
        set low_mean [expr {$low_mean + [lindex $member $axis] / [llength $low]}]
      }
      set high_mean 0.0
      foreach member $high {
        set high_mean [expr {$high_mean + [lindex $member $axis] / [llength $high]}]
      }
      if {abs($high_mean - $pin_coordinate) < abs($low_mean - $pin_coordinate)} {
        lassign [list $high $low] low high
      }
    }
    set others [lreplace $parts $main_index $main_index]
    dict set segments $chain [list [list $main_root $low] {*}$others [list $main_root $high]]
    incr returns
  }

  # ORDER INSIDE A SEGMENT
  # Each segment follows a Hilbert curve over its bounding square, turned so
  # that it starts at the corner nearest the scan input pin or the previous
  # segment's end. Both ends of the curve lie on the same side of the square.
  set chains {}
  set sync_moves 0
  set wire 0.0
  for {set chain 0} {$chain < $count} {incr chain} {
    set bit [lindex $bits $chain]
    set in_port [dict get $free_in $bit]
    set reference {}
    if {![catch {$in_port getFirstPinPlacementStatus} status] && $status in {PLACED FIXED COVER FIRM}} {
      set pin_box [$in_port getBBox]
      set reference [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}] \
        [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]]
    }
    set parts {}
    foreach segment [dict get $segments $chain] {
      lassign $segment root members
      set xs [lsort -real -index 0 $members]
      set ys [lsort -real -index 1 $members]
      set x_low [lindex $xs 0 0]
      set x_high [lindex $xs end 0]
      set y_low [lindex $ys 0 1]
      set y_high [lindex $ys end 1]
      set side [expr {max($x_high - $x_low, $y_high - $y_low, 0.1)}]
      set flip_x 0
      set flip_y 0
      if {[llength $reference]} {
        set flip_x [expr {[lindex $reference 0] > ($x_low + $x_high) / 2.0}]
        set flip_y [expr {[lindex $reference 1] > ($y_low + $y_high) / 2.0}]
      }
      set keyed {}
      foreach member $members {
        set x [expr {int(([lindex $member 0] - $x_low) / $side * 1023)}]
        set y [expr {int(([lindex $member 1] - $y_low) / $side * 1023)}]
        if {$flip_x} {
          set x [expr {1023 - $x}]
        }
        if {$flip_y} {
          set y [expr {1023 - $y}]
        }
        set index 0
        for {set step 512} {$step > 0} {set step [expr {$step / 2}]} {
          set right [expr {($x & $step) > 0}]
          set up [expr {($y & $step) > 0}]
          incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
          if {!$up} {
            if {$right} {
              set x [expr {1023 - $x}]
              set y [expr {1023 - $y}]
            }
            lassign [list $y $x] x y
          }
        }
        lappend keyed [list $index {*}$member]
      }
      set ordered {}
      foreach member [lsort -integer -index 0 $keyed] {
        lappend ordered [lrange $member 1 end]
      }

      # a synchronizer's first stage must not drive a lockup latch or a scan output
      set last [expr {[llength $ordered] - 1}]
      set keep $last
      while {$keep >= 0} {
        set inst [lindex $ordered $keep 2]
        set first_stage [regexp {stage1} [$inst getName]]
        if {!$first_stage} {
          set d_net [[$inst findITerm D] getNet]
          if {$d_net ne "NULL"} {
            set driver [$d_net getFirstOutput]
            if {$driver ne "NULL"} {
              set source [$driver getInst]
              set source_cell [[$source getMaster] getName]
              if {[regexp {^(DFF|SDF|DHL|DLL)} $source_cell] && (![dict exists $flop_clock $source]
                  || [dict get $flop_clock $source] ne $root)} {
                set first_stage 1
              }
            }
          }
        }
        if {!$first_stage} {
          break
        }
        incr keep -1
      }
      if {$keep < 0} {
        error "scan_stitch_chains: chain $chain has only synchronizer first stages in $root"
      }
      if {$keep < $last} {
        set moved [lindex $ordered $keep]
        set ordered [linsert [lreplace $ordered $keep $keep] end $moved]
        incr sync_moves
      }

      lappend parts [list $root $ordered]
      set reference [lrange [lindex $ordered end] 0 1]
    }
    lappend chains $parts
  }

  # STITCH
  set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
  if {$latch_master eq "NULL"} {
    regexp {_ASAP7_75t_\w+$} [[[lindex $flops 0] getMaster] getName] flavour
    set latch_master [$db findMaster "DLLx1$flavour"]
  }
  if {$latch_master eq "NULL"} {
    error "scan_stitch_chains: no DLLx1 lockup latch in the loaded libraries"
  }
  set listing {}
  set lengths {}
  set crossings 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set bit [lindex $bits $chain]
    set in_port [dict get $free_in $bit]
    set out_port [dict get $free_out $bit]
    set previous_net [$in_port getNet]
    if {$previous_net eq "NULL"} {
      set net_name [$in_port getName]
      if {[$block findNet $net_name] ne "NULL"} {
        set net_name "scan_in_chain_$chain"
      }
      set previous_net [odb::dbNet_create $block $net_name]
      $in_port connect $previous_net
    }
    set rows {}
    set position 0
    set clocks {}
    set parts [lindex $chains $chain]
    set previous_xy {}
    for {set part 0} {$part < [llength $parts]} {incr part} {
      lassign [lindex $parts $part] root ordered
      lappend clocks $root
      foreach member $ordered {
        lassign $member x y inst
        incr position
        [$inst findITerm SI] connect $previous_net
        set q_iterm [$inst findITerm QN]
        set previous_net [$q_iterm getNet]
        if {$previous_net eq "NULL"} {
          set previous_net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
          $q_iterm connect $previous_net
        }
        if {[llength $previous_xy]} {
          set wire [expr {$wire + abs($x - [lindex $previous_xy 0]) + abs($y - [lindex $previous_xy 1])}]
        }
        set previous_xy [list $x $y]
        lappend rows [list $chain $position flop $root [expr {$position % 2}] [$inst getName]]
      }

      # DLLx1 is transparent while CLK is low, so it takes the launching flop's
      # clock as it is and holds the data through the high phase. The latch
      # that drives a scan output is a port register, so it takes the clock
      # straight from the port, where the tree builds it an ungated branch
      # balanced with the other port registers, not a leaf behind a clock gate.
      set latch_name "scan_lockup_${chain}_$part"
      set latch [odb::dbInst_create $block $latch_master $latch_name]
      [$latch findITerm D] connect $previous_net
      set last_part [expr {$part == [llength $parts] - 1}]
      if {$last_part} {
        [$latch findITerm CLK] connect [[$block findBTerm $root] getNet]
      } else {
        [$latch findITerm CLK] connect [[$inst findITerm CLK] getNet]
      }
      if {$last_part} {
        set net_name [$out_port getName]
        if {[$block findNet $net_name] ne "NULL"} {
          set net_name "scan_out_chain_$chain"
        }
        set previous_net [odb::dbNet_create $block $net_name]
        $out_port connect $previous_net
      } else {
        set previous_net [odb::dbNet_create $block $latch_name]
        incr crossings
      }
      [$latch findITerm Q] connect $previous_net
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      lappend rows [list $chain $position lockup $root [expr {$position % 2}] $latch_name]
    }
    lappend lengths $position
    lappend listing [list $chain [$in_port getName] [$out_port getName] $position \
      [join $clocks ,] [expr {$position % 2}] $rows]
  }

  # CHAIN LIST
  set file [open $::scan_chain_file w]
  puts $file "# chain position kind clock parity instance"
  foreach entry $listing {
    lassign $entry chain in_name out_name length clocks parity rows
    puts $file "chain $chain in $in_name out $out_name length $length clock $clocks parity $parity"
    foreach row $rows {
      puts $file [join $row " "]
    }
  }
  close $file

  # REPORT
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set seconds [expr {([clock milliseconds] - $start_time) / 1000.0}]
  puts [format "scan_stitch_chains: %d flops in %d chains of %d to %d (spread %.2f%%), %s" \
    $total $count $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] \
    [join [lmap entry $domain_order {format "%s %d" {*}$entry}] ", "]]
  puts [format "scan_stitch_chains: %d domain crossings, %d chains back in %s at their end, %d synchronizer stages moved off a chain end" \
    $crossings $returns $main_root $sync_moves]
  puts [format "scan_stitch_chains: %.0f um of flop-to-flop wire, %.2f um a link, %.1f s" \
    $wire [expr {$wire / max(1, $total - $count)}] $seconds]
  puts "scan_stitch_chains: chain list in $::scan_chain_file"
}
