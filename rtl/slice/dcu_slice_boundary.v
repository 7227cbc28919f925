// Group boundaries of the merged records, one beat per cycle.
module dcu_slice_boundary #(
  parameter LANES = 8
) (
  input                       clk,
  input                       reset_n,
  input                       scan_en,
  input                       advance,

  // merged beat
  input                       m_valid,
  output                      m_ready,
  input      [LANES*32-1:0]   m_key,
  input      [LANES*32-1:0]   m_value,
  input      [LANES-1:0]      m_from_b,
  input      [LANES-1:0]      m_lane_valid,
  input                       m_run_end,

  // registered beat with its boundaries
  output reg                  out_valid,
  output reg [LANES*32-1:0]   out_key,
  output reg [LANES*32-1:0]   out_value,
  output reg [LANES-1:0]      out_from_b,
  output reg [LANES-1:0]      out_lane_valid,
  output reg [LANES-1:0]      out_start,        // lane starts a group
  output reg [LANES-1:0]      out_close,        // group ends at this lane within the beat
  output reg [LANES-1:0]      out_first_end,    // last lane of the beat's first group
  output reg [LANES-1:0]      out_last_lane,    // last valid lane
  output reg                  out_carry_close,  // open group ends before lane 0
  output reg                  out_continue,     // open group runs on into lane 0
  output reg                  out_single,       // first group is also the last one
  output reg                  out_run_end,
  output reg [31:0]           out_carry_key,
  output                      open_group
);

  // PREVIOUS RECORD OF THE RUN
  reg        previous_valid;
  reg [31:0] previous_key;

  wire take;

  assign m_ready = advance;
  assign take = m_valid & advance;
  assign open_group = previous_valid;

  // BOUNDARIES
  reg [LANES-1:0] start;
  reg [LANES-1:0] last_lane;
  reg [LANES-1:0] later_start;
  reg [LANES-1:0] close;
  reg [LANES-1:0] first_end;
  reg [LANES-1:0] no_start_yet;
  reg [31:0]      last_key;
  reg             carry_close;
  reg             continue_group;

  integer lane;

  // lanes 1 to last set, the lanes whose start flags end the first group
  function [LANES-1:0] mask_to;
    input integer last;
    integer position;
    begin
      for (position = 0; position < LANES; position = position + 1) begin
        mask_to[position] = (position >= 1) && (position <= last);
      end
    end
  endfunction

  always @(*) begin
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (lane == 0) begin
        start[lane] = m_lane_valid[0] & (~previous_valid | (m_key[31:0] != previous_key));
      end else begin
        start[lane] = m_lane_valid[lane] & (m_key[32*lane +: 32] != m_key[32*(lane-1) +: 32]);
      end
    end

    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (lane == LANES - 1) begin
        last_lane[lane] = m_lane_valid[lane];
        later_start[lane] = 1'b0;
      end else begin
        last_lane[lane] = m_lane_valid[lane] & ~m_lane_valid[lane+1];
        later_start[lane] = start[lane+1];
      end
      close[lane] = later_start[lane] | (last_lane[lane] & m_run_end);
    end

    for (lane = 0; lane < LANES; lane = lane + 1) begin
      no_start_yet[lane] = ~|(start & mask_to(lane));
      first_end[lane] = m_lane_valid[lane] & no_start_yet[lane] & (last_lane[lane] | later_start[lane]);
    end

    carry_close = previous_valid & (start[0] | (~m_lane_valid[0] & m_run_end));
    continue_group = previous_valid & m_lane_valid[0] & ~start[0];

    last_key = 32'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      last_key = last_key | (m_key[32*lane +: 32] & {32{last_lane[lane]}});
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      previous_valid <= 1'b0;
    end else if (take) begin
      if (m_run_end) begin
        previous_valid <= 1'b0;
      end else if (m_lane_valid[0]) begin
        previous_valid <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (take & m_lane_valid[0]) begin
      previous_key <= last_key;
    end
  end

  // STAGE REGISTER
  wire stage_enable;
  wire stage_clk;

  assign stage_enable = take | ~reset_n;

  dcu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .scan_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= m_valid;
    end
  end

  always @(posedge stage_clk) begin
    out_key <= m_key;
    out_value <= m_value;
    out_from_b <= m_from_b;
    out_lane_valid <= m_lane_valid;
    out_start <= start;
    out_close <= close;
    out_first_end <= first_end;
    out_last_lane <= last_lane;
    out_carry_close <= carry_close;
    out_continue <= continue_group;
    out_single <= no_start_yet[LANES-1];
    out_run_end <= m_run_end;
    out_carry_key <= previous_key;
  end

endmodule
