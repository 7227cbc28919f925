set design $::env(CHAINS_DESIGN)
set flow_list $::env(CHAINS_FLOW_LIST)
set out_file $::env(CHAINS_OUT)
set shift_mhz 100.0

read_db $::env(CHAINS_DB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "chains: the database holds [$block getName], not $design"
}
set problems {}

proc problem {text} {
  lappend ::problems $text
  puts "chains: $text"
}

# CLOCK ROOTS
# Clock nets are followed back through clock gates, buffers and inverters to
# an input port
set root_cache [dict create]

proc clock_root {net} {
  if {$net eq "NULL"} {
    return ""
  }
  if {[dict exists $::root_cache $net]} {
    return [dict get $::root_cache $net]
  }
  set start $net
  set inverted 0
  set root ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^ICG} $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKBUF)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $cell]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      break
    }
  }
  if {$root ne "" && $inverted} {
    set root "$root inverted"
  }
  dict set ::root_cache $start $root
  return $root
}

# NEXT SCAN ELEMENT
# Returns {kind object parity} for the single scan load behind a net. Buffers
# and inverters are followed, and functional loads are passed over.
proc scan_successors {net parity} {
  set found {}
  set pending [list [list $net $parity]]
  set visited [dict create]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} {
        lappend found [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[$master getType] eq "BLOCK"} {
        if {[regexp {^scan_in\[[0-9]+\]$} $pin]} {
          lappend found [list partition $iterm $parity]
        }
      } elseif {[regexp {^SDF} $cell] && $pin eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[regexp {^DLL} $cell] && $pin eq "D"} {
        lappend found [list lockup $inst $parity]
      } elseif {[regexp {^(BUF|HB)} $cell] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output $parity]
        }
      } elseif {[regexp {^INV} $cell] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {!$parity}]]
        }
      }
    }
  }
  return $found
}

# PARTITION CHAINS
# A partition's own traced list gives the part of a chain inside it
proc read_chain_list {path} {
  set chains [dict create]
  set listing [open $path]
  set current ""
  set rows {}
  while {[gets $listing line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} {
      continue
    }
    if {[lindex $words 0] eq "chain"} {
      if {$current ne ""} {
        dict set chains $current rows $rows
      }
      set fields [dict create {*}[lrange $words 2 end]]
      set current [dict get $fields in]
      dict set chains $current [dict filter $fields key out length parity]
      set rows {}
      continue
    }
    if {$current eq "" || [llength $words] != 6} {
      close $listing
      error "chains: $path: not a chain list row: $line"
    }
    lappend rows [lrange $words 1 5]
  }
  if {$current ne ""} {
    dict set chains $current rows $rows
  }
  close $listing
  return $chains
}

set partition_chains [dict create]
if {[info exists ::env(CHAINS_PARTITION_LIST)] && $::env(CHAINS_PARTITION_LIST) ne ""} {
  set partition_chains [read_chain_list $::env(CHAINS_PARTITION_LIST)]
}

# TRACE
set scan_ins {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    lappend scan_ins [list $bit $bterm]
  }
}
set scan_ins [lsort -integer -index 0 $scan_ins]
if {![llength $scan_ins]} {
  error "chains: $design has no scan_in port"
}

set chains {}
set seen [dict create]
foreach entry $scan_ins {
  lassign $entry bit in_port
  set rows {}
  set clocks {}
  set lockups 0
  set length 0
  set parity 0
  set previous_clock ""
  set out_name ""
  set through {}
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    problem "[$in_port getName] is not connected"
    continue
  }
  while {1} {
    set next [scan_successors $net $parity]
    if {[llength $next] != 1} {
      set names {}
      foreach item $next {
        lassign $item kind object
        if {$kind eq "partition"} {
          lappend names "[[$object getInst] getName]/[[$object getMTerm] getName]"
        } else {
          lappend names [$object getName]
        }
      }
      problem "[$in_port getName]: after $length flops net [$net getName] reaches [llength $next] scan loads ($names)"
      break
    }
    lassign [lindex $next 0] kind object parity
    if {$kind eq "port"} {
      set out_name [$object getName]
      break
    }
    if {$kind eq "partition"} {
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      if {![dict exists $partition_chains $pin]} {
        problem "[$in_port getName] enters [$inst getName] at $pin, which the partition's chain list does not start"
        break
      }
      set inner [dict get $partition_chains $pin]
      lappend through [$inst getName]
      foreach row [dict get $inner rows] {
        lassign $row position kind clock inner_parity name
        set clock [clock_root [[$inst findITerm $clock] getNet]]
        set row_parity [expr {$parity ^ $inner_parity}]
        set full_name "[$inst getName]/$name"
        if {[dict exists $seen $full_name]} {
          problem "$full_name is listed twice"
        }
        dict set seen $full_name 1
        if {$kind eq "flop"} {
          incr length
          if {$previous_clock ne "" && $clock ne $previous_clock} {
            problem "[$in_port getName]: $full_name follows a $previous_clock flop without a lockup latch"
          }
        } else {
          incr lockups
        }
        set previous_clock [expr {$kind eq "lockup" ? "" : $clock}]
        if {[lindex $clocks end] ne $clock} {
          lappend clocks $clock
        }
        lappend rows [list $length $kind $clock $row_parity $full_name]
      }
      set parity [expr {$parity ^ [dict get $inner parity]}]
      set net [[$inst findITerm [dict get $inner out]] getNet]
      if {$net eq "NULL"} {
        problem "[$inst getName]/[dict get $inner out] is not connected"
        break
      }
      # the partition's chain ends in its own lockup latch
      set previous_clock ""
      continue
    }

    set inst $object
    set name [$inst getName]
    if {[dict exists $seen $name]} {
      problem "[$in_port getName] comes back to $name"
      break
    }
    dict set seen $name 1
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$clock eq "" || [string match "* inverted" $clock]} {
      problem "$name: its clock leads to no port of the same polarity"
    }
    if {$kind eq "flop"} {
      incr length
      set parity [expr {!$parity}]
      set net [[$inst findITerm QN] getNet]
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        problem "[$in_port getName]: $name follows a $previous_clock flop without a lockup latch"
      }
      set previous_clock $clock
    } else {
      incr lockups
      set net [[$inst findITerm Q] getNet]
      set previous_clock ""
    }
    if {[lindex $clocks end] ne $clock} {
      lappend clocks $clock
    }
    lappend rows [list $length $kind $clock $parity $name]
    if {$net eq "NULL"} {
      problem "$name drives no net"
      break
    }
  }
  if {$out_name eq ""} {
    continue
  }
  regexp {\[([0-9]+)\]} $out_name -> out_bit
  if {$out_bit != $bit} {
    problem "[$in_port getName] ends at $out_name"
  }
  lappend chains [list $bit [$in_port getName] $out_name $length [join $clocks ,] $lockups $parity $rows $through]
}

