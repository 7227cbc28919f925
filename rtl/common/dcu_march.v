// March C- memory test engine for a group of SRAM wrappers.
module dcu_march #(
  parameter MACROS = 12,
  parameter [MACROS-1:0] SHORT = 12'h0FF      // set for macros of 64 words, the others have 256
) (
  input                clk,
  input                rst_n,                 // synchronous
  input                start,                 // one-cycle pulse, ignored while running
  input                abort,                 // level, stops the run at once
  output               active,                // BIST owns the macros
  output [MACROS-1:0]  macro_ce,
  output               we,
  output [7:0]         addr,                  // 64-word macros take bits 5:0
  output               data,                  // solid background
  input  [MACROS-1:0]  all_ones,
  input  [MACROS-1:0]  all_zeros,
  output               done,                  // level, cleared by start or reset
  output [MACROS-1:0]  fail                   // sticky per macro until the next start
);

  // Short macros take part only below address 64, so one pass over 256
  // addresses covers both sizes.
  localparam [MACROS-1:0] ALL_SHORT = {MACROS{1'b1}};
  localparam [7:0] TOP_ADDRESS = (SHORT == ALL_SHORT) ? 8'd63 : 8'd255;

  // ELEMENTS
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  reg       running;
  reg [2:0] element;
  reg       second;          // second operation at this address
  reg [7:0] address;
  reg [1:0] tail;            // cycles left for the last access and compares
  reg       done_q;

  wire       descending;
  wire       two_operations;
  wire       is_read;
  wire       background;
  wire       operate;
  wire       last_operation;
  wire       last_address;

  assign descending = (element == 3'd3) | (element == 3'd4);
  assign two_operations = (element != 3'd0) & (element != 3'd5);
  assign is_read = (element != 3'd0) & ~second;
  assign background = ((element == 3'd2) | (element == 3'd4)) ^ second;
  assign operate = running & (tail == 2'd0);
  assign last_operation = ~two_operations | second;
  assign last_address = descending ? (address == 8'd0) : (address == TOP_ADDRESS);

  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      address <= 8'd0;
      tail <= 2'd0;
      done_q <= 1'b0;
    end else if (running & abort) begin
      running <= 1'b0;
      done_q <= 1'b1;
    end else if (start & ~running) begin
      running <= 1'b1;
      element <= 3'd0;
      second <= 1'b0;
      address <= 8'd0;
      tail <= 2'd0;
      done_q <= 1'b0;
    end else if (running & (tail != 2'd0)) begin
      tail <= tail - 2'd1;
      if (tail == 2'd1) begin
        running <= 1'b0;
        done_q <= 1'b1;
      end
    end else if (operate) begin
      if (~last_operation) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (~last_address) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element == 3'd5) begin
          tail <= 2'd3;
        end else begin
          element <= element + 3'd1;
          address <= ((element == 3'd2) | (element == 3'd3)) ? TOP_ADDRESS : 8'd0;
        end
      end
    end
  end

  // MACRO CONTROL
  // Every output is a flop, because data and active fan out to each bit of
  // every wrapper's input muxes.
  reg [MACROS-1:0] ce_q;
  reg              we_q;
  reg [7:0]        addr_q;
  reg              data_q;
  reg              read_q;

  wire [MACROS-1:0] selected;

  genvar macro;
  generate
    for (macro = 0; macro < MACROS; macro = macro + 1) begin : g_select
      assign selected[macro] = operate & (~SHORT[macro] | (address[7:6] == 2'd0));
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= {MACROS{1'b0}};
      read_q <= 1'b0;
    end else if (running & abort) begin
      ce_q <= {MACROS{1'b0}};
      read_q <= 1'b0;
    end else begin
      ce_q <= selected;
      read_q <= operate & is_read;
    end
  end

  always @(posedge clk) begin
    we_q <= ~is_read;
    addr_q <= address;
    data_q <= background;
  end

  assign active = running;
  assign macro_ce = ce_q;
  assign we = we_q;
  assign addr = addr_q;
  assign data = data_q;
  assign done = done_q;

  // COMPARE
  // The macro reads at the edge after read_q is set. The wrappers' reductions
  // are registered one cycle later, and the fail map is updated from those
  // flops in the cycle after that.
  reg              read_pending;
  reg              read_expect;
  reg [MACROS-1:0] read_selected;
  reg              compare_valid;
  reg              compare_expect;
  reg [MACROS-1:0] compare_selected;
  reg [MACROS-1:0] ones_q;
  reg [MACROS-1:0] zeros_q;
  reg [MACROS-1:0] fail_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      compare_valid <= 1'b0;
      fail_q <= {MACROS{1'b0}};
    end else if (running & abort) begin
      read_pending <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      read_pending <= read_q;
      compare_valid <= read_pending;
      if (start & ~running) begin
        fail_q <= {MACROS{1'b0}};
      end else if (compare_valid) begin
        fail_q <= fail_q | (compare_selected & (compare_expect ? ~ones_q : ~zeros_q));
      end
    end
  end

  always @(posedge clk) begin
    read_expect <= data_q;
    read_selected <= ce_q;
    compare_expect <= read_expect;
    compare_selected <= read_selected;
    ones_q <= all_ones;
    zeros_q <= all_zeros;
  end

  assign fail = fail_q;

endmodule
