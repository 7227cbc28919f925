# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {stream*_ready result_data* result_keep* result_slice* result_last result_valid scan_out*}]
set_load 10 [get_ports {reg_ack reg_rdata* tdo}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]
set tap [at_mean_arrival tck]

# STREAM LINKS
set stream_inputs [get_ports {stream*_data* stream*_count* stream*_last stream*_valid}]
set_input_delay {*}$core -max 300 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 300 [get_ports stream*_ready]
set_output_delay {*}$core -min 0 [get_ports stream*_ready]

# OUTPUT LINK
set_input_delay {*}$core -max 330 [get_ports result_ready]
set_input_delay {*}$core -min 0 [get_ports result_ready]
set result_outputs [get_ports {result_data* result_keep* result_slice* result_last result_valid}]
set_output_delay {*}$core -max 330 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register_port -max 2500 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max 2500 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_port -min 0 [get_ports {reg_ack reg_rdata*}]

# TAP
set_input_delay {*}$tap -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
# TDO is launched on the falling edge of tck, as IEEE 1149.1 requires, so its budget counts from that edge.
# Against the rising edge a 10 ns delay would leave no time at all.
set_output_delay {*}$tap -clock_fall -max 10000 [get_ports tdo]
set_output_delay {*}$tap -clock_fall -min 0 [get_ports tdo]

# SCAN
# The slices take 300 ps at their scan pins, and the top's port buffer and wire take 100 of it.
set_input_delay {*}$core -max 200 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
# Every chain ends in a lockup latch that opens on the falling edge of clk, so scan_out changes on that edge
# and its budget counts from it. Against the rising edge the latch would leave half a period in functional mode.
set_output_delay {*}$core -clock_fall -max 200 [get_ports scan_out*]
set_output_delay {*}$core -clock_fall -min 0 [get_ports scan_out*]

# RESETS
# rst_n enters clk through the reset synchronizers. In scan it drives the resets straight through the bypass, and
# the tester holds it still for whole shift cycles, so it is bounded to one shift period. The bypass mux keeps the pin
# in the structure of the reset nets even with scan off, so these paths show in functional mode too.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 10000
# The reset synchronizers resolve rst_n, so it has no hold check against clk.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n enters reg_clk through its reset synchronizer, or in scan drives the register-port reset through the
# bypass, and is bounded to one shift period likewise.
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] 10000
# The reset synchronizer resolves reg_rst_n, so it has no hold check against reg_clk.
set_false_path -hold -from [get_ports reg_rst_n]
# trst_n clears the TAP flops asynchronously and is released with tms high, so the controller stays in Test-Logic-Reset.
# The bound is the TAP's 10 ns budget.
set_max_delay -ignore_clock_latency -from [get_ports trst_n] 10000
# tms holds the controller in Test-Logic-Reset while trst_n is released, so no removal check applies against tck.
set_false_path -hold -from [get_ports trst_n]
