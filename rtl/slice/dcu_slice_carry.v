// Open group carried between beats, joined to the first group of each beat.
module dcu_slice_carry #(
  parameter LANES = 8
) (
  input                       clk,
  input                       reset_n,
  input                       scan_en,
  input                       advance,

  // group totals so far at every lane
  input                       in_valid,
  input      [LANES*32-1:0]   in_key,
  input      [LANES*4-1:0]    in_count,
  input      [LANES*35-1:0]   in_sum,
  input      [LANES-1:0]      in_from_a,
  input      [LANES-1:0]      in_from_b,
  input      [LANES-1:0]      in_lane_emit,
  input      [4*LANES+7:0]    in_pick,
  input      [2:0]            in_pick_count,
  input                       in_multiple,
  input      [3:0]            in_first_count,
  input      [34:0]           in_first_sum,
  input                       in_first_from_a,
  input                       in_first_from_b,
  input      [3:0]            in_last_count,
  input      [34:0]           in_last_sum,
  input                       in_last_from_a,
  input                       in_last_from_b,
  input                       in_has_records,
  input                       in_first_emit,
  input                       in_carry_emit,
  input                       in_continue,
  input                       in_single,
  input                       in_run_end,
  input      [31:0]           in_carry_key,
  input      [LANES-1:0]      in_outside,

  // results that may close in this beat
  output                      out_valid,
  output     [LANES+1:0]      out_emit,         // carry, first group, then lanes
  output     [4*LANES+7:0]    out_pick,
  output     [2:0]            out_pick_count,
  output                      out_multiple,
  output     [127:0]          out_carry_result,
  output     [127:0]          out_first_result,
  output     [LANES*72-1:0]   out_lane_result,  // key, match, 4-bit count, 35-bit sum
  output                      out_run_end,
  output     [LANES-1:0]      out_outside,
  output                      saturated
);

  // OPEN GROUP
  reg [30:0] carry_count;
  reg [63:0] carry_sum;
  reg        carry_from_a;
  reg        carry_from_b;

  // JOIN WITH THE FIRST GROUP
  // Only this add and the selects below sit in the loop. The key compare that
  // decides in_continue is made in the boundary stage.
  wire [31:0] count_total;
  wire        count_overflow;
  wire [30:0] joined_count;
  wire [63:0] joined_sum;
  wire        joined_from_a;
  wire        joined_from_b;

  assign count_total = {1'b0, carry_count} + {28'd0, in_first_count};
  assign count_overflow = count_total[31];
  assign joined_count = ~in_continue ? {27'd0, in_first_count} : (count_overflow ? 31'h7FFFFFFF : count_total[30:0]);
  assign joined_sum = in_continue ? carry_sum + {29'd0, in_first_sum} : {29'd0, in_first_sum};
  assign joined_from_a = (in_continue & carry_from_a) | in_first_from_a;
  assign joined_from_b = (in_continue & carry_from_b) | in_first_from_b;

  wire update;
  wire carry_enable;
  wire carry_clk;

  assign update = advance & in_valid & in_has_records;
  assign carry_enable = update | ~reset_n;

  dcu_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (carry_enable),
    .scan_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  // The carry is not cleared at the run end, because the next run's first beat
  // never continues it.
  always @(posedge carry_clk) begin
    if (in_single) begin
      carry_count <= joined_count;
      carry_sum <= joined_sum;
      carry_from_a <= joined_from_a;
      carry_from_b <= joined_from_b;
    end else begin
      carry_count <= {27'd0, in_last_count};
      carry_sum <= {29'd0, in_last_sum};
      carry_from_a <= in_last_from_a;
      carry_from_b <= in_last_from_b;
    end
  end

  // SATURATION PULSE
  reg saturated_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      saturated_q <= 1'b0;
    end else begin
      saturated_q <= advance & in_valid & in_continue & count_overflow;
    end
  end

  assign saturated = saturated_q;

  // CANDIDATE RESULTS
  assign out_valid = in_valid;
  assign out_emit = {in_lane_emit, in_first_emit, in_carry_emit};
  assign out_pick = in_pick;
  assign out_pick_count = in_pick_count;
  assign out_multiple = in_multiple;
  assign out_carry_result = {in_carry_key, carry_from_a & carry_from_b, carry_count, carry_sum};
  assign out_first_result = {in_key[31:0], joined_from_a & joined_from_b, joined_count, joined_sum};
  assign out_run_end = in_run_end;
  assign out_outside = in_outside;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      assign out_lane_result[72*lane +: 72] = {in_key[32*lane +: 32],
                                               in_from_a[lane] & in_from_b[lane],
                                               in_count[4*lane +: 4],
                                               in_sum[35*lane +: 35]};
    end
  endgenerate

endmodule
