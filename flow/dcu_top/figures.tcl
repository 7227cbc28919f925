# Clock arrival at each slice pin, and the latency over all sinks with the
# slices' own trees counted in, at every loaded corner
proc report_block_clocks {stage} {
  set summary [open $::out_dir/reports/$stage.blocks w]
  set figures {}
  foreach corner $::corners {
    set early {}
    set late {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne "dcu_slice"} {
        continue
      }
      with_output_to_variable text {report_arrival -scene $corner [get_pins [$inst getName]/clk]}
      puts $summary "[$inst getName] $corner $text"
      if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> low high]} {
        lappend early $low
        lappend late $high
      }
    }
    if {[llength $early]} {
      lappend figures $corner slice_pin_min_ps [tcl::mathfunc::min {*}$early]
      lappend figures $corner slice_pin_max_ps [tcl::mathfunc::max {*}$late]
    }

    with_output_to_variable text {report_clock_latency -clock clk -corner $corner -include_internal_latency}
    puts $summary $text
    if {[regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $text -> low high]} {
      lappend figures $corner latency_internal_min_ps $low $corner latency_internal_max_ps $high
    }
  }
  foreach {corner name value} $figures {
    set line [format "%s %s %s %.1f" $stage $corner $name $value]
    puts $summary $line
    puts "flow: $line"
  }
  close $summary
}
