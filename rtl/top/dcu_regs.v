// Core-domain register file: control, status, key ranges and result counters.
module dcu_regs (
  input              clk,
  input              rst_n,

  // ACCESS
  input              access_valid,     // one cycle per request
  input              access_write,
  input      [9:0]   access_addr,
  input      [31:0]  access_wdata,
  output reg [31:0]  access_rdata,

  // SLICE STATUS
  input      [3:0]   drained,
  input      [3:0]   order_error_a,
  input      [3:0]   order_error_b,
  input      [3:0]   saturated,
  input      [15:0]  dropped_inc,      // four bits per slice

  // OUTPUT BUFFER COUNTS
  input              count_valid,
  input      [1:0]   count_slice,
  input      [2:0]   count_distinct,
  input      [2:0]   count_match,

  // SLICE CONTROL
  output reg [3:0]   enable,
  output reg [127:0] key_lo,
  output reg [131:0] key_hi
);

  localparam [31:0] ID_VALUE = 32'h44435501;

  // STATUS INPUTS
  reg [3:0]  drained_q;
  reg [3:0]  order_a_q;
  reg [3:0]  order_b_q;
  reg [3:0]  saturated_q;
  reg [15:0] dropped_q;
  reg [11:0] distinct_q;               // three bits per slice
  reg [11:0] match_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      drained_q <= 4'd0;
      order_a_q <= 4'd0;
      order_b_q <= 4'd0;
      saturated_q <= 4'd0;
      dropped_q <= 16'd0;
      distinct_q <= 12'd0;
      match_q <= 12'd0;
    end else begin
      drained_q <= drained;
      order_a_q <= order_error_a;
      order_b_q <= order_error_b;
      saturated_q <= saturated;
      dropped_q <= dropped_inc;
      distinct_q <= count_valid ? ({9'd0, count_distinct} << (3 * count_slice)) : 12'd0;
      match_q <= count_valid ? ({9'd0, count_match} << (3 * count_slice)) : 12'd0;
    end
  end

  // DECODE
  wire       do_read;
  wire       do_write;
  wire       control_hit;
  wire       status_hit;
  wire       key_hit;
  wire       counter_hit;
  wire [1:0] key_slice;
  wire [1:0] key_field;
  wire [1:0] counter_slice;
  wire [2:0] counter_field;

  assign do_read = access_valid & ~access_write;
  assign do_write = access_valid & access_write;

  assign control_hit = (access_addr == 10'h001);
  assign status_hit = (access_addr == 10'h002);
  assign key_hit = (access_addr[9:4] == 6'h01) & (access_addr[1:0] != 2'd3);
  assign counter_hit = (access_addr[9:5] == 5'h02) & (access_addr[2:1] != 2'd3);

  assign key_slice = access_addr[3:2];
  assign key_field = access_addr[1:0];
  assign counter_slice = access_addr[4:3];
  assign counter_field = access_addr[2:0];

  // CONTROL
  reg [3:0] enable_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 4'd0;
    end else if (do_write & control_hit) begin
      enable_q <= access_wdata[3:0];
    end
  end

  // KEY RANGES
  reg  [127:0] key_lo_q;
  reg  [131:0] key_hi_q;
  reg  [3:0]   refused_set;
  wire         key_write;
  wire         key_allowed;

  // Judged on the registered drained flag, so a write in the cycle in which
  // the slice drains is refused.
  assign key_write = do_write & key_hit;
  assign key_allowed = ~enable_q[key_slice] & drained_q[key_slice];

  // Each slice's fields are written through constant part-selects. A write
  // at a variable base becomes a shift by a negative amount in a flattened
  // netlist, and a simulator can misplace the data there.
  integer slice;

  always @(posedge clk) begin
    if (!rst_n) begin
      key_lo_q <= 128'd0;
      key_hi_q <= 132'd0;
    end else begin
      for (slice = 0; slice < 4; slice = slice + 1) begin
        if (key_write & key_allowed & (key_slice == slice[1:0])) begin
          case (key_field)
            2'd0: key_lo_q[32 * slice +: 32] <= access_wdata;
            2'd1: key_hi_q[33 * slice +: 32] <= access_wdata;
            default: key_hi_q[33 * slice + 32] <= access_wdata[0];
          endcase
        end
      end
    end
  end

  always @(*) begin
    refused_set = 4'd0;
    refused_set[key_slice] = key_write & ~key_allowed;
  end

  // SLICE COPIES
  // Each slice takes its enable and range from copies that drive nothing
  // else, so they can be placed beside the slice. A range changes only while
  // its slice is disabled and drained, so the extra cycle is never seen.
  always @(posedge clk) begin
    if (!rst_n) begin
      enable <= 4'd0;
      key_lo <= 128'd0;
      key_hi <= 132'd0;
    end else begin
      enable <= enable_q;
      key_lo <= key_lo_q;
      key_hi <= key_hi_q;
    end
  end

  // STICKY STATUS
  reg  [3:0]  order_a_sticky;
  reg  [3:0]  order_b_sticky;
  reg  [3:0]  saturated_sticky;
  reg  [3:0]  refused_sticky;
  wire [15:0] clear_mask;

  // A bit set in the cycle in which software clears it stays set.
  assign clear_mask = (do_write & status_hit) ? access_wdata[19:4] : 16'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      order_a_sticky <= 4'd0;
      order_b_sticky <= 4'd0;
      saturated_sticky <= 4'd0;
      refused_sticky <= 4'd0;
    end else begin
      order_a_sticky <= (order_a_sticky & ~clear_mask[3:0]) | order_a_q;
      order_b_sticky <= (order_b_sticky & ~clear_mask[7:4]) | order_b_q;
      saturated_sticky <= (saturated_sticky & ~clear_mask[11:8]) | saturated_q;
      refused_sticky <= (refused_sticky & ~clear_mask[15:12]) | refused_set;
    end
  end

  // COUNTERS
  wire [127:0] distinct_low;
  wire [127:0] match_low;
  wire [127:0] dropped_low;
  wire [63:0]  distinct_high;
  wire [63:0]  match_high;
  wire [63:0]  dropped_high;

  genvar s;

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_counter

      localparam [1:0] SLICE_ID = s;

      wire read_low;

      assign read_low = do_read & counter_hit & (counter_slice == SLICE_ID);

      dcu_event_counter u_distinct (
        .clk          (clk),
        .rst_n        (rst_n),
        .increment    ({1'b0, distinct_q[3 * s + 2:3 * s]}),
        .latch        (read_low & (counter_field == 3'd0)),
        .low_word     (distinct_low[32 * s + 31:32 * s]),
        .latched_high (distinct_high[16 * s + 15:16 * s])
      );

      dcu_event_counter u_match (
        .clk          (clk),
        .rst_n        (rst_n),
        .increment    ({1'b0, match_q[3 * s + 2:3 * s]}),
        .latch        (read_low & (counter_field == 3'd2)),
        .low_word     (match_low[32 * s + 31:32 * s]),
        .latched_high (match_high[16 * s + 15:16 * s])
      );

      dcu_event_counter u_dropped (
        .clk          (clk),
        .rst_n        (rst_n),
        .increment    (dropped_q[4 * s + 3:4 * s]),
        .latch        (read_low & (counter_field == 3'd4)),
        .low_word     (dropped_low[32 * s + 31:32 * s]),
        .latched_high (dropped_high[16 * s + 15:16 * s])
      );

    end
  endgenerate

  // READ DATA
  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (access_addr == 10'h000) begin
      read_value = ID_VALUE;
    end else if (control_hit) begin
      read_value = {28'd0, enable_q};
    end else if (status_hit) begin
      read_value = {12'd0, refused_sticky, saturated_sticky, order_b_sticky, order_a_sticky, drained_q};
    end else if (key_hit) begin
      case (key_field)
        2'd0: read_value = key_lo_q[32 * key_slice +: 32];
        2'd1: read_value = key_hi_q[33 * key_slice +: 32];
        default: read_value = {31'd0, key_hi_q[33 * key_slice + 32]};
      endcase
    end else if (counter_hit) begin
      case (counter_field)
        3'd0: read_value = distinct_low[32 * counter_slice +: 32];
        3'd1: read_value = {16'd0, distinct_high[16 * counter_slice +: 16]};
        3'd2: read_value = match_low[32 * counter_slice +: 32];
        3'd3: read_value = {16'd0, match_high[16 * counter_slice +: 16]};
        3'd4: read_value = dropped_low[32 * counter_slice +: 32];
        default: read_value = {16'd0, dropped_high[16 * counter_slice +: 16]};
      endcase
    end
  end

  // The read data changes only at an access, at the edge that raises its
  // acknowledge: a read loads the register's value and a write 0, so that a
  // write returns 0 whichever order the domains left reset in. No reset
  // clears it, so a read acknowledged before a core reset keeps its data
  // while the register port samples it.
  always @(posedge clk) begin
    if (access_valid) begin
      access_rdata <= access_write ? 32'd0 : read_value;
    end
  end

endmodule
