// Result chain stop that merges the beats of one slice into the chain.
module dcu_chain_stop #(
  parameter INDEX = 0                  // slice above which the stop sits
) (
  input          clk,
  input          rst_n,
  input          scan_en,

  // SLICE LINK
  input  [511:0] slice_data,
  input  [3:0]   slice_keep,
  input          slice_last,
  input          slice_valid,
  output         slice_ready,

  // UPSTREAM
  input  [518:0] up_beat,              // {slice, last, keep, data}
  input          up_valid,
  output         up_ready,

  // DOWNSTREAM
  output [518:0] down_beat,
  output         down_valid,
  input          down_ready
);

  localparam [1:0] SLICE_ID = INDEX;

  genvar position;

  wire [516:0] local_beat;
  wire         local_valid;
  wire         local_valid_next;
  wire         local_take;

  // LOCAL SLICE
  dcu_skid_buffer #(.WIDTH(517)) u_local (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (slice_valid),
    .in_ready       (slice_ready),
    .in_data        ({slice_last, slice_keep, slice_data}),
    .out_valid      (local_valid),
    .out_valid_next (local_valid_next),
    .out_ready      (local_take),
    .out_data       (local_beat)
  );

  generate
    if (INDEX == 0) begin : g_first

      // West end of the chain
      assign down_beat = {SLICE_ID, local_beat};
      assign down_valid = local_valid;
      assign local_take = down_ready;
      assign up_ready = 1'b0;

    end else begin : g_merge

      reg  [1:0]   upstream_grants;      // upstream beats since the local slice was served
      reg  [1:0]   grants_next;
      reg          grant_local;
      reg  [8:0]   grant_select;         // copies of grant_local, one per 64 bits of the beat
      wire         grant_local_next;
      wire [518:0] grant_mask;
      wire [518:0] chain_beat;
      wire         chain_valid;
      wire         chain_valid_next;
      wire         chain_take;

      // UPSTREAM
      dcu_skid_buffer #(.WIDTH(519)) u_chain (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .in_valid       (up_valid),
        .in_ready       (up_ready),
        .in_data        (up_beat),
        .out_valid      (chain_valid),
        .out_valid_next (chain_valid_next),
        .out_ready      (chain_take),
        .out_data       (chain_beat)
      );

      // WEIGHTED ARBITER
      // The local slice gets one beat in INDEX + 1 while both inputs wait,
      // which gives each of the four slices a quarter of the output link.
      assign local_take = grant_local & down_ready;
      assign chain_take = ~grant_local & down_ready;

      always @(*) begin
        if (local_take) begin
          grants_next = 2'd0;
        end else if (chain_valid & chain_take & (upstream_grants != SLICE_ID)) begin
          grants_next = upstream_grants + 2'd1;
        end else begin
          grants_next = upstream_grants;
        end
      end

      // The grant steers 519 bits toward the next stop, so it is a flop. It is
      // formed a cycle ahead from the next state of both skid buffers and of
      // the grant count, and equals the grant of the cycle it drives.
      assign grant_local_next = local_valid_next & (~chain_valid_next | (grants_next == SLICE_ID));

      always @(posedge clk) begin
        if (!rst_n) begin
          upstream_grants <= 2'd0;
          grant_local <= 1'b0;
          grant_select <= 9'd0;
        end else begin
          upstream_grants <= grants_next;
          grant_local <= grant_local_next;
          grant_select <= {9{grant_local_next}};
        end
      end

      // OUTPUT SELECT
      // Each group of 64 bits takes the grant from its own copy.
      for (position = 0; position < 519; position = position + 1) begin : g_mask
        assign grant_mask[position] = grant_select[position / 64];
      end

      assign down_valid = local_valid | chain_valid;
      assign down_beat = ({SLICE_ID, local_beat} & grant_mask) | (chain_beat & ~grant_mask);

    end
  endgenerate

endmodule
