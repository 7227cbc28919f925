// Compaction of closed groups, up to four results per cycle.
module dcu_slice_compact #(
  parameter LANES = 8
) (
  input                       clk,
  input                       reset_n,
  input                       scan_en,
  output                      advance,          // stages before this one move

  // results that may close in the incoming beat
  input                       in_valid,
  input      [LANES+1:0]      in_emit,          // carry, first group, then lanes
  input      [4*LANES+7:0]    in_pick,          // first four of in_emit, per output slot
  input      [2:0]            in_pick_count,
  input                       in_multiple,      // more than four results
  input      [127:0]          in_carry_result,
  input      [127:0]          in_first_result,
  input      [LANES*72-1:0]   in_lane_result,
  input                       in_run_end,
  input      [LANES-1:0]      in_outside,       // records outside the range

  // packed results, slot 0 first
  output reg                  out_valid,
  input                       out_ready,
  output reg [511:0]          out_result,
  output reg [2:0]            out_count,
  output reg                  out_run_end,
  output reg                  out_makes_row,    // the gather stage closes a row with these results

  output     [3:0]            dropped_inc,
  output                      busy
);

  localparam CANDIDATES = LANES + 2;

  // HELD BEAT
  // held_pick[k] marks the candidate that goes to output slot k. The picks are
  // worked out a cycle ahead and held in flops, so the wide output muxes start
  // from registers.
  reg                      held_valid;
  reg [CANDIDATES-1:0]     held_emit;
  reg [4*CANDIDATES-1:0]   held_pick;
  reg [2:0]                held_count;       // results going out this cycle
  reg                      held_multiple;    // more than four results left
  reg                      held_nothing;     // no result and no run end
  reg                      held_run_end;
  reg [127:0]              held_carry_result;
  reg [127:0]              held_first_result;
  reg [LANES*72-1:0]       held_lane_result;

  wire out_free;
  wire emit_now;
  wire finish;
  wire load;

  assign out_free = ~out_valid | out_ready;
  assign emit_now = held_valid & out_free & ~held_nothing;
  assign finish = held_valid & ~held_multiple & (out_free | held_nothing);
  assign advance = ~held_valid | finish;
  assign load = advance & in_valid;

  wire [CANDIDATES-1:0]   picked;
  wire [CANDIDATES-1:0]   remaining;
  wire [4*CANDIDATES-1:0] remaining_pick;
  wire [2:0]              remaining_count;
  wire                    remaining_multiple;

  assign picked = held_pick[0 +: CANDIDATES]
                | held_pick[CANDIDATES +: CANDIDATES]
                | held_pick[2*CANDIDATES +: CANDIDATES]
                | held_pick[3*CANDIDATES +: CANDIDATES];
  assign remaining = held_emit & ~picked;

  dcu_slice_pick #(
    .WIDTH (CANDIDATES)
  ) u_pick (
    .mask     (remaining),
    .pick     (remaining_pick),
    .count    (remaining_count),
    .multiple (remaining_multiple)
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
      held_emit <= {CANDIDATES{1'b0}};
      held_pick <= {(4*CANDIDATES){1'b0}};
      held_count <= 3'd0;
      held_multiple <= 1'b0;
      held_nothing <= 1'b1;
      held_run_end <= 1'b0;
    end else if (advance) begin
      held_valid <= in_valid;
      held_emit <= in_emit;
      held_pick <= in_pick;
      held_count <= in_pick_count;
      held_multiple <= in_multiple;
      held_nothing <= (in_emit == {CANDIDATES{1'b0}}) & ~in_run_end;
      held_run_end <= in_run_end;
    end else if (emit_now) begin
      held_emit <= remaining;
      held_pick <= remaining_pick;
      held_count <= remaining_count;
      held_multiple <= remaining_multiple;
    end
  end

  wire held_enable;
  wire held_clk;

  assign held_enable = load | ~reset_n;

  dcu_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_enable),
    .scan_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always @(posedge held_clk) begin
    held_carry_result <= in_carry_result;
    held_first_result <= in_first_result;
    held_lane_result <= in_lane_result;
  end

  // OUTPUT MUXES
  reg [128*CANDIDATES-1:0] candidate;
  reg [511:0]              selected;

  integer index;
  integer slot;

  always @(*) begin
    candidate[127:0] = held_carry_result;
    candidate[255:128] = held_first_result;
    for (index = 0; index < LANES; index = index + 1) begin
      candidate[128*(index+2) +: 128] = {held_lane_result[72*index+40 +: 32],
                                         held_lane_result[72*index+39],
                                         27'd0,
                                         held_lane_result[72*index+35 +: 4],
                                         29'd0,
                                         held_lane_result[72*index +: 35]};
    end

    selected = 512'd0;
    for (slot = 0; slot < 4; slot = slot + 1) begin
      for (index = 0; index < CANDIDATES; index = index + 1) begin
        selected[128*slot +: 128] = selected[128*slot +: 128]
                                  | (candidate[128*index +: 128] & {128{held_pick[CANDIDATES*slot+index]}});
      end
    end
  end

  // OUTPUT REGISTER
  wire out_enable;
  wire out_clk;

  assign out_enable = emit_now | ~reset_n;

  dcu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .scan_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else if (emit_now) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // row_fill follows the gather stage's fill as it will be once every
  // result sent so far is taken, so each output knows ahead whether it
  // closes a row.
  reg  [1:0] row_fill;

  wire       closing_run;
  wire [2:0] row_total;

  assign closing_run = held_run_end & ~held_multiple;
  assign row_total = {1'b0, row_fill} + held_count;

  always @(posedge clk) begin
    if (!reset_n) begin
      row_fill <= 2'd0;
    end else if (emit_now) begin
      row_fill <= closing_run ? 2'd0 : row_total[1:0];
    end
  end

  always @(posedge out_clk) begin
    out_result <= selected;
    out_count <= held_count;
    out_run_end <= closing_run;
    out_makes_row <= row_total[2] | closing_run;
  end

  // DROPPED RECORDS
  reg [3:0] dropped;
  reg [3:0] dropped_q;

  integer lane;

  always @(*) begin
    dropped = 4'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      dropped = dropped + {3'd0, in_outside[lane]};
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      dropped_q <= 4'd0;
    end else if (load) begin
      dropped_q <= dropped;
    end else begin
      dropped_q <= 4'd0;
    end
  end

  assign dropped_inc = dropped_q;
  assign busy = held_valid | out_valid;

endmodule
