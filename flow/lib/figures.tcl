# Slack, clock latency and skew at every loaded corner, beside the stage summary
proc report_corners {stage} {
  set summary [open $::out_dir/reports/$stage.corners w]
  set figures {}
  foreach corner $::corners {
    lappend figures $corner setup_wns_ps [worst_slack -max -corner $corner]
    lappend figures $corner setup_tns_ps [total_negative_slack -max -corner $corner]
    lappend figures $corner hold_wns_ps [worst_slack -min -corner $corner]
    lappend figures $corner hold_tns_ps [total_negative_slack -min -corner $corner]

    with_output_to_variable text {report_clock_latency -clock clk -corner $corner}
    puts $summary $text
    if {[regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $text -> early late]} {
      lappend figures $corner latency_min_ps $early $corner latency_max_ps $late
    }
    foreach check {setup hold} {
      with_output_to_variable text {report_clock_skew -$check -clock clk -corner $corner}
      puts $summary $text
      if {[regexp -line "^\\s*(\[-0-9.\]+) $check skew$" $text -> skew]} {
        lappend figures $corner ${check}_skew_ps $skew
      }
    }
  }
  foreach {corner name value} $figures {
    set line [format "%s %s %s %.1f" $stage $corner $name $value]
    puts $summary $line
    puts "flow: $line"
  }
  close $summary
}

# Router markers and signal wire length
proc report_routing {stage drc_report} {
  set markers 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    foreach line [split [read $file] \n] {
      if {[string match "violation type:*" $line]} {
        incr markers
      }
    }
    close $file
  }
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set length 0.0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      set length [expr {$length + [$wire getLength] / $dbu}]
    }
  }
  set summary [open $::out_dir/reports/$stage.routing w]
  foreach {name value} [list router_markers $markers wire_length_um [format %.0f $length]] {
    puts $summary "$stage $name $value"
    puts "flow: $stage $name $value"
  }
  close $summary
}
