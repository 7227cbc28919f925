// One DCU slice: two staged streams, merge, group reduction and result FIFO.
module dcu_slice #(
  parameter LANES = 8
) (
  input          clk,
  input          rst_n,           // synchronous, from the top's synchronizer

  // stream A
  input  [511:0] a_data,
  input  [3:0]   a_count,
  input          a_last,
  input          a_valid,
  output         a_ready,

  // stream B
  input  [511:0] b_data,
  input  [3:0]   b_count,
  input          b_last,
  input          b_valid,
  output         b_ready,

  // results to the top
  output [511:0] result_data,
  output [3:0]   result_keep,
  output         result_last,
  output         result_valid,
  input          result_ready,

  // range, control and status
  input  [31:0]  key_lo,
  input  [32:0]  key_hi,
  input          enable,
  output         drained,
  output         order_error_a,
  output         order_error_b,
  output         saturated,
  output [3:0]   dropped_inc,

  // BIST
  input          bist_start,
  input          bist_abort,
  output         bist_done,
  output [11:0]  bist_fail,

  // test
  input          test_mode,
  input          scan_en,
  input  [23:0]  scan_in,
  output [23:0]  scan_out
);

  // RESET AND RANGE
  // The reset is registered once here and used by every control flop,
  // the ready and valid flops at the ports included.
  reg        reset_n;
  reg [31:0] key_lo_q;
  reg [32:0] key_hi_q;

  always @(posedge clk) begin
    reset_n <= rst_n;
    key_lo_q <= key_lo;
    key_hi_q <= key_hi;
  end

  // Chains are stitched by the flow.
  assign scan_out = 24'd0;

  // BIST ENGINE
  wire        bist_active;
  wire [11:0] bist_ce;
  wire        bist_we;
  wire [7:0]  bist_addr;
  wire        bist_data;
  wire [11:0] bist_all_ones;
  wire [11:0] bist_all_zeros;

  dcu_march #(
    .MACROS (12),
    .SHORT  (12'h0FF)
  ) u_march (
    .clk       (clk),
    .rst_n     (reset_n),
    .start     (bist_start),
    .abort     (bist_abort),
    .active    (bist_active),
    .macro_ce  (bist_ce),
    .we        (bist_we),
    .addr      (bist_addr),
    .data      (bist_data),
    .all_ones  (bist_all_ones),
    .all_zeros (bist_all_zeros),
    .done      (bist_done),
    .fail      (bist_fail)
  );

  // INPUT STAGES
  wire         ready_a_next;
  wire         ready_b_next;
  wire         accept_a;
  wire         accept_b;
  wire         room_a_next;
  wire         room_b_next;
  wire         allow_a_next;
  wire         allow_b_next;
  wire         pin_a_valid;
  wire [511:0] pin_a_data;
  wire [3:0]   pin_a_count;
  wire         pin_a_last;
  wire         pin_b_valid;
  wire [511:0] pin_b_data;
  wire [3:0]   pin_b_count;
  wire         pin_b_last;

  assign ready_a_next = room_a_next & allow_a_next;
  assign ready_b_next = room_b_next & allow_b_next;

  dcu_slice_input u_input_a (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .in_data     (a_data),
    .in_count    (a_count),
    .in_last     (a_last),
    .in_valid    (a_valid),
    .in_ready    (a_ready),
    .ready_next  (ready_a_next),
    .accept      (accept_a),
    .beat_valid  (pin_a_valid),
    .beat_data   (pin_a_data),
    .beat_count  (pin_a_count),
    .beat_last   (pin_a_last),
    .order_error (order_error_a)
  );

  dcu_slice_input u_input_b (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .in_data     (b_data),
    .in_count    (b_count),
    .in_last     (b_last),
    .in_valid    (b_valid),
    .in_ready    (b_ready),
    .ready_next  (ready_b_next),
    .accept      (accept_b),
    .beat_valid  (pin_b_valid),
    .beat_data   (pin_b_data),
    .beat_count  (pin_b_count),
    .beat_last   (pin_b_last),
    .order_error (order_error_b)
  );

  // STAGING
  wire         staged_a_valid;
  wire         staged_a_ready;
  wire [511:0] staged_a_data;
  wire [3:0]   staged_a_count;
  wire         staged_a_last;
  wire         staging_a_empty;
  wire         staged_b_valid;
  wire         staged_b_ready;
  wire [511:0] staged_b_data;
  wire [3:0]   staged_b_count;
  wire         staged_b_last;
  wire         staging_b_empty;

  dcu_slice_staging u_staging_a (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .accept         (accept_a),
    .room_next      (room_a_next),
    .write_valid    (pin_a_valid),
    .write_data     (pin_a_data),
    .write_count    (pin_a_count),
    .write_last     (pin_a_last),
    .out_valid      (staged_a_valid),
    .out_ready      (staged_a_ready),
    .out_data       (staged_a_data),
    .out_count      (staged_a_count),
    .out_last       (staged_a_last),
    .empty          (staging_a_empty),
    .bist_mode      (bist_active),
    .bist_ce        (bist_ce[3:0]),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr[5:0]),
    .bist_data      (bist_data),
    .bist_all_ones  (bist_all_ones[3:0]),
    .bist_all_zeros (bist_all_zeros[3:0])
  );

  dcu_slice_staging u_staging_b (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .accept         (accept_b),
    .room_next      (room_b_next),
    .write_valid    (pin_b_valid),
    .write_data     (pin_b_data),
    .write_count    (pin_b_count),
    .write_last     (pin_b_last),
    .out_valid      (staged_b_valid),
    .out_ready      (staged_b_ready),
    .out_data       (staged_b_data),
    .out_count      (staged_b_count),
    .out_last       (staged_b_last),
    .empty          (staging_b_empty),
    .bist_mode      (bist_active),
    .bist_ce        (bist_ce[7:4]),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr[5:0]),
    .bist_data      (bist_data),
    .bist_all_ones  (bist_all_ones[7:4]),
    .bist_all_zeros (bist_all_zeros[7:4])
  );

  // MERGE
  // Ownership is checked after the merge, once per lane, so the merge is
  // given every record as owned and its m_owned is left unused.
  wire                 merged_valid;
  wire                 merged_ready;
  wire [LANES*32-1:0]  merged_key;
  wire [LANES*32-1:0]  merged_value;
  wire [LANES-1:0]     merged_from_b;
  wire [LANES-1:0]     merged_lane_valid;
  wire                 merged_run_end;

  dcu_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk          (clk),
    .rst_n        (reset_n),
    .a_valid      (staged_a_valid),
    .a_ready      (staged_a_ready),
    .a_data       (staged_a_data),
    .a_count      (staged_a_count),
    .a_last       (staged_a_last),
    .a_owned      (8'hFF),
    .b_valid      (staged_b_valid),
    .b_ready      (staged_b_ready),
    .b_data       (staged_b_data),
    .b_count      (staged_b_count),
    .b_last       (staged_b_last),
    .b_owned      (8'hFF),
    .m_valid      (merged_valid),
    .m_ready      (merged_ready),
    .m_key        (merged_key),
    .m_value      (merged_value),
    .m_from_b     (merged_from_b),
    .m_owned      (),
    .m_lane_valid (merged_lane_valid),
    .m_run_end    (merged_run_end)
  );

  // BOUNDARY DETECTION
  wire                advance;
  wire                bounded_valid;
  wire [LANES*32-1:0] bounded_key;
  wire [LANES*32-1:0] bounded_value;
  wire [LANES-1:0]    bounded_from_b;
  wire [LANES-1:0]    bounded_lane_valid;
  wire [LANES-1:0]    bounded_start;
  wire [LANES-1:0]    bounded_close;
  wire [LANES-1:0]    bounded_first_end;
  wire [LANES-1:0]    bounded_last_lane;
  wire                bounded_carry_close;
  wire                bounded_continue;
  wire                bounded_single;
  wire                bounded_run_end;
  wire [31:0]         bounded_carry_key;
  wire                open_group;

  dcu_slice_boundary #(
    .LANES (LANES)
  ) u_boundary (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .m_valid         (merged_valid),
    .m_ready         (merged_ready),
    .m_key           (merged_key),
    .m_value         (merged_value),
    .m_from_b        (merged_from_b),
    .m_lane_valid    (merged_lane_valid),
    .m_run_end       (merged_run_end),
    .out_valid       (bounded_valid),
    .out_key         (bounded_key),
    .out_value       (bounded_value),
    .out_from_b      (bounded_from_b),
    .out_lane_valid  (bounded_lane_valid),
    .out_start       (bounded_start),
    .out_close       (bounded_close),
    .out_first_end   (bounded_first_end),
    .out_last_lane   (bounded_last_lane),
    .out_carry_close (bounded_carry_close),
    .out_continue    (bounded_continue),
    .out_single      (bounded_single),
    .out_run_end     (bounded_run_end),
    .out_carry_key   (bounded_carry_key),
    .open_group      (open_group)
  );

  // SEGMENTED SCAN
  wire                scanned_valid;
  wire [LANES*32-1:0] scanned_key;
  wire [LANES*4-1:0]  scanned_count;
  wire [LANES*35-1:0] scanned_sum;
  wire [LANES-1:0]    scanned_from_a;
  wire [LANES-1:0]    scanned_from_b;
  wire [LANES-1:0]    scanned_lane_emit;
  wire [4*LANES+7:0]  scanned_pick;
  wire [2:0]          scanned_pick_count;
  wire                scanned_multiple;
  wire [3:0]          scanned_first_count;
  wire [34:0]         scanned_first_sum;
  wire                scanned_first_from_a;
  wire                scanned_first_from_b;
  wire [3:0]          scanned_last_count;
  wire [34:0]         scanned_last_sum;
  wire                scanned_last_from_a;
  wire                scanned_last_from_b;
  wire                scanned_has_records;
  wire                scanned_first_emit;
  wire                scanned_carry_emit;
  wire                scanned_continue;
  wire                scanned_single;
  wire                scanned_run_end;
  wire [31:0]         scanned_carry_key;
  wire [LANES-1:0]    scanned_outside;
  wire                scan_busy;

  dcu_slice_scan #(
    .LANES (LANES)
  ) u_scan (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .key_lo           (key_lo_q),
    .key_hi           (key_hi_q),
    .in_valid         (bounded_valid),
    .in_key           (bounded_key),
    .in_value         (bounded_value),
    .in_from_b        (bounded_from_b),
    .in_lane_valid    (bounded_lane_valid),
    .in_start         (bounded_start),
    .in_close         (bounded_close),
    .in_first_end     (bounded_first_end),
    .in_last_lane     (bounded_last_lane),
    .in_carry_close   (bounded_carry_close),
    .in_continue      (bounded_continue),
    .in_single        (bounded_single),
    .in_run_end       (bounded_run_end),
    .in_carry_key     (bounded_carry_key),
    .out_valid        (scanned_valid),
    .out_key          (scanned_key),
    .out_count        (scanned_count),
    .out_sum          (scanned_sum),
    .out_from_a       (scanned_from_a),
    .out_from_b       (scanned_from_b),
    .out_lane_emit    (scanned_lane_emit),
    .out_pick         (scanned_pick),
    .out_pick_count   (scanned_pick_count),
    .out_multiple     (scanned_multiple),
    .out_first_count  (scanned_first_count),
    .out_first_sum    (scanned_first_sum),
    .out_first_from_a (scanned_first_from_a),
    .out_first_from_b (scanned_first_from_b),
    .out_last_count   (scanned_last_count),
    .out_last_sum     (scanned_last_sum),
    .out_last_from_a  (scanned_last_from_a),
    .out_last_from_b  (scanned_last_from_b),
    .out_has_records  (scanned_has_records),
    .out_first_emit   (scanned_first_emit),
    .out_carry_emit   (scanned_carry_emit),
    .out_continue     (scanned_continue),
    .out_single       (scanned_single),
    .out_run_end      (scanned_run_end),
    .out_carry_key    (scanned_carry_key),
    .out_outside      (scanned_outside),
    .busy             (scan_busy)
  );

  // CARRY
  wire                closing_valid;
  wire [LANES+1:0]    closing_emit;
  wire [4*LANES+7:0]  closing_pick;
  wire [2:0]          closing_pick_count;
  wire                closing_multiple;
  wire [127:0]        closing_carry_result;
  wire [127:0]        closing_first_result;
  wire [LANES*72-1:0] closing_lane_result;
  wire                closing_run_end;
  wire [LANES-1:0]    closing_outside;

  dcu_slice_carry #(
    .LANES (LANES)
  ) u_carry (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .in_valid         (scanned_valid),
    .in_key           (scanned_key),
    .in_count         (scanned_count),
    .in_sum           (scanned_sum),
    .in_from_a        (scanned_from_a),
    .in_from_b        (scanned_from_b),
    .in_lane_emit     (scanned_lane_emit),
    .in_pick          (scanned_pick),
    .in_pick_count    (scanned_pick_count),
    .in_multiple      (scanned_multiple),
    .in_first_count   (scanned_first_count),
    .in_first_sum     (scanned_first_sum),
    .in_first_from_a  (scanned_first_from_a),
    .in_first_from_b  (scanned_first_from_b),
    .in_last_count    (scanned_last_count),
    .in_last_sum      (scanned_last_sum),
    .in_last_from_a   (scanned_last_from_a),
    .in_last_from_b   (scanned_last_from_b),
    .in_has_records   (scanned_has_records),
    .in_first_emit    (scanned_first_emit),
    .in_carry_emit    (scanned_carry_emit),
    .in_continue      (scanned_continue),
    .in_single        (scanned_single),
    .in_run_end       (scanned_run_end),
    .in_carry_key     (scanned_carry_key),
    .in_outside       (scanned_outside),
    .out_valid        (closing_valid),
    .out_emit         (closing_emit),
    .out_pick         (closing_pick),
    .out_pick_count   (closing_pick_count),
    .out_multiple     (closing_multiple),
    .out_carry_result (closing_carry_result),
    .out_first_result (closing_first_result),
    .out_lane_result  (closing_lane_result),
    .out_run_end      (closing_run_end),
    .out_outside      (closing_outside),
    .saturated        (saturated)
  );

  // COMPACTION
  wire         packed_valid;
  wire         packed_ready;
  wire [511:0] packed_result;
  wire [2:0]   packed_count;
  wire         packed_run_end;
  wire         packed_makes_row;
  wire         compact_busy;

  dcu_slice_compact #(
    .LANES (LANES)
  ) u_compact (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .in_valid        (closing_valid),
    .in_emit         (closing_emit),
    .in_pick         (closing_pick),
    .in_pick_count   (closing_pick_count),
    .in_multiple     (closing_multiple),
    .in_carry_result (closing_carry_result),
    .in_first_result (closing_first_result),
    .in_lane_result  (closing_lane_result),
    .in_run_end      (closing_run_end),
    .in_outside      (closing_outside),
    .out_valid       (packed_valid),
    .out_ready       (packed_ready),
    .out_result      (packed_result),
    .out_count       (packed_count),
    .out_run_end     (packed_run_end),
    .out_makes_row   (packed_makes_row),
    .dropped_inc     (dropped_inc),
    .busy            (compact_busy)
  );

  // GATHER
  wire         row_valid;
  wire         row_drain;
  wire [511:0] row_data;
  wire         row_last;
  wire         gather_busy;

  dcu_slice_gather u_gather (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .in_valid     (packed_valid),
    .in_ready     (packed_ready),
    .in_result    (packed_result),
    .in_count     (packed_count),
    .in_run_end   (packed_run_end),
    .in_makes_row (packed_makes_row),
    .row_valid    (row_valid),
    .row_drain    (row_drain),
    .row_data     (row_data),
    .row_last     (row_last),
    .busy         (gather_busy)
  );

  // RESULT FIFO AND LINK
  wire fifo_empty;

  dcu_slice_result_fifo u_result_fifo (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .row_valid      (row_valid),
    .row_drain      (row_drain),
    .row_data       (row_data),
    .row_last       (row_last),
    .result_data    (result_data),
    .result_keep    (result_keep),
    .result_last    (result_last),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .empty          (fifo_empty),
    .bist_mode      (bist_active),
    .bist_ce        (bist_ce[11:8]),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_all_ones  (bist_all_ones[11:8]),
    .bist_all_zeros (bist_all_zeros[11:8])
  );

  // ENABLE AND DRAIN
  wire pipeline_empty;

  assign pipeline_empty = staging_a_empty
                        & staging_b_empty
                        & ~open_group
                        & ~bounded_valid
                        & ~scan_busy
                        & ~compact_busy
                        & ~gather_busy
                        & fifo_empty;

  dcu_slice_drain u_drain (
    .clk            (clk),
    .reset_n        (reset_n),
    .enable         (enable),
    .ready_a        (a_ready),
    .accept_a       (accept_a),
    .last_a         (a_last),
    .ready_b        (b_ready),
    .accept_b       (accept_b),
    .last_b         (b_last),
    .pin_a_valid    (pin_a_valid),
    .pin_a_last     (pin_a_last),
    .pin_b_valid    (pin_b_valid),
    .pin_b_last     (pin_b_last),
    .allow_a_next   (allow_a_next),
    .allow_b_next   (allow_b_next),
    .merge_take_a   (staged_a_valid & staged_a_ready),
    .merge_last_a   (staged_a_last),
    .merge_take_b   (staged_b_valid & staged_b_ready),
    .merge_last_b   (staged_b_last),
    .merge_run_end  (merged_valid & merged_ready & merged_run_end),
    .pipeline_empty (pipeline_empty),
    .drained        (drained)
  );

endmodule
