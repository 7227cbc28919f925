// Merge network of the slice, streams A and B into LANES records per cycle in key order.
module dcu_merge #(
  parameter LANES = 8
) (
  input                   clk,
  input                   rst_n,
  input                   a_valid,
  output                  a_ready,
  input  [511:0]          a_data,
  input  [3:0]            a_count,
  input                   a_last,
  input  [7:0]            a_owned,
  input                   b_valid,
  output                  b_ready,
  input  [511:0]          b_data,
  input  [3:0]            b_count,
  input                   b_last,
  input  [7:0]            b_owned,
  output                  m_valid,
  input                   m_ready,
  output [LANES*32-1:0]   m_key,
  output [LANES*32-1:0]   m_value,
  output [LANES-1:0]      m_from_b,
  output [LANES-1:0]      m_owned,
  output [LANES-1:0]      m_lane_valid,
  output                  m_run_end
);

  localparam ENTRY = 66;             // queue entry {run tag, owned, key, value}
  localparam WIDTH = LANES * 66;     // lane records {key, from_b, owned, value}

  // LANES CHECK
  // The module below does not exist, so elaboration stops on any other value.
  generate
    if (LANES != 4 && LANES != 8) begin : lanes_check
      dcu_merge_lanes_must_be_4_or_8 u_lanes_check ();
    end
  endgenerate

  // STREAMS
  wire [LANES-1:0]       a_head_valid;
  wire [LANES*ENTRY-1:0] a_head;
  wire [LANES-1:0]       a_dequeue;
  wire [1:0]             a_run_ends;
  wire                   a_hazard;
  wire [LANES-1:0]       b_head_valid;
  wire [LANES*ENTRY-1:0] b_head;
  wire [LANES-1:0]       b_dequeue;
  wire [1:0]             b_run_ends;
  wire                   b_hazard;
  wire                   finish;

  dcu_merge_stream #(
    .LANES (LANES)
  ) u_stream_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .beat_valid (a_valid),
    .beat_ready (a_ready),
    .beat_data  (a_data),
    .beat_count (a_count),
    .beat_last  (a_last),
    .beat_owned (a_owned),
    .dequeue    (a_dequeue),
    .finish     (finish),
    .head_valid (a_head_valid),
    .head_data  (a_head),
    .run_ends   (a_run_ends),
    .hazard     (a_hazard)
  );

  dcu_merge_stream #(
    .LANES (LANES)
  ) u_stream_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .beat_valid (b_valid),
    .beat_ready (b_ready),
    .beat_data  (b_data),
    .beat_count (b_count),
    .beat_last  (b_last),
    .beat_owned (b_owned),
    .dequeue    (b_dequeue),
    .finish     (finish),
    .head_valid (b_head_valid),
    .head_data  (b_head),
    .run_ends   (b_run_ends),
    .hazard     (b_hazard)
  );

  // RUN CONTROL
  reg               run_tag_q;
  reg               force_q;
  wire              advance;
  wire [LANES-1:0]  a_spent;
  wire [LANES-1:0]  b_spent;
  wire [LANES-1:0]  a_known;
  wire [LANES-1:0]  b_known;
  wire [LANES-1:0]  a_known_next;
  wire [LANES-1:0]  b_known_next;

  // A run closes when no head of either stream belongs to it and both streams
  // have delivered its last beat. In that same cycle the lanes already merge
  // the next run, since only its records can be at the heads. Both cases are
  // worked out side by side and finish picks one late.
  assign finish = advance & (&a_spent) & (&b_spent);

  wire a_ended = (a_run_ends != 2'd0);
  wire b_ended = (b_run_ends != 2'd0);

  // Lanes fire together or not at all. A lane with an empty queue on a stream
  // whose run is still open cannot know which record comes next, so every lane
  // waits for it. With out-of-order input the wait can deadlock against a full
  // queue, and force_q then lets the lanes fire without the missing records.
  wire fire_current = (&a_known) & (&b_known);
  wire fire_next    = (&a_known_next) & (&b_known_next);
  wire fire         = advance & (finish ? fire_next : fire_current);

  always @(posedge clk) begin
    if (!rst_n) begin
      run_tag_q <= 1'b0;
      force_q   <= 1'b0;
    end else begin
      run_tag_q <= run_tag_q ^ finish;
      force_q   <= a_hazard | b_hazard;
    end
  end

  // LANE LOOP
  // Lane i compares the head of A's queue i with the head of B's queue
  // LANES-1-i and dequeues the smaller one, ties going to A. Every run starts
  // both streams at queue 0 and every firing takes LANES records until the
  // last one of the run, so the lane pairs A's k-th next record with B's
  // (LANES-1-k)-th. The lane results are then the next LANES records of the
  // merge as a rotated bitonic sequence. A lane with neither head in the run
  // gives an empty lane.
  wire [LANES-1:0] lane_valid;
  wire [WIDTH-1:0] lane_record;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : loop
      localparam PARTNER = LANES - 1 - lane;

      wire [ENTRY-1:0] a_entry = a_head[lane*ENTRY +: ENTRY];
      wire [ENTRY-1:0] b_entry = b_head[PARTNER*ENTRY +: ENTRY];

      // heads of the current run and of the one after it
      wire a_current = a_head_valid[lane] & (a_entry[65] == run_tag_q);
      wire a_later   = a_head_valid[lane] & (a_entry[65] != run_tag_q);
      wire b_current = b_head_valid[PARTNER] & (b_entry[65] == run_tag_q);
      wire b_later   = b_head_valid[PARTNER] & (b_entry[65] != run_tag_q);

      wire a_first       = (a_entry[63:32] <= b_entry[63:32]);
      wire take_current  = a_current & (~b_current | a_first);
      wire take_later    = a_later & (~b_later | a_first);
      wire take_a        = finish ? take_later : take_current;
      wire a_live        = finish ? a_later : a_current;
      wire b_live        = finish ? b_later : b_current;

      assign a_spent[lane]          = a_later | (~a_head_valid[lane] & a_ended);
      assign b_spent[PARTNER]       = b_later | (~b_head_valid[PARTNER] & b_ended);
      assign a_known[lane]          = a_head_valid[lane] | a_ended | force_q;
      assign b_known[PARTNER]       = b_head_valid[PARTNER] | b_ended | force_q;
      assign a_known_next[lane]     = a_head_valid[lane] | a_run_ends[1] | force_q;
      assign b_known_next[PARTNER]  = b_head_valid[PARTNER] | b_run_ends[1] | force_q;
      assign a_dequeue[lane]        = fire & take_a;
      assign b_dequeue[PARTNER]     = fire & b_live & ~take_a;

      assign lane_valid[lane]           = a_live | b_live;
      assign lane_record[lane*66 +: 66] = take_a ? {a_entry[63:32], 1'b0, a_entry[64], a_entry[31:0]}
                                                 : {b_entry[63:32], 1'b1, b_entry[64], b_entry[31:0]};
    end
  endgenerate

  // LOOP REGISTER
  reg [LANES-1:0] loop_lane_valid_q;
  reg [WIDTH-1:0] loop_lanes_q;

  always @(posedge clk) begin
    if (!rst_n)
      loop_lane_valid_q <= {LANES{1'b0}};
    else if (advance)
      loop_lane_valid_q <= fire ? lane_valid : {LANES{1'b0}};
  end

  always @(posedge clk) begin
    if (advance)
      loop_lanes_q <= lane_record;
  end

  // HALF-MERGER
  // The run end joins the beat that leaves the loop register as the run
  // closes, or travels alone when that register is empty.
  wire             net_valid;
  wire             net_end;
  wire [LANES-1:0] net_lane_valid;
  wire [WIDTH-1:0] net_lanes;

  dcu_merge_network #(
    .LANES (LANES)
  ) u_network (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .in_valid       ((|loop_lane_valid_q) | finish),
    .in_end         (finish),
    .in_lane_valid  (loop_lane_valid_q),
    .in_lanes       (loop_lanes_q),
    .out_valid      (net_valid),
    .out_end        (net_end),
    .out_lane_valid (net_lane_valid),
    .out_lanes      (net_lanes)
  );

  // OUTPUT SKID
  // The spare register takes the beat that arrives while the output is held,
  // so m_ready reaches only these two registers and never the lane loop.
  reg             out_valid_q;
  reg             out_end_q;
  reg [LANES-1:0] out_lane_valid_q;
  reg [WIDTH-1:0] out_lanes_q;
  reg             spare_valid_q;
  reg             spare_end_q;
  reg [LANES-1:0] spare_lane_valid_q;
  reg [WIDTH-1:0] spare_lanes_q;

  assign advance = ~spare_valid_q;

  wire push       = advance & net_valid;
  wire hold       = out_valid_q & ~m_ready;
  wire load_spare = push & hold;
  wire load_out   = spare_valid_q ? m_ready : (push & ~hold);

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q        <= 1'b0;
      out_end_q          <= 1'b0;
      out_lane_valid_q   <= {LANES{1'b0}};
      spare_valid_q      <= 1'b0;
      spare_end_q        <= 1'b0;
      spare_lane_valid_q <= {LANES{1'b0}};
    end else begin
      out_valid_q   <= hold | push | spare_valid_q;
      spare_valid_q <= spare_valid_q ? ~m_ready : load_spare;
      if (load_out) begin
        out_end_q        <= spare_valid_q ? spare_end_q : net_end;
        out_lane_valid_q <= spare_valid_q ? spare_lane_valid_q : net_lane_valid;
      end
      if (load_spare) begin
        spare_end_q        <= net_end;
        spare_lane_valid_q <= net_lane_valid;
      end
    end
  end

  always @(posedge clk) begin
    if (load_out)
      out_lanes_q <= spare_valid_q ? spare_lanes_q : net_lanes;
    if (load_spare)
      spare_lanes_q <= net_lanes;
  end

  // MERGED BEAT
  genvar slot;
  generate
    for (slot = 0; slot < LANES; slot = slot + 1) begin : unpack
      assign m_key[slot*32 +: 32]   = out_lanes_q[slot*66+34 +: 32];
      assign m_from_b[slot]         = out_lanes_q[slot*66+33];
      assign m_owned[slot]          = out_lanes_q[slot*66+32];
      assign m_value[slot*32 +: 32] = out_lanes_q[slot*66 +: 32];
    end
  endgenerate

  assign m_valid      = out_valid_q;
  assign m_lane_valid = out_lane_valid_q;
  assign m_run_end    = out_end_q;

endmodule
