source flow/lib/setup.tcl
source flow/dcu_slice/settings.tcl
source flow/lib/figures.tcl
source flow/lib/eco.tcl

read_db $out_dir/route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
flow_hook eco

# HOLD ON ROUTED WIRES
# Hold is repaired on extracted wires, with the same margin and delay cells
# as after the tree, and the new cells are routed in place.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
set before [eco_net_pins]
set hold_margin 10.0
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
global_route -start_incremental
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin

# STREAM CONTROL WINDOWS
# The top sees each stream control pin through the slice's view, with a setup
# time from the pin's slowest path at SS and a hold time from its fastest path
# at FF. These two end on different registers: b_last's slowest path ends on
# stream A's ready register behind a delay cell that serves that register's
# hold, while its fastest path ends on stream B's ready register. Each such
# cell narrows the pin's window by its whole delay at SS, and the top can only
# move the window, at about 2 ps of setup for each ps of hold. A delay cell on
# a control pin's slowest path that its fastest path does not pass takes the
# faster size or flavour that gives the pin most setup, while the hold of
# every control pin stays where it was and every path through the cell keeps
# the hold margin.
proc stream_control_holds {pins} {
  lmap pin $pins { get_property [get_ports $pin] slack_min }
}

proc path_insts {path} {
  set insts {}
  foreach point [$path pins] {
    set db_pin [sta::sta_to_db_pin $point]
    if {$db_pin ne "NULL" && [sta::pin_direction $point] eq "output"} {
      lappend insts [$db_pin getInst]
    }
  }
  return $insts
}

proc widen_stream_windows {pins hold_margin masters} {
  set swapped 0
  foreach pin $pins {
    set port [get_ports $pin]
    set start [get_property $port slack_max]
    # a swap can hand the slowest path to another register, so the pin is
    # read again until a round changes nothing
    for {set round 0} {$round < 3} {incr round} {
      set changed 0
      set setup_path [lindex [sta::find_timing_paths -from $port -path_delay max -corner ss] 0]
      set hold_path [lindex [sta::find_timing_paths -from $port -path_delay min -corner ff] 0]
      set on_hold_path [path_insts [$hold_path path]]
      foreach inst [path_insts [$setup_path path]] {
        set original [$inst getMaster]
        if {$inst in $on_hold_path || ![regexp {^HB[0-9]xp67_ASAP7_75t_} [$original getName]]} {
          continue
        }
        set output [get_pins [$inst getName]/Y]
        set holds [stream_control_holds $pins]
        set best $original
        set best_setup [get_property $port slack_max]
        foreach master $masters {
          if {$master eq $original} {
            continue
          }
          $inst swapMaster $master
          set new_setup [get_property $port slack_max]
          set kept [expr {[get_property $output slack_min] >= $hold_margin}]
          foreach hold $holds new_hold [stream_control_holds $pins] {
            if {$new_hold < $hold - 0.05} {
              set kept 0
            }
          }
          if {$kept && $new_setup > $best_setup} {
            lassign [list $master $new_setup] best best_setup
          }
        }
        $inst swapMaster $best
        if {$best eq $original} {
          continue
        }
        incr swapped
        incr changed
        puts [format "flow: eco stream window %s: %s for %s" [$inst getName] [$best getName] [$original getName]]
        # another cell has other pin shapes, so both nets are routed again
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
      }
      if {!$changed} {
        break
      }
    }
    puts [format "flow: eco stream window %s: setup %.1f to %.1f ps, hold %.1f ps" $pin $start \
      [get_property $port slack_max] [get_property $port slack_min]]
  }
  puts "flow: eco stream_window_cells $swapped"
}

set window_masters {}
foreach cell {HB1xp67 HB2xp67 BUFx2 BUFx3 BUFx4} {
  foreach flavour {R L SL} {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$flavour]
    if {$master ne "NULL"} {
      lappend window_masters $master
    }
  }
}
widen_stream_windows {a_last b_last a_valid b_valid} $hold_margin $window_masters
set_dont_use $delay_cells
detailed_placement
check_placement
eco_release_nets $before
global_route -end_incremental

# INCREMENTAL ROUTE
set drc_report $out_dir/reports/eco_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $drc_report -verbose 1

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing on
# ASAP7; it stays for a kit that has them.
check_antennas -report_file $out_dir/reports/antenna.rpt

save_stage eco

# ROUTED TIMING
extract_parasitics -ext_model_file $rules -for_timing
report_stage eco
report_corners eco
report_routing eco $drc_report
