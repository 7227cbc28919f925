// Two-entry skid buffer with a registered ready, one beat per cycle.
module dcu_skid_buffer #(
  parameter WIDTH = 519
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              in_valid,
  output             in_ready,
  input  [WIDTH-1:0] in_data,
  output             out_valid,
  output             out_valid_next,   // out_valid of the next cycle
  input              out_ready,
  output [WIDTH-1:0] out_data
);

  localparam GROUPS = (WIDTH + 63) / 64;

  reg              main_valid;
  reg              spare_valid;
  reg              ready_q;
  reg [GROUPS-1:0] spare_select;       // copies of spare_valid, one per 64 data bits
  reg [WIDTH-1:0]  main_data;
  reg [WIDTH-1:0]  spare_data;

  wire put;
  wire take;
  wire main_load;
  wire spare_load;
  wire main_valid_next;
  wire spare_valid_next;
  wire main_clk;
  wire spare_clk;

  // HANDSHAKE
  assign put = in_valid & ready_q;
  assign take = main_valid & out_ready;

  assign main_load = (~main_valid | take) & (spare_valid | put);
  assign spare_load = put & main_valid & ~take;

  assign main_valid_next = (main_valid & ~take) | spare_valid | put;
  assign spare_valid_next = (spare_valid & ~take) | spare_load;

  always @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_q <= 1'b0;
      spare_select <= {GROUPS{1'b0}};
    end else begin
      main_valid <= main_valid_next;
      spare_valid <= spare_valid_next;
      ready_q <= ~spare_valid_next;
      spare_select <= {GROUPS{spare_valid_next}};
    end
  end

  assign in_ready = ready_q;
  assign out_valid = main_valid;
  assign out_valid_next = main_valid_next;

  // ENTRIES
  // The main entry's select reaches every data bit, so each group of 64 bits
  // takes it from its own copy of spare_valid, which can be placed among them.
  wire [WIDTH-1:0] spare_mask;

  genvar position;

  generate
    for (position = 0; position < WIDTH; position = position + 1) begin : g_mask
      assign spare_mask[position] = spare_select[position / 64];
    end
  endgenerate

  dcu_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load | ~rst_n),
    .scan_enable (scan_en),
    .gated_clk   (main_clk)
  );

  dcu_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load | ~rst_n),
    .scan_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always @(posedge main_clk) begin
    main_data <= (spare_data & spare_mask) | (in_data & ~spare_mask);
  end

  always @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  assign out_data = main_data;

endmodule
