set design $::env(VIEWS_DESIGN)
set out_dir $::env(VIEWS_OUT)
set mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : ""}]

read_db $::env(VIEWS_DB)
if {[[ord::get_db_block] getName] ne $design} {
  error "views: the database holds [[ord::get_db_block] getName], not $design"
}

# CORNERS
set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(VIEWS_LIBERTY_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}

# PARASITICS
# The kit's rules hold a single model, so one extraction serves every corner.
# The hand-off file keeps the couplings.
set rules $::env(VIEWS_RULES)
if {$mode eq ""} {
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/$design.spef
  puts "views: $design parasitics in $out_dir/$design.spef"
} else {

  # MODE CONSTRAINTS
  # The port budgets count from the mean clock arrival of the routed tree,
  # which the mode's constraints look up while they are read. The wires are
  # extracted first, and the written file keeps the reference pin chosen.
  extract_parasitics -ext_model_file $rules -for_timing
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC_DIR)/$mode.sdc
  write_sdc $out_dir/${design}_$mode.sdc
  puts "views: $design $mode constraints in $out_dir/${design}_$mode.sdc"
}
