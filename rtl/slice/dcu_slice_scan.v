// Ownership and segmented prefix of count, sum and source flags across the lanes.
module dcu_slice_scan #(
  parameter LANES = 8
) (
  input                       clk,
  input                       reset_n,
  input                       scan_en,
  input                       advance,
  input      [31:0]           key_lo,
  input      [32:0]           key_hi,

  // beat with boundaries
  input                       in_valid,
  input      [LANES*32-1:0]   in_key,
  input      [LANES*32-1:0]   in_value,
  input      [LANES-1:0]      in_from_b,
  input      [LANES-1:0]      in_lane_valid,
  input      [LANES-1:0]      in_start,
  input      [LANES-1:0]      in_close,
  input      [LANES-1:0]      in_first_end,
  input      [LANES-1:0]      in_last_lane,
  input                       in_carry_close,
  input                       in_continue,
  input                       in_single,
  input                       in_run_end,
  input      [31:0]           in_carry_key,

  // group totals so far at every lane
  output reg                  out_valid,
  output reg [LANES*32-1:0]   out_key,
  output reg [LANES*4-1:0]    out_count,
  output reg [LANES*35-1:0]   out_sum,
  output reg [LANES-1:0]      out_from_a,
  output reg [LANES-1:0]      out_from_b,
  output reg [LANES-1:0]      out_lane_emit,    // owned group closes at this lane, first group excluded
  output reg [4*LANES+7:0]    out_pick,         // first four results, per output slot
  output reg [2:0]            out_pick_count,
  output reg                  out_multiple,     // more than four results
  output reg [3:0]            out_first_count,
  output reg [34:0]           out_first_sum,
  output reg                  out_first_from_a,
  output reg                  out_first_from_b,
  output reg [3:0]            out_last_count,
  output reg [34:0]           out_last_sum,
  output reg                  out_last_from_a,
  output reg                  out_last_from_b,
  output reg                  out_has_records,
  output reg                  out_first_emit,   // owned first group closes in this beat
  output reg                  out_carry_emit,   // owned open group closes before lane 0
  output reg                  out_continue,
  output reg                  out_single,
  output reg                  out_run_end,
  output reg [31:0]           out_carry_key,
  output reg [LANES-1:0]      out_outside,      // records outside the range
  output                      busy
);

  // One level of the scan per stage. At eight lanes the third stage also
  // picks the totals of the first and last groups.
  localparam LEVELS = (LANES > 4) ? 3 : 2;
  localparam SIDE = 4 * LANES + 38;

  integer lane;

  // OWNERSHIP AND CLOSING GROUPS
  reg [LANES-1:0] owned;
  reg [LANES-1:0] lane_emit;
  reg             carry_owned;

  always @(*) begin
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      owned[lane] = (in_key[32*lane +: 32] >= key_lo) & ({1'b0, in_key[32*lane +: 32]} < key_hi);
      lane_emit[lane] = in_close[lane] & owned[lane] & ~in_first_end[lane];
    end
    carry_owned = (in_carry_key >= key_lo) & ({1'b0, in_carry_key} < key_hi);
  end

  // STAGES
  wire [LEVELS-1:1] stage_busy;

  genvar level;
  genvar lane_index;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : g_level
      localparam DISTANCE = 1 << level;

      reg  [LANES*4-1:0]  count;
      reg  [LANES*35-1:0] sum;
      reg  [LANES-1:0]    from_a;
      reg  [LANES-1:0]    from_b;
      reg  [LANES-1:0]    head;
      wire [LANES*4-1:0]  count_in;
      wire [LANES*35-1:0] sum_in;
      wire [LANES-1:0]    from_a_in;
      wire [LANES-1:0]    from_b_in;
      wire [LANES-1:0]    head_in;
      wire [LANES*32-1:0] key;
      wire [SIDE-1:0]     side;
      wire                valid;

      integer position;

      if (level == 0) begin : g_entry
        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin : g_lane
          assign count_in[4*lane_index +: 4] = {3'd0, in_lane_valid[lane_index]};
          assign sum_in[35*lane_index +: 35] = {3'd0, in_value[32*lane_index +: 32]};
        end
        assign from_a_in = in_lane_valid & ~in_from_b;
        assign from_b_in = in_lane_valid & in_from_b;
        assign head_in = in_start;
        assign key = in_key;
        assign side = {lane_emit, in_first_end, in_last_lane, in_lane_valid & ~owned,
                       (|(in_first_end & in_close)) & owned[0],
                       in_carry_close & carry_owned,
                       in_continue, in_single, in_run_end, in_carry_key, in_lane_valid[0]};
        assign valid = in_valid;
      end else begin : g_inner
        assign count_in = g_level[level-1].g_register.count_q;
        assign sum_in = g_level[level-1].g_register.sum_q;
        assign from_a_in = g_level[level-1].g_register.from_a_q;
        assign from_b_in = g_level[level-1].g_register.from_b_q;
        assign head_in = g_level[level-1].g_register.head_q;
        assign key = g_level[level-1].g_register.key_q;
        assign side = g_level[level-1].g_register.side_q;
        assign valid = g_level[level-1].g_register.valid_q;
      end

      // lanes run downwards so that lane - DISTANCE still holds the value before this level
      always @(*) begin
        count = count_in;
        sum = sum_in;
        from_a = from_a_in;
        from_b = from_b_in;
        head = head_in;
        for (position = LANES - 1; position >= DISTANCE; position = position - 1) begin
          if (!head[position]) begin
            count[4*position +: 4] = count[4*position +: 4] + count[4*(position-DISTANCE) +: 4];
            sum[35*position +: 35] = sum[35*position +: 35] + sum[35*(position-DISTANCE) +: 35];
            from_a[position] = from_a[position] | from_a[position-DISTANCE];
            from_b[position] = from_b[position] | from_b[position-DISTANCE];
            head[position] = head[position-DISTANCE];
          end
        end
      end

      wire stage_enable;
      wire stage_clk;

      assign stage_enable = (advance & valid) | ~reset_n;

      dcu_clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_enable),
        .scan_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      if (level < LEVELS - 1) begin : g_register
        reg                valid_q;
        reg [LANES*4-1:0]  count_q;
        reg [LANES*35-1:0] sum_q;
        reg [LANES-1:0]    from_a_q;
        reg [LANES-1:0]    from_b_q;
        reg [LANES-1:0]    head_q;
        reg [LANES*32-1:0] key_q;
        reg [SIDE-1:0]     side_q;

        always @(posedge clk) begin
          if (!reset_n) begin
            valid_q <= 1'b0;
          end else if (advance) begin
            valid_q <= valid;
          end
        end

        always @(posedge stage_clk) begin
          count_q <= count;
          sum_q <= sum;
          from_a_q <= from_a;
          from_b_q <= from_b;
          head_q <= head;
          key_q <= key;
          side_q <= side;
        end

        assign stage_busy[level+1] = valid_q;
      end else begin : g_output
        // FIRST AND LAST GROUP TOTALS
        reg [3:0]  first_count;
        reg [34:0] first_sum;
        reg        first_from_a;
        reg        first_from_b;
        reg [3:0]  last_count;
        reg [34:0] last_sum;
        reg        last_from_a;
        reg        last_from_b;

        integer total_lane;

        wire [LANES-1:0]   first_end;
        wire [LANES-1:0]   last_lane;
        wire [LANES+1:0]   emit;
        wire [4*LANES+7:0] pick;
        wire [2:0]         pick_count;
        wire               multiple;

        assign emit = {side[38+3*LANES +: LANES], side[37], side[36]};

        dcu_slice_pick #(
          .WIDTH (LANES + 2)
        ) u_pick (
          .mask     (emit),
          .pick     (pick),
          .count    (pick_count),
          .multiple (multiple)
        );

        assign first_end = side[38+2*LANES +: LANES];
        assign last_lane = side[38+LANES +: LANES];

        always @(*) begin
          first_count = 4'd0;
          first_sum = 35'd0;
          first_from_a = 1'b0;
          first_from_b = 1'b0;
          last_count = 4'd0;
          last_sum = 35'd0;
          last_from_a = 1'b0;
          last_from_b = 1'b0;
          for (total_lane = 0; total_lane < LANES; total_lane = total_lane + 1) begin
            first_count = first_count | (count[4*total_lane +: 4] & {4{first_end[total_lane]}});
            first_sum = first_sum | (sum[35*total_lane +: 35] & {35{first_end[total_lane]}});
            first_from_a = first_from_a | (from_a[total_lane] & first_end[total_lane]);
            first_from_b = first_from_b | (from_b[total_lane] & first_end[total_lane]);
            last_count = last_count | (count[4*total_lane +: 4] & {4{last_lane[total_lane]}});
            last_sum = last_sum | (sum[35*total_lane +: 35] & {35{last_lane[total_lane]}});
            last_from_a = last_from_a | (from_a[total_lane] & last_lane[total_lane]);
            last_from_b = last_from_b | (from_b[total_lane] & last_lane[total_lane]);
          end
        end

        always @(posedge clk) begin
          if (!reset_n) begin
            out_valid <= 1'b0;
          end else if (advance) begin
            out_valid <= valid;
          end
        end

        always @(posedge stage_clk) begin
          out_key <= key;
          out_count <= count;
          out_sum <= sum;
          out_from_a <= from_a;
          out_from_b <= from_b;
          out_lane_emit <= side[38+3*LANES +: LANES];
          out_pick <= pick;
          out_pick_count <= pick_count;
          out_multiple <= multiple;
          out_first_count <= first_count;
          out_first_sum <= first_sum;
          out_first_from_a <= first_from_a;
          out_first_from_b <= first_from_b;
          out_last_count <= last_count;
          out_last_sum <= last_sum;
          out_last_from_a <= last_from_a;
          out_last_from_b <= last_from_b;
          out_outside <= side[38 +: LANES];
          out_first_emit <= side[37];
          out_carry_emit <= side[36];
          out_continue <= side[35];
          out_single <= side[34];
          out_run_end <= side[33];
          out_carry_key <= side[32:1];
          out_has_records <= side[0];
        end
      end
    end
  endgenerate

  assign busy = (|stage_busy) | out_valid;

endmodule