# COMPLETENESS
# Every scan flop and lockup latch of the level sits in exactly one chain
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^SDF} $cell] || ([regexp {^DLL} $cell] && [string match scan_lockup_* [$inst getName]])} {
    if {![dict exists $seen [$inst getName]]} {
      problem "[$inst getName] ($cell) is in no chain"
    }
  }
}

# FLOW LIST
# The list that the layout flow wrote must match the traced chains of this level
set flow_chains [read_chain_list $flow_list]
set compared 0
foreach chain $chains {
  lassign $chain bit in_name out_name length clocks lockups parity rows through
  if {[llength $through]} {
    continue
  }
  if {![dict exists $flow_chains $in_name]} {
    problem "$in_name: the flow's list has no such chain"
    continue
  }
  set flow_out [dict get $flow_chains $in_name out]
  set flow_length [dict get $flow_chains $in_name length]
  set flow_rows [dict get $flow_chains $in_name rows]
  set traced_rows $rows
  if {$flow_out ne $out_name || $flow_length != $length || $flow_rows ne $traced_rows} {
    set first ""
    for {set index 0} {$index < max([llength $flow_rows], [llength $traced_rows])} {incr index} {
      if {[lindex $flow_rows $index] ne [lindex $traced_rows $index]} {
        set first "row [expr {$index + 1}]: listed {[lindex $flow_rows $index]}, traced {[lindex $traced_rows $index]}"
        break
      }
    }
    problem "$in_name: the flow's list differs from the database ($flow_out $flow_length against $out_name $length; $first)"
  }
  incr compared
}
if {$compared != [dict size $flow_chains]} {
  problem "the flow's list has [dict size $flow_chains] chains, and $compared of them were traced"
}

# SUMMARY
# The level's own chains and each partition's are balanced on their own, and
# all of them shift together
set summary {}
set groups [dict create]
set clock_groups [dict create]
foreach chain $chains {
  dict lappend groups [lindex $chain 8] $chain
  dict lappend clock_groups [lindex $chain 4] [lindex $chain 1]
}
foreach group [lsort [dict keys $groups]] {
  set members [dict get $groups $group]
  set lengths [lmap chain $members {lindex $chain 3}]
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set lockups [tcl::mathop::+ {*}[lmap chain $members {lindex $chain 5}]]
  set owner [expr {$group eq "" ? $design : "$design/$group"}]
  lappend summary [format "%s: %d chains, %d flops, %d lockup latches, lengths %d to %d, spread %.2f%% of the longest" \
    $owner [llength $members] [tcl::mathop::+ {*}$lengths] $lockups $shortest $longest \
    [expr {100.0 * ($longest - $shortest) / $longest}]]
}
foreach clocks [lsort [dict keys $clock_groups]] {
  lappend summary "clocks $clocks: [llength [dict get $clock_groups $clocks]] of the chains"
}
set longest [tcl::mathfunc::max {*}[lmap chain $chains {lindex $chain 3}]]
lappend summary [format "one load of the longest chain: %d shifts, %.2f us at %.0f MHz" \
  $longest [expr {$longest / $shift_mhz}] $shift_mhz]
foreach line $summary {
  puts "chains: $line"
}

# CHAIN LIST
set file [open $out_file.new w]
puts $file "# $design scan chains traced from the connectivity of [file tail $::env(CHAINS_DB)]"
foreach line $summary {
  puts $file "# $line"
}
puts $file "# Position 1 is the flop next to scan_in. Parity 1 marks an inversion between scan_in and the"
puts $file "# element's output, and a lockup latch follows the flop at its position."
puts $file "# chain position kind clock parity instance"
foreach chain $chains {
  lassign $chain bit in_name out_name length clocks lockups parity rows through
  set line "chain $bit in $in_name out $out_name length $length clock $clocks lockups $lockups parity $parity"
  if {[llength $through]} {
    append line " through [join $through ,]"
  }
  puts $file $line
  foreach row $rows {
    puts $file "$bit [join $row { }]"
  }
}
close $file

if {[llength $problems]} {
  file delete $out_file.new
  error "chains: $design has [llength $problems] problems"
}
file rename -force $out_file.new $out_file
puts "chains: $design PASS, list in $out_file"
