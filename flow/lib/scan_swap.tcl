proc scan_swap_flops {{clocks {clk reg_clk}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # SCAN ENABLE
  set scan_en_port [$block findBTerm scan_en]
  if {$scan_en_port eq "NULL"} {
    error "scan_swap_flops: the block has no port scan_en"
  }
  set scan_en_net [$scan_en_port getNet]
  if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en_net
  }

  # SCAN INPUT TIE
  # One tie cell holds every SI low until the chains are stitched after global
  # placement, which removes it again.
  set tie_net [$block findNet scan_si_low]
  if {$tie_net eq "NULL"} {
    set tie_master "NULL"
    foreach flavour {R L SL} {
      if {$tie_master eq "NULL"} {
        set tie_master [$db findMaster "TIELOx1_ASAP7_75t_$flavour"]
      }
    }
    if {$tie_master eq "NULL"} {
      error "scan_swap_flops: no TIELOx1 cell in the loaded libraries"
    }
    set tie_net [odb::dbNet_create $block scan_si_low]
    set tie_cell [odb::dbInst_create $block $tie_master scan_si_tie]
    [$tie_cell findITerm L] connect $tie_net
  }

  # FLOP SWAP
  set root_of [dict create]
  set swapped [dict create]
  set skipped [dict create]
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $cell -> drive vt]} {
      continue
    }

    # clock root through gates, buffers and inverters
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      dict incr skipped unclocked
      continue
    }
    if {![dict exists $root_of $clock_net]} {
      set root "unknown"
      set inverted 0
      set net $clock_net
      for {set depth 0} {$depth < 64} {incr depth} {
        set port ""
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
          }
        }
        if {$port ne ""} {
          set root [expr {$inverted ? "$port inverted" : $port}]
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
      dict set root_of $clock_net $root
    }
    set root [dict get $root_of $clock_net]
    if {$root ni $clocks} {
      dict incr skipped $root
      continue
    }

    set scan_cell "SDFHx${drive}_ASAP7_75t_$vt"
    set master [$db findMaster $scan_cell]
    if {$master eq "NULL" && $drive == 3} {
      set master [$db findMaster "SDFHx4_ASAP7_75t_$vt"]
    }
    if {$master eq "NULL"} {
      error "scan_swap_flops: no scan flop $scan_cell in the loaded libraries"
    }

    # swapMaster refuses a master with more pins, so the flop is rebuilt under its own name
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set region [$inst getRegion]
    set group [$inst getGroup]
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst

    if {$region ne "NULL"} {
      set scan_flop [odb::dbInst_create $block $master $name $region]
    } else {
      set scan_flop [odb::dbInst_create $block $master $name]
    }
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_en_net
    [$scan_flop findITerm SI] connect $tie_net
    if {$group ne "NULL"} {
      $group addInst $scan_flop
    }
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    if {$dont_touch} {
      $scan_flop setDoNotTouch 1
    }
    dict incr swapped $root
  }

  # REPORT
  foreach clock $clocks {
    set number [expr {[dict exists $swapped $clock] ? [dict get $swapped $clock] : 0}]
    puts "scan_swap_flops: $number flops swapped on $clock"
  }
  dict for {root number} $skipped {
    puts "scan_swap_flops: $number flops left alone on $root"
  }
  if {[dict size $swapped] == 0} {
    error "scan_swap_flops: no flop was swapped"
  }
}
