# Each signal net's pins with their instances' places, so the nets that an ECO
# round touched can be found afterwards
proc eco_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend entries "[$bterm getName]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# The router keeps a routed net's wires, so every net whose pins changed or
# moved loses them and is routed again
proc eco_release_nets {before} {
  set block [ord::get_db_block]
  set released 0
  dict for {name entries} [eco_net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $entries} {
      continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr released
  }
  puts "flow: eco nets_rerouted $released"
  return $released
}

# Hold repair can stop short on an endpoint whose fan-in is shared with
# setup-critical paths (RSZ-0064). Such an endpoint is mended on the part of
# its hold path that serves it alone: first the cells there take a slower
# threshold flavour, one at a time from the data pin back, then a buffer of the
# list goes in front of the data pin. A step stays only while setup keeps
# above the floor, and the mending stops once hold reaches the target.
proc slack_at {pin} {
  list [get_property [get_pins $pin] slack_min] [get_property [get_pins $pin] slack_max]
}

proc own_hold_cells {pin} {
  set end [lindex [sta::find_timing_paths -to [get_pins $pin] -path_delay min -corner ff] 0]
  set cells {}
  foreach point [[$end path] pins] {
    if {[sta::pin_direction $point] ne "output"} {
      continue
    }
    set net [[sta::sta_to_db_pin $point] getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 1} {
      break
    }
    lappend cells [[sta::sta_to_db_pin $point] getInst]
  }
  return $cells
}

proc mend_hold {hold_target setup_floor buffer_cells} {
  set db [ord::get_db]
  set mended 0
  set left 0
  set ends [sta::find_timing_paths -path_delay min -corner ff -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_target]
  foreach pin [lsort -unique [lmap end $ends { get_full_name [$end pin] }]] {
    lassign [slack_at $pin] hold setup

    # THE CAPTURING FLOP
    # A flop of another size or flavour has another hold time and loads the
    # data net differently. The best one stays while setup at its data pin and
    # both slacks at its output keep their floors.
    set flop [[sta::sta_to_db_pin [get_pins $pin]] getInst]
    set best [$flop getMaster]
    set launch [lindex [get_pins -of_objects [get_cells -of_objects [get_pins $pin]] -filter "direction==output"] 0]
    if {[$best isSequential] && $launch ne ""
        && [regexp {^(.*x)[0-9]+(_ASAP7_75t_)[A-Z]+$} [$best getName] -> base kit]} {
      lassign [slack_at [get_full_name $launch]] launch_hold launch_setup
      set launch_hold_floor [expr {min($launch_hold, $hold_target)}]
      set launch_setup_floor [expr {min($launch_setup, $setup_floor)}]
      foreach library [$db getLibs] {
        foreach master [$library getMasters] {
          set name [$master getName]
          if {$master eq $best || ![regexp "^$base\[0-9\]+$kit\[A-Z\]+\$" $name] || $name in $::env(FLOW_DONT_USE)} {
            continue
          }
          set previous [$flop getMaster]
          $flop swapMaster $master
          lassign [slack_at $pin] new_hold new_setup
          lassign [slack_at [get_full_name $launch]] new_launch_hold new_launch_setup
          if {$new_hold > $hold && $new_setup >= $setup_floor
              && $new_launch_hold >= $launch_hold_floor && $new_launch_setup >= $launch_setup_floor} {
            lassign [list $new_hold $new_setup $master] hold setup best
          }
          $flop swapMaster $previous
        }
      }
      $flop swapMaster $best
    }

    # SLOWER FLAVOURS
    foreach inst [own_hold_cells $pin] {
      foreach {fast slow} {_SL _L _L _R} {
        if {$hold >= $hold_target} {
          break
        }
        set name [[$inst getMaster] getName]
        if {![string match *75t$fast $name]} {
          continue
        }
        set master [$db findMaster [string range $name 0 end-[string length $fast]]$slow]
        if {$master eq "NULL" || [$master getName] in $::env(FLOW_DONT_USE)} {
          continue
        }
        set previous [$inst getMaster]
        $inst swapMaster $master
        lassign [slack_at $pin] new_hold new_setup
        if {$new_setup < $setup_floor || $new_hold <= $hold} {
          $inst swapMaster $previous
        } else {
          lassign [list $new_hold $new_setup] hold setup
        }
      }
    }

    # A BUFFER OF ITS OWN
    foreach cell $buffer_cells {
      if {$hold >= $hold_target} {
        break
      }
      set buffer [insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -buffer_name eco_hold \
        -net_name eco_hold]
      lassign [slack_at $pin] new_hold new_setup
      if {$new_hold >= $hold_target && $new_setup >= $setup_floor} {
        lassign [list $new_hold $new_setup] hold setup
      } else {
        remove_buffers [get_full_name $buffer]
      }
    }

    if {$hold >= $hold_target} {
      incr mended
      puts [format "flow: eco hold %s: hold %.1f ps, setup %.1f ps" $pin $hold $setup]
    } else {
      incr left
      puts [format "flow: eco hold %s left at hold %.1f ps, setup %.1f ps" $pin $hold $setup]
    }
  }
  puts "flow: eco hold_mended $mended hold_left $left"
}
