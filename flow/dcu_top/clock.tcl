source flow/lib/setup.tcl
source flow/dcu_top/settings.tcl
source flow/lib/figures.tcl
source flow/dcu_top/figures.tcl
source flow/lib/early_clock.tcl

read_db $out_dir/place.odb
read_sdc $::env(FLOW_SDC)
flow_hook clock

# CLOCK TREE
# The slices come in as their routed views here, whose clock pin carries the
# slice's own tree as min and max_clock_tree_path. The tree builder counts
# that delay as part of the sink, so each slice pin is reached earlier than
# the top's flops by about the slice's insertion delay.
set vt $::env(FLOW_PRIMARY_VT)
set tree_buffers [list BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12f_ASAP7_75t_$vt]
set root_buffer BUFx16f_ASAP7_75t_$vt
set skew_limit 30.0
clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer -max_skew $skew_limit

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# EARLY SLICES
# The stream inputs count from the top's mean arrival with no minimum delay
# and reach the slices' pin registers through hold padding, whose delay at SS
# is about 2.5 times that at FF, against some 1.6 times for the tree. Each
# slice pin is clocked one series buffer earlier than the tree builder put it,
# so less padding spends less of the setup window.
foreach slice_pin $early_slice_pins {
  advance_block_clock $slice_pin $early_slice_shift ss
}
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

report_cts -out_file $out_dir/reports/clock_tree.rpt

# SETUP REPAIR
repair_timing -setup

# HOLD REPAIR
# The delay cells are freed for hold repair alone, as in the slices
set hold_margin 10.0
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_stage clock
report_corners clock
report_block_clocks clock

save_stage clock
