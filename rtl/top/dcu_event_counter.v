// Wrapping 48-bit event counter whose upper bits are latched by a read of the low word.
module dcu_event_counter (
  input         clk,
  input         rst_n,
  input  [3:0]  increment,
  input         latch,               // read of the low word
  output [31:0] low_word,
  output [15:0] latched_high
);

  reg  [31:0] low;
  reg  [15:0] high;
  reg         carry;                 // carry out of the low word, not yet in the high word
  reg  [15:0] shadow;
  wire [4:0]  nibble_sum;
  wire [6:0]  nibble_full;           // nibble n of low[31:4] is all ones
  wire [6:0]  nibble_step;           // every nibble of low[31:4] below n is all ones
  wire [27:0] upper_plus_one;
  wire        upper_full;
  wire [15:0] high_plus_one;
  wire [15:0] high_value;

  // COUNT
  // The carry into the upper 16 bits is registered to keep the adder short.
  // The upper bits of the count are therefore high plus the pending carry.
  // Each carry only selects an increment that is formed from the flops alone.
  assign nibble_sum = {1'b0, low[3:0]} + {1'b0, increment};
  assign upper_full = &nibble_full;
  assign high_plus_one = high + 16'd1;
  assign high_value = carry ? high_plus_one : high;

  // UPPER INCREMENT
  // The 28 bits above the lowest nibble step nibble by nibble on flags of the
  // nibbles below, which keeps the carry out of a long ripple chain.
  genvar nibble;

  generate
    for (nibble = 0; nibble < 7; nibble = nibble + 1) begin : g_nibble
      assign nibble_full[nibble] = &low[4 * nibble + 7:4 * nibble + 4];
      if (nibble == 0) begin : g_first
        assign nibble_step[nibble] = 1'b1;
      end else begin : g_next
        assign nibble_step[nibble] = &nibble_full[nibble - 1:0];
      end
      assign upper_plus_one[4 * nibble + 3:4 * nibble] = low[4 * nibble + 7:4 * nibble + 4] + {3'd0, nibble_step[nibble]};
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      low <= 32'd0;
      carry <= 1'b0;
      high <= 16'd0;
    end else begin
      low <= {nibble_sum[4] ? upper_plus_one : low[31:4], nibble_sum[3:0]};
      carry <= nibble_sum[4] & upper_full;
      high <= high_value;
    end
  end

  // SHADOW
  // Takes the value before an increment of the same cycle, as the low word read does.
  always @(posedge clk) begin
    if (!rst_n) begin
      shadow <= 16'd0;
    end else if (latch) begin
      shadow <= high_value;
    end
  end

  assign low_word = low;
  assign latched_high = shadow;

endmodule
