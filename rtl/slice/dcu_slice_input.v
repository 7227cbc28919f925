// Pin register, count normalization and order check of one input stream.
module dcu_slice_input (
  input          clk,
  input          reset_n,
  input          scan_en,
  input  [511:0] in_data,
  input  [3:0]   in_count,
  input          in_last,
  input          in_valid,
  output         in_ready,
  input          ready_next,    // room in staging and the drain rule, for the next cycle
  output         accept,
  output         beat_valid,
  output [511:0] beat_data,
  output [3:0]   beat_count,    // 0 to 8
  output         beat_last,
  output         order_error
);

  // READY AND PIN REGISTER
  reg         ready_q;
  reg         valid_q;
  reg [511:0] data_q;
  reg [3:0]   count_q;
  reg         last_q;

  assign in_ready = ready_q;
  assign accept = in_valid & ready_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      valid_q <= accept;
    end
  end

  wire pin_enable;
  wire pin_clk;

  assign pin_enable = accept | ~reset_n;

  dcu_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (pin_enable),
    .scan_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always @(posedge pin_clk) begin
    data_q <= in_data;
    count_q <= in_count;
    last_q <= in_last;
  end

  // COUNT NORMALIZATION
  reg [3:0] count_norm;

  always @(*) begin
    if (!last_q) begin
      count_norm = 4'd8;
    end else if (count_q > 4'd8) begin
      count_norm = 4'd8;
    end else begin
      count_norm = count_q;
    end
  end

  assign beat_valid = valid_q;
  assign beat_data = data_q;
  assign beat_count = count_norm;
  assign beat_last = last_q;

  // ORDER CHECK
  // The key compares are registered before they are combined, so the error
  // pulse comes two cycles after the beat is accepted.
  reg        previous_valid;
  reg [31:0] previous_key;
  reg [7:0]  descending_q;
  reg [7:0]  present_q;
  reg        check_q;
  reg        error_q;

  wire [7:0] descending;
  wire [7:0] present;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_order
      wire [31:0] key;
      wire [31:0] key_before;
      wire        has_before;

      assign key = data_q[64*lane+63:64*lane+32];
      assign present[lane] = count_norm > lane;

      if (lane == 0) begin : g_first
        assign key_before = previous_key;
        assign has_before = previous_valid;
      end else begin : g_rest
        assign key_before = data_q[64*lane-1:64*lane-32];
        assign has_before = 1'b1;
      end

      assign descending[lane] = has_before & (key < key_before);
    end
  endgenerate

  always @(posedge clk) begin
    if (!reset_n) begin
      previous_valid <= 1'b0;
      check_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      check_q <= valid_q;
      error_q <= check_q & (|(descending_q & present_q));
      if (valid_q) begin
        previous_valid <= ~last_q;
      end
    end
  end

  // A beat without last always holds eight records, so its last key is in lane 7.
  always @(posedge clk) begin
    if (valid_q) begin
      previous_key <= data_q[511:480];
    end
    descending_q <= descending;
    present_q <= present;
  end

  assign order_error = error_q;

endmodule
