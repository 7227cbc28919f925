// Bitonic half-merger that puts the lane outputs of the merge in key order.
module dcu_merge_network #(
  parameter LANES = 8
) (
  input                  clk,
  input                  rst_n,
  input                  advance,
  input                  in_valid,
  input                  in_end,
  input  [LANES-1:0]     in_lane_valid,
  input  [LANES*66-1:0]  in_lanes,       // per lane {key, from_b, owned, value}
  output                 out_valid,
  output                 out_end,
  output [LANES-1:0]     out_lane_valid,
  output [LANES*66-1:0]  out_lanes
);

  localparam LEVELS = (LANES == 8) ? 3 : 2;
  localparam WIDTH  = LANES * 66;

  // LEVEL WIRING
  // Every level but the last ends in a register. The last one feeds the
  // output register of the merge.
  wire [LEVELS-1:0]       level_in_valid;
  wire [LEVELS-1:0]       level_in_end;
  wire [LEVELS*LANES-1:0] level_in_lane_valid;
  wire [LEVELS*WIDTH-1:0] level_in;
  wire [LEVELS*LANES-1:0] level_out_lane_valid;
  wire [LEVELS*WIDTH-1:0] level_out;

  assign level_in_valid[0]               = in_valid;
  assign level_in_end[0]                 = in_end;
  assign level_in_lane_valid[0 +: LANES] = in_lane_valid;
  assign level_in[0 +: WIDTH]            = in_lanes;

  genvar level;
  genvar lane;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : stage
      localparam DISTANCE = LANES >> (level + 1);

      // COMPARE-EXCHANGE
      for (lane = 0; lane < LANES; lane = lane + 1) begin : pair
        if ((lane / DISTANCE) % 2 == 0) begin : exchange
          dcu_merge_exchange u_exchange (
            .lower_valid (level_in_lane_valid[level*LANES + lane]),
            .lower       (level_in[level*WIDTH + lane*66 +: 66]),
            .upper_valid (level_in_lane_valid[level*LANES + lane + DISTANCE]),
            .upper       (level_in[level*WIDTH + (lane+DISTANCE)*66 +: 66]),
            .low_valid   (level_out_lane_valid[level*LANES + lane]),
            .low         (level_out[level*WIDTH + lane*66 +: 66]),
            .high_valid  (level_out_lane_valid[level*LANES + lane + DISTANCE]),
            .high        (level_out[level*WIDTH + (lane+DISTANCE)*66 +: 66])
          );
        end
      end

      // PIPELINE REGISTER
      if (level < LEVELS - 1) begin : register
        reg              valid_q;
        reg              end_q;
        reg [LANES-1:0]  lane_valid_q;
        reg [WIDTH-1:0]  lanes_q;

        always @(posedge clk) begin
          if (!rst_n) begin
            valid_q      <= 1'b0;
            end_q        <= 1'b0;
            lane_valid_q <= {LANES{1'b0}};
          end else if (advance) begin
            valid_q      <= level_in_valid[level];
            end_q        <= level_in_end[level];
            lane_valid_q <= level_out_lane_valid[level*LANES +: LANES];
          end
        end

        always @(posedge clk) begin
          if (advance)
            lanes_q <= level_out[level*WIDTH +: WIDTH];
        end

        assign level_in_valid[level+1]                       = valid_q;
        assign level_in_end[level+1]                         = end_q;
        assign level_in_lane_valid[(level+1)*LANES +: LANES] = lane_valid_q;
        assign level_in[(level+1)*WIDTH +: WIDTH]            = lanes_q;
      end
    end
  endgenerate

  assign out_valid      = level_in_valid[LEVELS-1];
  assign out_end        = level_in_end[LEVELS-1];
  assign out_lane_valid = level_out_lane_valid[(LEVELS-1)*LANES +: LANES];
  assign out_lanes      = level_out[(LEVELS-1)*WIDTH +: WIDTH];

endmodule
