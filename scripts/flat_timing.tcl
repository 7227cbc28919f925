set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check $::env(FLAT_CHECK)
set out_dir $::env(FLAT_OUT)
set key flat_timing_${mode}_${corner}_${check}
set prefix $out_dir/${mode}_${corner}
set started [clock seconds]
file mkdir $out_dir

# The result line is written last, so a session that stops early leaves none
proc finish {status figures} {
  set line "$status $::key $figures"
  set file [open $::prefix.result w]
  puts $file $line
  close $file
  puts $line
  exit [expr {$status eq "FAIL"}]
}

proc fail {reason} {
  finish FAIL "error: $reason"
}

proc require_file {path} {
  if {![file readable $path]} {
    fail "no file $path"
  }
}

if {$check ni {setup hold}} {
  fail "unknown check $check"
}
set path_delay [dict get {setup max hold min} $check]

# LIBRARIES
# Only this corner's views are loaded, so every delay is timed at it
set liberty_files $::env(FLOW_LIBERTY_[string toupper $corner])
if {![llength $liberty_files]} {
  fail "no Liberty for corner $corner"
}
foreach path $liberty_files {
  require_file $path
  read_liberty $path
}

# NETLISTS
foreach path $::env(FLAT_NETLISTS) {
  require_file $path
  read_verilog $path
}
if {![link_design -no_black_boxes $::env(FLAT_TOP)]} {
  fail "$::env(FLAT_TOP) does not link, a cell has no Liberty and no module"
}

set blocks $::env(FLAT_BLOCK_SPEF)
foreach {instance path} $blocks {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} {
    fail "$instance is not a linked module instance"
  }
}

# PARASITICS
# Each file must annotate drivers that were bare before it. The slice's own
# file is read into every copy with its instance path.
proc bare_drivers {} {
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> bare]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "parasitic annotation report not understood: $text"
  }
  return [list $bare $partial]
}

set annotation {}
set bare [lindex [bare_drivers] 0]
foreach {instance path} [concat [list "" $::env(FLAT_SPEF)] $blocks] {
  require_file $path
  if {$instance eq ""} {
    read_spef $path
  } elseif {[catch {read_spef -path $instance $path} message]} {
    fail "$path does not read into $instance: $message"
  }
  set remaining [lindex [bare_drivers] 0]
  set annotated [expr {$bare - $remaining}]
  if {$annotated <= 0} {
    fail "$path annotates no driver[expr {$instance eq "" ? "" : " in $instance"}]"
  }
  lappend annotation [format "%-12s %8d drivers  %s" [expr {$instance eq "" ? "top" : $instance}] $annotated $path]
  set bare $remaining
}

# A wire that the boundary splits must be whole, and a driver left bare is
# accepted only on an output that has no load, such as a full adder's unused
# carry
lassign [bare_drivers] bare partial
if {$partial > 0} {
  fail "$partial drivers are annotated only in part"
}
report_parasitic_annotation -report_unannotated > $prefix.annotation
set loaded {}
set file [open $prefix.annotation]
foreach line [split [read $file] \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {[llength $net] && [llength [get_pins -of_objects $net]] > 1} {
    lappend loaded $name
  }
}
close $file
if {[llength $loaded]} {
  fail "[llength $loaded] loaded drivers have no parasitics, first [lindex $loaded 0]"
}

# CONSTRAINTS
# The mode's constraints see a built tree, so port budgets count from the
# mean clock arrival of this corner
require_file $::env(FLAT_SDC)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# On-chip variation as at sign-off. The SRAMs have a typical view only and
# take 10% either way, also those of the slices, which the top's constraints
# do not name.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach name $::env(FLAT_SINGLE_VIEW_CELLS) {
  set cells [get_lib_cells -quiet */$name]
  if {![llength $cells]} {
    fail "no library cell $name"
  }
  set_timing_derate -early -cell_delay 0.90 $cells
  set_timing_derate -late -cell_delay 1.10 $cells
}

