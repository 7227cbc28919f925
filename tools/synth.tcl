proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
if {$top eq "" || $out eq ""} {
  error "SYNTH_TOP and SYNTH_OUT must be set"
}
file mkdir $out
set_thread_count [setting SYNTH_THREADS 6]

# LIBRARIES
# The first Liberty file sets the units, and the macro views come last
foreach lib [setting SYNTH_LIBERTY] {
  read_liberty $lib
}
foreach lef [setting SYNTH_LEF] {
  read_lef $lef
}
if {[setting SYNTH_RC] ne ""} {
  flow_source [setting SYNTH_RC]
}
set_dont_use [setting SYNTH_DONT_USE]

# DESIGN RULES
# Registers keep their names and polarity, so the sign-off RTL check and the
# equivalence check can pair them with the source
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
set rtl_options [list -top $top]
foreach parameter [setting SYNTH_PARAMS] {
  lappend rtl_options -parameter $parameter
}
foreach module [setting SYNTH_BLACKBOX] {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}[setting SYNTH_RTL]

if {[setting SYNTH_SDC_DIR] ne ""} {
  read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]
} else {
  read_sdc [setting SYNTH_SDC]
}

# SYNTHESIS
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_checks -path_count 20 > $out/checks.rpt

set cells 0
set macros 0
set slvt 0
set flops 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr cells
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    incr macros
  }
  if {[string match *_SL $master]} {
    incr slvt
  }
  if {[string match DFF* $master]} {
    incr flops
  }
}
set slvt_pct [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]
set summary [open $out/cell_count.txt w]
puts $summary [format "%s cells %d macros %d flops %d slvt_pct %.1f params {%s}" \
  $top $cells $macros $flops $slvt_pct [setting SYNTH_PARAMS]]
close $summary

write_netlist $out/netlist.v
