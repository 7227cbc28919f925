# Delay, by one buffer, every branch of the clock tree that leaves the path
# from the root to the named clock pins, so the registers behind those pins
# are clocked early against the mean. The buffers are then sized until those
# registers sit near the target offset from the mean at the given corner.
proc clock_arrival_ps {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
  if {![regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    error "clock_arrival_ps: no rising clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# Register clock pins fed from a clock pin through gates and buffers
proc clock_sinks_below {pin_name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  set waiting [list [[$iterm getInst] findITerm [expr {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]] ? "GCLK" : "Y"}]]]
  set sinks {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting output]
    foreach load [[$output getNet] getITerms] {
      if {[$load getIoType] ne "INPUT"} {
        continue
      }
      set cell [[[$load getInst] getMaster] getName]
      if {[regexp {^(BUF|CKBUF)} $cell]} {
        lappend waiting [[$load getInst] findITerm Y]
      } elseif {[regexp {^ICG} $cell]} {
        lappend waiting [[$load getInst] findITerm GCLK]
      } else {
        lappend sinks "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc sink_offset_ps {sinks corner} {
  set all [dict get [::clock_arrival::sinks clk] $corner]
  set mean [::clock_arrival::mean $all]
  set offsets {}
  dict for {pin time} $all {
    if {[get_full_name $pin] in $sinks} {
      lappend offsets [expr {$time - $mean}]
    }
  }
  set offsets [lsort -real $offsets]
  return [list [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [lindex $offsets 0] [lindex $offsets end]]
}

proc advance_clock_pins {pin_names offset_ps corner buffer_cells} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # PATHS FROM THE ROOT
  # For each net on the way up, its level counted from the named pins and the
  # loads that lead to them
  set on_path [dict create]
  set level_of [dict create]
  set sinks {}
  foreach name $pin_names {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "advance_clock_pins: no pin $name"
    }
    lappend sinks {*}[clock_sinks_below $name]
    set level 0
    while {1} {
      set net [$iterm getNet]
      dict lappend on_path [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $level_of [$net getName]] || [dict get $level_of [$net getName]] > $level} {
        dict set level_of [$net getName] $level
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set driver_inst [$driver getInst]
      if {![regexp {^BUF} [[$driver_inst getMaster] getName]]} {
        error "advance_clock_pins: [$net getName] is driven by [[$driver_inst getMaster] getName], not a clock buffer"
      }
      set iterm [$driver_inst findITerm A]
      incr level
    }
  }
  lassign [sink_offset_ps $sinks $corner] offset low high
  puts [format "flow: early clock %d registers at %.1f ps from the mean (%.1f to %.1f) before" \
    [llength $sinks] $offset $low $high]

  # ONE BUFFER ON EACH BRANCH THAT LEAVES THE PATHS
  # Level by level from the pins up, until the registers reach the target.
  # Each buffer stands beside the net's driver, so the branch keeps its wire.
  set inserted {}
  set top_level [tcl::mathfunc::max {*}[dict values $level_of]]
  for {set level 0} {$level <= $top_level && $offset > $offset_ps} {incr level} {
    set added {}
    dict for {net_name keep} $on_path {
      if {[dict get $level_of $net_name] != $level} {
        continue
      }
      set net [$block findNet $net_name]
      set loads {}
      foreach iterm [$net getITerms] {
        set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm getIoType] eq "INPUT" && $label ni $keep} {
          lappend loads $label
        }
      }
      if {![llength $loads]} {
        continue
      }
      set driver [$net getFirstOutput]
      set box [expr {$driver ne "NULL" ? [[$driver getInst] getBBox] : [[lindex [$net getBTerms] 0] getBBox]}]
      set location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
      set buffer [insert_buffer -load_pins [get_pins $loads] -buffer_cell [lindex $buffer_cells end] \
        -buffer_name early_clock -net_name ${net_name}_late -location $location]
      lappend added [get_full_name $buffer]
    }
    estimate_parasitics -placement
    set previous $offset
    lassign [sink_offset_ps $sinks $corner] offset low high
    puts [format "flow: early clock level %d, %d buffers: registers at %.1f ps (%.1f to %.1f)" \
      $level [llength $added] $offset $low $high]
    if {$offset < $offset_ps && $offset_ps - $offset > $previous - $offset_ps && [llength $added]} {
      remove_buffers {*}$added
      estimate_parasitics -placement
      lassign [sink_offset_ps $sinks $corner] offset low high
      puts [format "flow: early clock level %d taken out again: registers at %.1f ps" $level $offset]
      break
    }
    lappend inserted {*}$added
  }

  foreach name $inserted {
    puts "flow: early clock $name [[[$block findInst $name] getMaster] getName]"
  }
  return $inserted
}

# Clock a hardened block's clock pin earlier by taking out buffers that the
# tree builder strung in series on the pin's own branch, nearest the pin first,
# while each one brings the pin nearer the target shift. Only a buffer whose output feeds
# nothing but the next one on the branch is taken, so no other sink moves.
proc advance_block_clock {pin_name shift_ps corner} {
  set block [ord::get_db_block]
  set start [clock_arrival_ps $pin_name $corner]
  set shift 0.0
  while {1} {
    set iterm [$block findITerm $pin_name]
    set candidate ""
    while {1} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        break
      }
      set loads 0
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getIoType] eq "INPUT"} {
          incr loads
        }
      }
      set input_net [[$inst findITerm A] getNet]
      if {$loads == 1 && [$input_net getFirstOutput] ne "NULL"} {
        set candidate [$inst getName]
        break
      }
      set iterm [$inst findITerm A]
    }
    if {$candidate eq ""} {
      break
    }
    # Stop where taking the buffer out would land further from the target
    set delay [expr {[clock_arrival_ps $candidate/Y $corner] - [clock_arrival_ps $candidate/A $corner]}]
    if {abs($shift - $delay - $shift_ps) > abs($shift - $shift_ps)} {
      break
    }

    # A buffer that also split a long wire can leave the pin later without it,
    # so it goes back in where it stood when the pin lands further off
    set inst [$block findInst $candidate]
    set master [[$inst getMaster] getName]
    set units [$block getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    remove_buffers $candidate
    estimate_parasitics -placement
    set previous $shift
    set shift [expr {[clock_arrival_ps $pin_name $corner] - $start}]
    if {abs($shift - $shift_ps) >= abs($previous - $shift_ps)} {
      insert_buffer -load_pins [get_pins $loads] -buffer_cell $master -buffer_name early_clock_kept \
        -net_name early_clock_kept -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
      estimate_parasitics -placement
      set shift [expr {[clock_arrival_ps $pin_name $corner] - $start}]
      puts [format "flow: early clock %s keeps %s: %.1f ps" $pin_name $candidate $shift]
      break
    }
    puts [format "flow: early clock %s without %s: %.1f ps" $pin_name $candidate $shift]
    if {$shift <= $shift_ps} {
      break
    }
  }
  return $shift
}
