source flow/lib/setup.tcl
source flow/dcu_slice/settings.tcl
source flow/lib/figures.tcl
source flow/lib/early_clock.tcl

read_db $out_dir/place.odb
read_sdc $::env(FLOW_SDC)
flow_hook clock

# CLOCK TREE
# The skew limit keeps the tree builder from trading skew for slack, because
# sign-off holds the port registers to about 30 ps of the mean arrival.
# The SRAM clock pins stay on the register tree, where each gets a leaf
# buffer of its own at the registers' latency, not a macro tree of their own.
set vt $::env(FLOW_PRIMARY_VT)
set tree_buffers [list BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12f_ASAP7_75t_$vt]
set root_buffer BUFx16f_ASAP7_75t_$vt
set skew_limit 30.0
clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer -max_skew $skew_limit

# Port budgets count from the mean arrival at the registers once the tree exists
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# EARLY PIN REGISTERS
# Every branch off the way to the stream pin gates gets one buffer, sized
# until the pin registers sit at the target offset. The budgets are read
# again against the new mean.
set vt_buffers [lmap size {2 3 4 5 6f 8 12f} { format BUFx%s_ASAP7_75t_%s $size $vt }]
advance_clock_pins $early_clock_pins $early_clock_offset ss $vt_buffers
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

report_cts -out_file $out_dir/reports/clock_tree.rpt

# SETUP REPAIR
repair_timing -setup

# HOLD REPAIR
# Hold is repaired at FF in the same session. The margin covers the flat
# timing of the top, which reads hold inside the slice a few ps worse.
# The kit's delay cells are barred with the other thin cells, but serve hold
# repair well. The 1,100 input ports alone need 30 to 47 ps each at FF, and
# with the delay cells free the repair took 4,700 cells instead of 6,400.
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

# SRAM CLOCK ARRIVALS
set arrivals [open $out_dir/reports/sram_clock.rpt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach corner $corners {
      with_output_to_variable text {report_arrival -scene $corner [get_pins [$inst getName]/clk]}
      puts $arrivals "[$inst getName] $corner $text"
    }
  }
}
close $arrivals

save_stage clock