# UNCONSTRAINED ENDPOINTS
# The check prints a count only when it is above zero, so an empty report
# means none
check_setup -unconstrained_endpoints -verbose > $prefix.unconstrained
if {![file exists $prefix.unconstrained]} {
  fail "no unconstrained endpoint report"
}
set file [open $prefix.unconstrained]
set text [read $file]
close $file
set unconstrained 0
if {[string trim $text] ne ""
    && ![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> unconstrained]} {
  fail "unconstrained endpoint report not understood"
}

# SLACK
set wns [worst_slack -$path_delay]
set tns [total_negative_slack -$path_delay]
set failing [sta::endpoint_violation_count $path_delay]

# Worst slack at the endpoints inside each block
proc block_slack {instance} {
  with_output_to_variable text {
    report_checks -path_delay $::path_delay -to [get_cells $instance/*] -format slack_only
  }
  set slacks [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text]
  if {![llength $slacks]} {
    fail "no timed path ends in $instance"
  }
  return [tcl::mathfunc::min {*}[lmap {line slack} $slacks {set slack}]]
}

set block_wns {}
foreach {instance path} $blocks {
  dict set block_wns $instance [block_slack $instance]
}

# Worst slack of the paths from the stream input ports
set stream_ports [lmap port [get_ports -quiet $::env(FLAT_STREAM_PORTS)] {
  if {[get_property $port direction] ne "input"} continue
  set port
}]
if {![llength $stream_ports]} {
  fail "no stream port matches $::env(FLAT_STREAM_PORTS)"
}
with_output_to_variable text {
  report_checks -path_delay $path_delay -from $stream_ports -format slack_only
}
if {[regexp -line {^\S+\s+(-?[0-9.]+)$} $text -> stream_wns]} {
  set stream_figure [format %.1f $stream_wns]
} elseif {$::env(FLAT_MODE) in $::env(FLAT_STREAM_UNTIMED_MODES)} {
  set stream_figure untimed
} else {
  fail "no timed path starts at the stream ports"
}

# REPORT
set report [open $prefix.rpt w]
puts $report $key
puts $report [format "worst slack %.1f ps, total negative slack %.1f ps, %d failing endpoints" $wns $tns $failing]
puts $report "unconstrained endpoints $unconstrained"
puts $report "\nParasitics"
puts $report [join $annotation \n]
if {[dict size $block_wns]} {
  puts $report "\nWorst slack inside each block"
  dict for {instance slack} $block_wns {
    puts $report [format "%-12s %8.1f ps" $instance $slack]
  }
}
close $report

report_checks -path_delay $path_delay -group_path_count 20 -sort_by_slack -format end >> $prefix.rpt
foreach {instance path} $blocks {
  set report [open $prefix.rpt a]
  puts $report "\nEndpoints inside $instance"
  close $report
  report_checks -path_delay $path_delay -to [get_cells $instance/*] -group_path_count 5 -sort_by_slack \
    -format end >> $prefix.rpt
}
report_checks -path_delay $path_delay -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 2 >> $prefix.rpt

# VERDICT
# Negative slack, or stream inputs under their margin, fail unless
# signoff/pending lists the key
set figures [format "wns_ps %.1f tns_ps %.1f failing_endpoints %d unconstrained_endpoints %d" \
  $wns $tns $failing $unconstrained]
if {[dict size $block_wns]} {
  append figures [format " block_wns_ps %.1f" [tcl::mathfunc::min {*}[dict values $block_wns]]]
}
append figures " stream_wns_ps $stream_figure"
append figures " seconds [expr {[clock seconds] - $started}]"

# The stream inputs must also keep their margin at both edges of the window
set stream_short [expr {$stream_figure ne "untimed" && $stream_wns < $::env(FLAT_STREAM_MARGIN)}]
if {$wns >= 0 && !$stream_short} {
  finish PASS $figures
}
set pending $::env(FLAT_PENDING)
if {[file readable $pending]} {
  set file [open $pending]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s} $line -> listed] && $listed eq $key} {
      close $file
      finish OPEN $figures
    }
  }
  close $file
}
finish FAIL $figures
