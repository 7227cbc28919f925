# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# STREAM LINKS
# The top's 300 ps budget plus 100 ps for its port buffer and the wire up to the slice pin.
set stream_inputs [get_ports {a_data* a_count* a_last a_valid b_data* b_count* b_last b_valid}]
set_input_delay {*}$core -max 400 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 400 [get_ports {a_ready b_ready}]
set_output_delay {*}$core -min 0 [get_ports {a_ready b_ready}]

# RESULT LINK
set_input_delay {*}$core -max 300 [get_ports result_ready]
set_input_delay {*}$core -min 0 [get_ports result_ready]
set result_outputs [get_ports {result_data* result_keep* result_last result_valid}]
set_output_delay {*}$core -max 300 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# CONTROL AND STATUS
set control_inputs [get_ports {rst_n key_lo* key_hi* enable bist_start bist_abort test_mode}]
set_input_delay {*}$core -max 350 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs
set status_outputs [get_ports {drained order_error_a order_error_b saturated dropped_inc* bist_done bist_fail*}]
set_output_delay {*}$core -max 350 $status_outputs
set_output_delay {*}$core -min 0 $status_outputs

# SCAN
set_input_delay {*}$core -max 300 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
# Every chain ends in a lockup latch that opens on the falling edge of clk, so scan_out changes on that edge
# and its budget counts from it. Against the rising edge the latch would leave half a period in functional mode.
set_output_delay {*}$core -clock_fall -max 300 [get_ports scan_out*]
set_output_delay {*}$core -clock_fall -min 0 [get_ports scan_out*]
