source flow/lib/setup.tcl

read_db $out_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $out_dir/final.spef
set_propagated_clock [all_clocks]

# GROUPS
# Each group is a name and a pattern of flat instance names; the worst setup
# slack at SS of any path that ends or starts in the group is reported
set groups $::env(SLACK_GROUPS)
set report [open $out_dir/reports/group_slack.txt w]
set failures 0
foreach {name pattern} $groups {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    puts "FAIL $name: no instance matches $pattern"
    incr failures
    continue
  }
  set ending [find_timing_paths -path_delay max -corner ss -to $cells -group_path_count 1]
  set starting [find_timing_paths -path_delay max -corner ss -from $cells -group_path_count 1]
  foreach {direction paths} [list to $ending from $starting] {
    if {[llength $paths] == 0} {
      puts "FAIL $name: no constrained path $direction $pattern"
      incr failures
      continue
    }
    # one path comes back for each clock's group, so the worst is picked here
    set path [lindex $paths 0]
    foreach candidate $paths {
      if {[$candidate slack] < [$path slack]} {
        set path $candidate
      }
    }
    set slack [expr {[$path slack] * 1e12}]
    set line [format "%s %s worst_setup_ps %.1f cells %d endpoint %s" $name $direction $slack \
      [llength $cells] [get_full_name [$path pin]]]
    puts "flow: $line"
    puts $report $line
  }
}
close $report
report_checks -path_delay max -corner ss -to [get_cells [lindex $groups 1]] -format full_clock_expanded \
  > $out_dir/reports/group_slack_paths.rpt
if {$failures} {
  puts "group slack: $failures failed"
  exit 1
}
puts "group slack: [expr {[llength $groups] / 2}] groups reported"
