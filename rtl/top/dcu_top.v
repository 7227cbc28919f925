// Top level of the DCU, with the four slices and the logic around them.
module dcu_top (
  // STREAM LINKS
  input  [511:0] stream0_a_data,
  input  [3:0]   stream0_a_count,
  input          stream0_a_last,
  input          stream0_a_valid,
  output         stream0_a_ready,
  input  [511:0] stream0_b_data,
  input  [3:0]   stream0_b_count,
  input          stream0_b_last,
  input          stream0_b_valid,
  output         stream0_b_ready,

  input  [511:0] stream1_a_data,
  input  [3:0]   stream1_a_count,
  input          stream1_a_last,
  input          stream1_a_valid,
  output         stream1_a_ready,
  input  [511:0] stream1_b_data,
  input  [3:0]   stream1_b_count,
  input          stream1_b_last,
  input          stream1_b_valid,
  output         stream1_b_ready,

  input  [511:0] stream2_a_data,
  input  [3:0]   stream2_a_count,
  input          stream2_a_last,
  input          stream2_a_valid,
  output         stream2_a_ready,
  input  [511:0] stream2_b_data,
  input  [3:0]   stream2_b_count,
  input          stream2_b_last,
  input          stream2_b_valid,
  output         stream2_b_ready,

  input  [511:0] stream3_a_data,
  input  [3:0]   stream3_a_count,
  input          stream3_a_last,
  input          stream3_a_valid,
  output         stream3_a_ready,
  input  [511:0] stream3_b_data,
  input  [3:0]   stream3_b_count,
  input          stream3_b_last,
  input          stream3_b_valid,
  output         stream3_b_ready,

  // OUTPUT LINK
  output [511:0] result_data,
  output [3:0]   result_keep,
  output [1:0]   result_slice,
  output         result_last,
  output         result_valid,
  input          result_ready,

  // REGISTER PORT
  input          reg_clk,
  input          reg_rst_n,
  input          reg_req,
  input          reg_write,
  input  [9:0]   reg_addr,
  input  [31:0]  reg_wdata,
  output         reg_ack,
  output [31:0]  reg_rdata,

  // TAP
  input          tck,
  input          trst_n,
  input          tms,
  input          tdi,
  output         tdo,

  // SCAN
  input          scan_en,
  input  [103:0] scan_in,
  output [103:0] scan_out,

  // CORE
  input          clk,
  input          rst_n
);

  // RESETS
  wire test_mode;
  wire core_rst_n;
  wire reg_domain_rst_n;

  // test_mode comes straight from its TAP flop. It only changes with the core
  // idle, and a synchronizer would put flops into the scan chains that would
  // then disturb the reset bypass while shifting.
  dcu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  dcu_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_pin_n (reg_rst_n),
    .test_mode (test_mode),
    .rst_n     (reg_domain_rst_n)
  );

  // PORT RESETS
  // Copies of the core reset synchronizer gate the handshake outputs, one beside
  // each group of ports, because the main one drives every control flop and
  // reaches the pins too late. A copy may resolve one cycle apart from the main one.
  wire [3:0] stream_rst_n;
  wire       link_rst_n;

  dcu_reset_sync u_stream_reset0 (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (stream_rst_n[0])
  );

  dcu_reset_sync u_stream_reset1 (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (stream_rst_n[1])
  );

  dcu_reset_sync u_stream_reset2 (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (stream_rst_n[2])
  );

  dcu_reset_sync u_stream_reset3 (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (stream_rst_n[3])
  );

  dcu_reset_sync u_link_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (link_rst_n)
  );

  // SLICE SIGNALS
  wire [3:0]    slice_enable;
  wire [127:0]  slice_key_lo;
  wire [131:0]  slice_key_hi;
  wire [3:0]    slice_drained;
  wire [3:0]    slice_order_error_a;
  wire [3:0]    slice_order_error_b;
  wire [3:0]    slice_saturated;
  wire [15:0]   slice_dropped_inc;
  wire [3:0]    slice_bist_done;
  wire [47:0]   slice_bist_fail;
  wire [2047:0] slice_result_data;
  wire [15:0]   slice_result_keep;
  wire [3:0]    slice_result_last;
  wire [3:0]    slice_result_valid;
  wire [3:0]    slice_result_ready;
  wire [3:0]    slice_a_ready;
  wire [3:0]    slice_b_ready;
  wire [4:0]    bist_start;            // slices 0 to 3, then the output buffer
  wire [4:0]    bist_abort;

  // SLICES
  dcu_slice u_slice0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .a_data        (stream0_a_data),
    .a_count       (stream0_a_count),
    .a_last        (stream0_a_last),
    .a_valid       (stream0_a_valid),
    .a_ready       (slice_a_ready[0]),
    .b_data        (stream0_b_data),
    .b_count       (stream0_b_count),
    .b_last        (stream0_b_last),
    .b_valid       (stream0_b_valid),
    .b_ready       (slice_b_ready[0]),
    .result_data   (slice_result_data[511:0]),
    .result_keep   (slice_result_keep[3:0]),
    .result_last   (slice_result_last[0]),
    .result_valid  (slice_result_valid[0]),
    .result_ready  (slice_result_ready[0]),
    .key_lo        (slice_key_lo[31:0]),
    .key_hi        (slice_key_hi[32:0]),
    .enable        (slice_enable[0]),
    .drained       (slice_drained[0]),
    .order_error_a (slice_order_error_a[0]),
    .order_error_b (slice_order_error_b[0]),
    .saturated     (slice_saturated[0]),
    .dropped_inc   (slice_dropped_inc[3:0]),
    .bist_start    (bist_start[0]),
    .bist_abort    (bist_abort[0]),
    .bist_done     (slice_bist_done[0]),
    .bist_fail     (slice_bist_fail[11:0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:0]),
    .scan_out      (scan_out[23:0])
  );

  dcu_slice u_slice1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .a_data        (stream1_a_data),
    .a_count       (stream1_a_count),
    .a_last        (stream1_a_last),
    .a_valid       (stream1_a_valid),
    .a_ready       (slice_a_ready[1]),
    .b_data        (stream1_b_data),
    .b_count       (stream1_b_count),
    .b_last        (stream1_b_last),
    .b_valid       (stream1_b_valid),
    .b_ready       (slice_b_ready[1]),
    .result_data   (slice_result_data[1023:512]),
    .result_keep   (slice_result_keep[7:4]),
    .result_last   (slice_result_last[1]),
    .result_valid  (slice_result_valid[1]),
    .result_ready  (slice_result_ready[1]),
    .key_lo        (slice_key_lo[63:32]),
    .key_hi        (slice_key_hi[65:33]),
    .enable        (slice_enable[1]),
    .drained       (slice_drained[1]),
    .order_error_a (slice_order_error_a[1]),
    .order_error_b (slice_order_error_b[1]),
    .saturated     (slice_saturated[1]),
    .dropped_inc   (slice_dropped_inc[7:4]),
    .bist_start    (bist_start[1]),
    .bist_abort    (bist_abort[1]),
    .bist_done     (slice_bist_done[1]),
    .bist_fail     (slice_bist_fail[23:12]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[47:24]),
    .scan_out      (scan_out[47:24])
  );

  dcu_slice u_slice2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .a_data        (stream2_a_data),
    .a_count       (stream2_a_count),
    .a_last        (stream2_a_last),
    .a_valid       (stream2_a_valid),
    .a_ready       (slice_a_ready[2]),
    .b_data        (stream2_b_data),
    .b_count       (stream2_b_count),
    .b_last        (stream2_b_last),
    .b_valid       (stream2_b_valid),
    .b_ready       (slice_b_ready[2]),
    .result_data   (slice_result_data[1535:1024]),
    .result_keep   (slice_result_keep[11:8]),
    .result_last   (slice_result_last[2]),
    .result_valid  (slice_result_valid[2]),
    .result_ready  (slice_result_ready[2]),
    .key_lo        (slice_key_lo[95:64]),
    .key_hi        (slice_key_hi[98:66]),
    .enable        (slice_enable[2]),
    .drained       (slice_drained[2]),
    .order_error_a (slice_order_error_a[2]),
    .order_error_b (slice_order_error_b[2]),
    .saturated     (slice_saturated[2]),
    .dropped_inc   (slice_dropped_inc[11:8]),
    .bist_start    (bist_start[2]),
    .bist_abort    (bist_abort[2]),
    .bist_done     (slice_bist_done[2]),
    .bist_fail     (slice_bist_fail[35:24]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[71:48]),
    .scan_out      (scan_out[71:48])
  );

  dcu_slice u_slice3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .a_data        (stream3_a_data),
    .a_count       (stream3_a_count),
    .a_last        (stream3_a_last),
    .a_valid       (stream3_a_valid),
    .a_ready       (slice_a_ready[3]),
    .b_data        (stream3_b_data),
    .b_count       (stream3_b_count),
    .b_last        (stream3_b_last),
    .b_valid       (stream3_b_valid),
    .b_ready       (slice_b_ready[3]),
    .result_data   (slice_result_data[2047:1536]),
    .result_keep   (slice_result_keep[15:12]),
    .result_last   (slice_result_last[3]),
    .result_valid  (slice_result_valid[3]),
    .result_ready  (slice_result_ready[3]),
    .key_lo        (slice_key_lo[127:96]),
    .key_hi        (slice_key_hi[131:99]),
    .enable        (slice_enable[3]),
    .drained       (slice_drained[3]),
    .order_error_a (slice_order_error_a[3]),
    .order_error_b (slice_order_error_b[3]),
    .saturated     (slice_saturated[3]),
    .dropped_inc   (slice_dropped_inc[15:12]),
    .bist_start    (bist_start[3]),
    .bist_abort    (bist_abort[3]),
    .bist_done     (slice_bist_done[3]),
    .bist_fail     (slice_bist_fail[47:36]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[95:72]),
    .scan_out      (scan_out[95:72])
  );

  // STREAM READY
  // Gated with the synchronized reset, so that ready falls on the edge at which
  // the reset is asserted. The slices re-register the reset and their own ready
  // flops follow later, and a beat that a slice takes in between is cleared
  // with it while the source still holds it.
  assign stream0_a_ready = slice_a_ready[0] & stream_rst_n[0];
  assign stream0_b_ready = slice_b_ready[0] & stream_rst_n[0];
  assign stream1_a_ready = slice_a_ready[1] & stream_rst_n[1];
  assign stream1_b_ready = slice_b_ready[1] & stream_rst_n[1];
  assign stream2_a_ready = slice_a_ready[2] & stream_rst_n[2];
  assign stream2_b_ready = slice_b_ready[2] & stream_rst_n[2];
  assign stream3_a_ready = slice_a_ready[3] & stream_rst_n[3];
  assign stream3_b_ready = slice_b_ready[3] & stream_rst_n[3];

  // The chains of the top are stitched after synthesis.
  assign scan_out[103:96] = 8'd0;

  // RESULT CHAIN
  wire [2075:0] chain_beat;            // output of each stop
  wire [3:0]    chain_valid;
  wire [3:0]    chain_ready;

  dcu_chain_stop #(.INDEX(0)) u_stop0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .slice_data  (slice_result_data[511:0]),
    .slice_keep  (slice_result_keep[3:0]),
    .slice_last  (slice_result_last[0]),
    .slice_valid (slice_result_valid[0]),
    .slice_ready (slice_result_ready[0]),
    .up_beat     (519'd0),
    .up_valid    (1'b0),
    .up_ready    (),
    .down_beat   (chain_beat[518:0]),
    .down_valid  (chain_valid[0]),
    .down_ready  (chain_ready[0])
  );

  dcu_chain_stop #(.INDEX(1)) u_stop1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .slice_data  (slice_result_data[1023:512]),
    .slice_keep  (slice_result_keep[7:4]),
    .slice_last  (slice_result_last[1]),
    .slice_valid (slice_result_valid[1]),
    .slice_ready (slice_result_ready[1]),
    .up_beat     (chain_beat[518:0]),
    .up_valid    (chain_valid[0]),
    .up_ready    (chain_ready[0]),
    .down_beat   (chain_beat[1037:519]),
    .down_valid  (chain_valid[1]),
    .down_ready  (chain_ready[1])
  );

  dcu_chain_stop #(.INDEX(2)) u_stop2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .slice_data  (slice_result_data[1535:1024]),
    .slice_keep  (slice_result_keep[11:8]),
    .slice_last  (slice_result_last[2]),
    .slice_valid (slice_result_valid[2]),
    .slice_ready (slice_result_ready[2]),
    .up_beat     (chain_beat[1037:519]),
    .up_valid    (chain_valid[1]),
    .up_ready    (chain_ready[1]),
    .down_beat   (chain_beat[1556:1038]),
    .down_valid  (chain_valid[2]),
    .down_ready  (chain_ready[2])
  );

  dcu_chain_stop #(.INDEX(3)) u_stop3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .slice_data  (slice_result_data[2047:1536]),
    .slice_keep  (slice_result_keep[15:12]),
    .slice_last  (slice_result_last[3]),
    .slice_valid (slice_result_valid[3]),
    .slice_ready (slice_result_ready[3]),
    .up_beat     (chain_beat[1556:1038]),
    .up_valid    (chain_valid[2]),
    .up_ready    (chain_ready[2]),
    .down_beat   (chain_beat[2075:1557]),
    .down_valid  (chain_valid[3]),
    .down_ready  (chain_ready[3])
  );

  // OUTPUT BUFFER
  wire       count_valid;
  wire [1:0] count_slice;
  wire [2:0] count_distinct;
  wire [2:0] count_match;
  wire       buffer_bist_mode;
  wire [7:0] buffer_bist_ce;
  wire       buffer_bist_we;
  wire [7:0] buffer_bist_addr;
  wire       buffer_bist_data;
  wire [7:0] buffer_all_ones;
  wire [7:0] buffer_all_zeros;
  wire       buffer_bist_done;
  wire [7:0] buffer_bist_fail;

  dcu_out_buffer u_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .link_rst_n     (link_rst_n),
    .scan_en        (scan_en),
    .in_beat        (chain_beat[2075:1557]),
    .in_valid       (chain_valid[3]),
    .in_ready       (chain_ready[3]),
    .count_valid    (count_valid),
    .count_slice    (count_slice),
    .count_distinct (count_distinct),
    .count_match    (count_match),
    .result_data    (result_data),
    .result_keep    (result_keep),
    .result_slice   (result_slice),
    .result_last    (result_last),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .bist_mode      (buffer_bist_mode),
    .bist_ce        (buffer_bist_ce),
    .bist_we        (buffer_bist_we),
    .bist_addr      (buffer_bist_addr),
    .bist_data      (buffer_bist_data),
    .bist_all_ones  (buffer_all_ones),
    .bist_all_zeros (buffer_all_zeros)
  );

  dcu_march #(.MACROS(8), .SHORT(0)) u_march (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .start     (bist_start[4]),
    .abort     (bist_abort[4]),
    .active    (buffer_bist_mode),
    .macro_ce  (buffer_bist_ce),
    .we        (buffer_bist_we),
    .addr      (buffer_bist_addr),
    .data      (buffer_bist_data),
    .all_ones  (buffer_all_ones),
    .all_zeros (buffer_all_zeros),
    .done      (buffer_bist_done),
    .fail      (buffer_bist_fail)
  );

  // REGISTERS
  wire        access_valid;
  wire        access_write;
  wire [9:0]  access_addr;
  wire [31:0] access_wdata;
  wire [31:0] access_rdata;

  dcu_reg_bridge u_bridge (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_domain_rst_n),
    .reg_rst_pin_n(reg_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  dcu_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .drained        (slice_drained),
    .order_error_a  (slice_order_error_a),
    .order_error_b  (slice_order_error_b),
    .saturated      (slice_saturated),
    .dropped_inc    (slice_dropped_inc),
    .count_valid    (count_valid),
    .count_slice    (count_slice),
    .count_distinct (count_distinct),
    .count_match    (count_match),
    .enable         (slice_enable),
    .key_lo         (slice_key_lo),
    .key_hi         (slice_key_hi)
  );

  // TAP AND BIST CONTROL
  wire        tap_start;
  wire        tap_abort;
  wire        status_done;
  wire        status_pass;
  wire        status_aborted;
  wire [5:0]  status_index;
  wire [55:0] status_fail;

  dcu_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (test_mode),
    .bist_start     (tap_start),
    .bist_abort     (tap_abort),
    .status_done    (status_done),
    .status_pass    (status_pass),
    .status_aborted (status_aborted),
    .status_index   (status_index),
    .status_fail    (status_fail)
  );

  dcu_bist_ctrl u_bist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tap_start      (tap_start),
    .tap_abort      (tap_abort),
    .bist_start     (bist_start),
    .bist_abort     (bist_abort),
    .engine_done    ({buffer_bist_done, slice_bist_done}),
    .engine_fail    ({buffer_bist_fail, slice_bist_fail}),
    .status_done    (status_done),
    .status_pass    (status_pass),
    .status_aborted (status_aborted),
    .status_index   (status_index),
    .status_fail    (status_fail)
  );

endmodule
