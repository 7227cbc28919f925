// Gathers results into rows of four and closes a row at every run end.
module dcu_slice_gather (
  input              clk,
  input              reset_n,
  input              scan_en,

  // packed results from compaction
  input              in_valid,
  output             in_ready,
  input      [511:0] in_result,
  input      [2:0]   in_count,
  input              in_run_end,
  input              in_makes_row,   // these results close a row

  // whole rows
  output reg         row_valid,
  input              row_drain,
  output reg [511:0] row_data,
  output reg         row_last,

  output             busy
);

  // ROW IN PROGRESS
  // Incoming result k goes to slot (fill + k) mod 4. The slot decode of fill is
  // kept in flops beside it, because each select bit fans out to 128 muxes.
  reg [1:0]  fill;
  reg [3:0]  below_fill;     // slot j holds a result of this row
  reg [15:0] source;         // one-hot per slot: the incoming result it takes
  reg        pending_last;   // closing row still to go after a full row at the run end

  wire       row_free;
  wire       take;
  wire       flush;
  wire [2:0] total;
  wire       full;
  wire       new_row;
  wire [3:0] counted;        // incoming results present, as a thermometer
  reg  [1:0] fill_next;
  reg  [3:0] below_next;
  reg  [15:0] source_next;

  // Results that close a row are taken when the row register is empty or
  // drains in this cycle. The FIFO decides the drain from its own flops only.
  assign row_free = ~row_valid | row_drain;
  assign in_ready = ~pending_last & (row_free | ~in_makes_row);
  assign take = in_valid & in_ready;
  assign flush = pending_last & row_free;
  assign total = {1'b0, fill} + in_count;
  assign full = total[2];
  assign new_row = flush | (take & (full | in_run_end));
  assign counted = {in_count > 3'd3, in_count > 3'd2, in_count > 3'd1, in_count > 3'd0};

  integer slot_index;
  integer result_index;

  always @(*) begin
    if (flush) begin
      fill_next = 2'd0;
    end else if (take & (full | ~in_run_end)) begin
      fill_next = total[1:0];
    end else if (take) begin
      fill_next = 2'd0;
    end else begin
      fill_next = fill;
    end

    for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin
      below_next[slot_index] = slot_index < fill_next;
      for (result_index = 0; result_index < 4; result_index = result_index + 1) begin
        source_next[4*slot_index+result_index] = ((slot_index - {30'd0, fill_next}) & 3) == result_index;
      end
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      fill <= 2'd0;
      below_fill <= 4'd0;
      source <= 16'h8421;
      pending_last <= 1'b0;
    end else begin
      fill <= fill_next;
      below_fill <= below_next;
      source <= source_next;
      if (flush) begin
        pending_last <= 1'b0;
      end else if (take & full) begin
        pending_last <= in_run_end;
      end
    end
  end

  // SLOTS
  wire [511:0] out_data;

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
      reg  [127:0] data;
      wire [127:0] rotated;
      wire         present;
      wire         load;
      wire         slot_enable;
      wire         slot_clk;

      assign rotated = ({128{source[4*slot]}} & in_result[127:0])
                     | ({128{source[4*slot+1]}} & in_result[255:128])
                     | ({128{source[4*slot+2]}} & in_result[383:256])
                     | ({128{source[4*slot+3]}} & in_result[511:384]);
      assign present = |(source[4*slot +: 4] & counted);

      // a slot below fill is only reloaded when the row wraps over it
      assign load = take & present & (below_fill[slot] | (~full & ~in_run_end));
      assign slot_enable = load | ~reset_n;

      dcu_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_enable),
        .scan_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        data <= rotated;
      end

      // empty slots go out as zeros, so their count reads 0
      assign out_data[128*slot +: 128] = below_fill[slot] ? data : ((present & ~flush) ? rotated : 128'd0);
    end
  endgenerate

  // ROW REGISTER
  wire row_enable;
  wire row_clk;

  assign row_enable = new_row | ~reset_n;

  dcu_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_enable),
    .scan_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      row_valid <= 1'b0;
    end else if (new_row) begin
      row_valid <= 1'b1;
    end else if (row_drain) begin
      row_valid <= 1'b0;
    end
  end

  always @(posedge row_clk) begin
    row_data <= out_data;
    row_last <= ~take | ~full;
  end

  assign busy = (fill != 2'd0) | pending_last | row_valid;

endmodule
