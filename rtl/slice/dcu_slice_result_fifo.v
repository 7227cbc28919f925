// Result FIFO of 256 rows and the registered link to the top.
module dcu_slice_result_fifo (
  input              clk,
  input              reset_n,
  input              scan_en,

  // whole rows from the gather stage
  input              row_valid,
  output             row_drain,
  input      [511:0] row_data,
  input              row_last,

  // link to the top
  output     [511:0] result_data,
  output     [3:0]   result_keep,
  output             result_last,
  output             result_valid,
  input              result_ready,

  output             empty,

  // BIST, macros in slot order
  input              bist_mode,
  input      [3:0]   bist_ce,
  input              bist_we,
  input      [7:0]   bist_addr,
  input              bist_data,
  output     [3:0]   bist_all_ones,
  output     [3:0]   bist_all_zeros
);

  // POINTERS
  reg [7:0] write_pointer;
  reg [7:0] read_pointer;
  reg [8:0] count;          // rows stored
  reg       fifo_empty;     // flags of count, kept in flops for the control paths
  reg       fifo_full;
  reg       inflight;
  reg       read_valid;
  reg [1:0] link_count;     // rows in the three link registers
  reg       link_valid;     // link_count is not 0, as its own flop for the port

  wire       link_full;
  wire       bypass;
  wire       write;
  wire       read;
  wire       pop;
  wire       move;
  wire       push;
  wire [2:0] queued;
  reg  [1:0] link_count_next;

  assign link_full = link_count == 2'd3;
  assign queued = {2'd0, inflight} + {2'd0, read_valid} + {1'b0, link_count};

  // Every decision here uses registered state only, so result_ready reaches
  // no further than the link registers. A read goes first whenever the read
  // register and the link have room for it, which drains the SRAMs at a row a
  // cycle. Rows pass the SRAMs by while nothing is stored or in flight, and a
  // row that will soon pass them by waits unless the link is full.
  assign read = ~fifo_empty & (queued <= 3'd3);
  assign bypass = row_valid & fifo_empty & ~inflight & ~read_valid & ~link_full;
  assign write = row_valid & ~bypass & ~read & ~fifo_full & (~fifo_empty | link_full);
  assign row_drain = bypass | write;

  assign pop = link_valid & result_ready;
  assign move = read_valid & (~link_full | pop);
  assign push = move | bypass;

  always @(*) begin
    case ({push, pop})
      2'b10:   link_count_next = link_count + 2'd1;
      2'b01:   link_count_next = link_count - 2'd1;
      default: link_count_next = link_count;
    endcase
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      count <= 9'd0;
      fifo_empty <= 1'b1;
      fifo_full <= 1'b0;
      inflight <= 1'b0;
      read_valid <= 1'b0;
      link_count <= 2'd0;
      link_valid <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      case ({write, read})
        2'b10: begin
          count <= count + 9'd1;
          fifo_empty <= 1'b0;
          fifo_full <= count == 9'd255;
        end
        2'b01: begin
          count <= count - 9'd1;
          fifo_empty <= count == 9'd1;
          fifo_full <= 1'b0;
        end
        default: begin
          count <= count;
        end
      endcase
      inflight <= read;
      read_valid <= inflight | (read_valid & ~move);
      link_count <= link_count_next;
      link_valid <= link_count_next != 2'd0;
    end
  end

  // LAST FLAG PER ROW
  reg [255:0] row_last_flags;
  reg         inflight_last;
  reg         read_last;

  always @(posedge clk) begin
    if (write) begin
      row_last_flags[write_pointer] <= row_last;
    end
    if (read) begin
      inflight_last <= row_last_flags[read_pointer];
    end
    if (inflight) begin
      read_last <= inflight_last;
    end
  end

  // SRAMS
  wire [511:0] macro_data;
  wire [7:0]   address;

  assign address = write ? write_pointer : read_pointer;

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
      dcu_sram_256x128 u_sram (
        .clk            (clk),
        .ce             (write | read),
        .we             (write),
        .addr           (address),
        .wdata          (row_data[128*slot +: 128]),
        .rdata          (macro_data[128*slot +: 128]),
        .bist_mode      (bist_mode),
        .bist_ce        (bist_ce[slot]),
        .bist_we        (bist_we),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .bist_all_ones  (bist_all_ones[slot]),
        .bist_all_zeros (bist_all_zeros[slot])
      );
    end
  endgenerate

  // READ REGISTER
  reg [511:0] read_data;

  wire read_enable;
  wire read_clk;

  assign read_enable = inflight | ~reset_n;

  dcu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .scan_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    read_data <= macro_data;
  end

  // LINK REGISTERS
  // The front register drives the ports, and the back and spare ones hold two
  // more rows. A pushed row goes to the first register that is empty once a
  // row being taken has moved up.
  reg [511:0] front_data;
  reg [3:0]   front_keep;
  reg         front_last;
  reg [511:0] back_data;
  reg [3:0]   back_keep;
  reg         back_last;
  reg [511:0] spare_data;
  reg [3:0]   spare_keep;
  reg         spare_last;

  wire [511:0] source_data;
  wire         source_last;
  wire [3:0]   source_keep;
  wire         front_from_back;
  wire         back_from_spare;
  wire         push_front;
  wire         push_back;
  wire         push_spare;
  wire         front_load;
  wire         back_load;
  wire         spare_load;
  wire         front_clk;
  wire         back_clk;
  wire         spare_clk;

  assign source_data = bypass ? row_data : read_data;
  assign source_last = bypass ? row_last : read_last;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_keep
      assign source_keep[slot] = |source_data[128*slot+64 +: 31];
    end
  endgenerate

  assign front_from_back = link_count[1] & pop;
  assign back_from_spare = link_full & pop;
  assign push_front = push & ((link_count == 2'd0) | ((link_count == 2'd1) & pop));
  assign push_back = push & (((link_count == 2'd1) & ~pop) | ((link_count == 2'd2) & pop));
  assign push_spare = push & (((link_count == 2'd2) & ~pop) | link_full);
  assign front_load = front_from_back | push_front;
  assign back_load = back_from_spare | push_back;
  assign spare_load = push_spare;

  dcu_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_load | ~reset_n),
    .scan_enable (scan_en),
    .gated_clk   (front_clk)
  );

  dcu_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (back_load | ~reset_n),
    .scan_enable (scan_en),
    .gated_clk   (back_clk)
  );

  dcu_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load | ~reset_n),
    .scan_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always @(posedge front_clk) begin
    front_data <= front_from_back ? back_data : source_data;
  end

  // keep and last get a reset so that no control output is unknown after reset
  always @(posedge front_clk) begin
    if (!reset_n) begin
      front_keep <= 4'd0;
      front_last <= 1'b0;
    end else begin
      front_keep <= front_from_back ? back_keep : source_keep;
      front_last <= front_from_back ? back_last : source_last;
    end
  end

  always @(posedge back_clk) begin
    back_data <= back_from_spare ? spare_data : source_data;
    back_keep <= back_from_spare ? spare_keep : source_keep;
    back_last <= back_from_spare ? spare_last : source_last;
  end

  always @(posedge spare_clk) begin
    spare_data <= source_data;
    spare_keep <= source_keep;
    spare_last <= source_last;
  end

  assign result_data = front_data;
  assign result_keep = front_keep;
  assign result_last = front_last;
  assign result_valid = link_valid;

  assign empty = fifo_empty & ~inflight & ~read_valid & ~link_valid;

endmodule
