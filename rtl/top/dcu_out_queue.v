// Four-beat queue behind a head register that drives the output link.
module dcu_out_queue (
  input          clk,
  input          rst_n,
  input          scan_en,

  input  [518:0] push_beat,            // {slice, last, keep, data}
  input          push_valid,           // never while all four entries are full

  output [518:0] out_beat,
  output         out_valid,
  input          out_ready
);

  reg  [3:0]    entry_valid;
  reg  [3:0]    write_select;          // one-hot
  reg  [3:0]    read_select;           // one-hot, entry copied in the head
  reg           head_valid;
  reg  [518:0]  head_beat;
  reg  [518:0]  next_beat;

  wire [2075:0] entry_beat;            // entry 3 in the upper bits
  wire [3:0]    next_select;
  wire          next_valid;
  wire          take;
  wire          head_clk;

  // HANDSHAKE
  // The head holds a copy of the oldest entry, so a push never depends on the
  // link. out_ready comes from the pin late in the cycle and only reaches the
  // flags, the read pointer and the head's data select. The head's clock gate
  // is clocked early in the cycle and would not meet the pin's budget.
  assign take = head_valid & out_ready;
  assign next_select = {read_select[2:0], read_select[3]};
  assign next_valid = |(entry_valid & next_select);

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 4'd0;
      write_select <= 4'd1;
      read_select <= 4'd1;
      head_valid <= 1'b0;
    end else begin
      entry_valid <= (entry_valid & ~({4{take}} & read_select)) | ({4{push_valid}} & write_select);
      if (push_valid) begin
        write_select <= {write_select[2:0], write_select[3]};
      end
      if (take) begin
        read_select <= next_select;
      end
      head_valid <= push_valid | (head_valid & (~out_ready | next_valid));
    end
  end

  // ENTRIES
  genvar index;

  generate
    for (index = 0; index < 4; index = index + 1) begin : g_entry

      reg  [518:0] beat;
      wire         entry_clk;

      dcu_clock_gate u_gate (
        .clk         (clk),
        .enable      ((push_valid & write_select[index]) | ~rst_n),
        .scan_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        beat <= push_beat;
      end

      assign entry_beat[519 * index + 518:519 * index] = beat;

    end
  endgenerate

  // HEAD REGISTER
  // With the queue empty next_valid is 0, so one select serves both the
  // refill after a take and the load of a beat into an empty queue. The gate
  // opens whenever a beat could follow the head, and a head that is not taken
  // reloads itself.
  integer entry;
  wire    head_hold;
  wire    head_enable;

  always @(*) begin
    next_beat = 519'd0;
    for (entry = 0; entry < 4; entry = entry + 1) begin
      next_beat = next_beat | ({519{next_select[entry]}} & entry_beat[519 * entry +: 519]);
    end
  end

  assign head_hold = head_valid & ~out_ready;
  assign head_enable = push_valid | (head_valid & next_valid) | ~rst_n;

  dcu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .scan_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    if (head_hold) begin
      head_beat <= head_beat;
    end else begin
      head_beat <= next_valid ? next_beat : push_beat;
    end
  end

  assign out_beat = head_beat;
  assign out_valid = head_valid;

endmodule
