source flow/lib/setup.tcl

read_db $out_dir/place.odb

# The timing view must not carry the SDC's port drivers: the model would count
# the driver of the clock port into every arc, and the top adds its own anyway.
proc set_driving_cell {args} {}
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

set corner [lindex $corners 0]
write_timing_model -corner $corner -library_name dcu_slice_$corner \
  $out_dir/abstract/dcu_slice_$corner.lib

# The slice is full from M1 to M6, so the abstract blocks those layers whole
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/abstract/dcu_slice.lef
}
