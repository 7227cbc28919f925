set design $::env(CHECK_DESIGN)
set step $::env(CHECK_STEP)
set corners {ss tt ff}

proc begin_step {} {
  puts "check: begin $::design $::step"
}

proc pass_step {text} {
  puts "check: $::design $::step: $text"
  puts "check: end $::design $::step"
}

proc fail_step {text} {
  puts "check: $::design $::step: FAIL $text"
  exit 1
}

# Bit names of the ports that a netlist declares for its module
proc netlist_ports {path module} {
  set netlist [open $path]
  set ports {}
  set inside 0
  while {[gets $netlist line] >= 0} {
    if {!$inside} {
      set inside [regexp "^\\s*module\\s+$module\\s*\\(" $line]
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction high low name]} {
      if {$high eq ""} {
        lappend ports $name
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          lappend ports "$name\[$bit\]"
        }
      }
    } elseif {[llength $ports] && [regexp {^\s*(wire|endmodule|[A-Za-z_\\])} $line]} {
      break
    }
  }
  close $netlist
  return [lsort $ports]
}

proc compare_pins {what expected found} {
  set missing {}
  set extra {}
  foreach name $expected {
    if {$name ni $found} {
      lappend missing $name
    }
  }
  foreach name $found {
    if {$name ni $expected} {
      lappend extra $name
    }
  }
  if {[llength $missing] || [llength $extra]} {
    fail_step "$what: [llength $missing] pins missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
  }
}

# KIT VIEWS
# Read ahead of the step, since their own warnings are not the hand-off's
foreach lef $::env(CHECK_LEF) {
  read_lef $lef
}

# ABSTRACT
# The level's LEF and its three timing views against the netlist's ports
if {$step eq "abstract"} {
  begin_step
  read_lef $::env(CHECK_VIEW_LEF)
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail_step "[file tail $::env(CHECK_VIEW_LEF)] has no macro $design"
  }
  set ports [netlist_ports $::env(CHECK_NETLIST) $design]
  if {![llength $ports]} {
    fail_step "[file tail $::env(CHECK_NETLIST)] declares no ports for $design"
  }
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend lef_pins [$mterm getName]
    }
  }
  compare_pins "LEF against the netlist" $ports [lsort $lef_pins]
  define_corners {*}$corners
  foreach corner $corners {
    set path $::env(CHECK_VIEW_LIBERTY_[string toupper $corner])
    read_liberty -corner $corner $path
    set library [file rootname [file tail $path]]
    if {[get_lib_cells -quiet $library/$design] eq ""} {
      fail_step "[file tail $path] has no cell $design in a library named $library"
    }
    set lib_pins [lmap pin [get_lib_pins $library/$design/*] {get_name $pin}]
    compare_pins "[file tail $path] against the netlist" $ports [lsort $lib_pins]
  }
  pass_step "[llength $ports] pins agree in the netlist, the LEF and the SS, TT and FF views"
  exit 0
}

# LINK
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(CHECK_LIBERTY_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
if {$step eq "link"} {
  begin_step
}
if {[info exists ::env(CHECK_PARTITION_LEF)] && $::env(CHECK_PARTITION_LEF) ne ""} {
  read_lef $::env(CHECK_PARTITION_LEF)
  foreach corner $corners {
    read_liberty -corner $corner $::env(CHECK_PARTITION_LIBERTY_[string toupper $corner])
  }
}
read_verilog $::env(CHECK_NETLIST)
link_design $design
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
if {$step eq "link"} {
  set unlinked {}
  foreach inst [$block getInsts] {
    if {[get_lib_cells -quiet */[[$inst getMaster] getName]] eq ""} {
      lappend unlinked [$inst getName]
    }
  }
  if {[llength $unlinked]} {
    fail_step "[llength $unlinked] instances have no timing view ([lrange $unlinked 0 4])"
  }
  pass_step "$instances instances linked, each with a timing view"
  exit 0
}

# MODE CONSTRAINTS
if {[string match sdc-* $step]} {
  begin_step
  read_sdc $::env(CHECK_SDC)
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  if {![llength $clocks]} {
    fail_step "[file tail $::env(CHECK_SDC)] defines no clock"
  }
  pass_step "[file tail $::env(CHECK_SDC)] read, clocks $clocks"
  exit 0
}

# PARASITICS
if {$step eq "spef"} {
  begin_step
  read_spef $::env(CHECK_SPEF)
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  puts $report
  if {![regexp {Found (\d+) unannotated drivers} $report]
      || ![regexp {Found (\d+) partially unannotated drivers} $report]} {
    fail_step "the annotation report has no counts"
  }

  # A driver whose net has no load carries no wire and needs no parasitics
  set idle 0
  set missing {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      fail_step "the annotation report names $name, which is no pin"
    }
    set loads 0
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} {
      foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "input"} {
          incr loads
        }
      }
      incr loads [llength [get_ports -quiet -of_objects $net]]
    }
    if {$loads == 0} {
      incr idle
    } else {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    fail_step "[llength $missing] drivers with loads lack all or part of their parasitics ([lrange $missing 0 4])"
  }
  pass_step "every driver with a load annotated from [file tail $::env(CHECK_SPEF)], $idle outputs without loads left out"
  exit 0
}

fail_step "no such step"
