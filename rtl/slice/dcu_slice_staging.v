// Staging buffer of one stream: 128 beats in two interleaved SRAM banks.
module dcu_slice_staging (
  input          clk,
  input          reset_n,
  input          scan_en,

  // beats from the pin register
  input          accept,
  output         room_next,       // four or more beats free after this cycle
  input          write_valid,
  input  [511:0] write_data,
  input  [3:0]   write_count,
  input          write_last,

  // beats to the merge
  output         out_valid,
  input          out_ready,
  output [511:0] out_data,
  output [3:0]   out_count,
  output         out_last,
  output         empty,

  // BIST, macros in the order bank 0 low, bank 0 high, bank 1 low, bank 1 high
  input          bist_mode,
  input  [3:0]   bist_ce,
  input          bist_we,
  input  [5:0]   bist_addr,
  input          bist_data,
  output [3:0]   bist_all_ones,
  output [3:0]   bist_all_zeros
);

  // POINTERS AND COUNTS
  reg [6:0] write_pointer;
  reg [6:0] read_pointer;
  reg [1:0] pop_pointer;
  reg [7:0] stored;         // written and not yet read
  reg       stored_any;
  reg [2:0] ahead;          // read and not yet popped, at most 4

  wire read_issue;
  wire pop;

  // A write can never wait, because the pin register has no stall.
  // The read yields instead when both want the same bank.
  assign read_issue = stored_any
                    & ~(write_valid & (write_pointer[0] == read_pointer[0]))
                    & ~ahead[2];

  // ROOM FOR THE NEXT CYCLE
  // Beats held after this edge are those stored, the pin register's beat
  // included, plus one if a beat is accepted now. accept comes from the pins,
  // so it only picks between two compares.
  reg [7:0] stored_next;

  always @(*) begin
    case ({write_valid, read_issue})
      2'b10:   stored_next = stored + 8'd1;
      2'b01:   stored_next = stored - 8'd1;
      default: stored_next = stored;
    endcase
  end

  assign room_next = accept ? (stored_next <= 8'd123) : (stored_next <= 8'd124);

  always @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      pop_pointer <= 2'd0;
      stored <= 8'd0;
      stored_any <= 1'b0;
      ahead <= 3'd0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 7'd1;
      end
      if (pop) begin
        pop_pointer <= pop_pointer + 2'd1;
      end
      stored <= stored_next;
      stored_any <= stored_next != 8'd0;
      case ({read_issue, pop})
        2'b10:   ahead <= ahead + 3'd1;
        2'b01:   ahead <= ahead - 3'd1;
        default: ahead <= ahead;
      endcase
    end
  end

  // SRAM BANKS
  wire [511:0] read_low;     // bank 1 in the upper half
  wire [511:0] read_high;

  genvar bank;
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
      wire       select_write;
      wire       select_read;
      wire [5:0] address;

      assign select_write = write_valid & (write_pointer[0] == bank);
      assign select_read = read_issue & (read_pointer[0] == bank);
      assign address = select_write ? write_pointer[6:1] : read_pointer[6:1];

      dcu_sram_64x256 u_low (
        .clk            (clk),
        .ce             (select_write | select_read),
        .we             (select_write),
        .addr           (address),
        .wdata          (write_data[255:0]),
        .rdata          (read_low[256*bank+255:256*bank]),
        .bist_mode      (bist_mode),
        .bist_ce        (bist_ce[2*bank]),
        .bist_we        (bist_we),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .bist_all_ones  (bist_all_ones[2*bank]),
        .bist_all_zeros (bist_all_zeros[2*bank])
      );

      dcu_sram_64x256 u_high (
        .clk            (clk),
        .ce             (select_write | select_read),
        .we             (select_write),
        .addr           (address),
        .wdata          (write_data[511:256]),
        .rdata          (read_high[256*bank+255:256*bank]),
        .bist_mode      (bist_mode),
        .bist_ce        (bist_ce[2*bank+1]),
        .bist_we        (bist_we),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .bist_all_ones  (bist_all_ones[2*bank+1]),
        .bist_all_zeros (bist_all_zeros[2*bank+1])
      );
    end
  endgenerate

  // COUNT AND LAST PER BEAT
  // A code of 15 marks a full beat without last, otherwise the code is the count of a last beat.
  reg [3:0] beat_code [0:127];

  wire [3:0] write_code;

  assign write_code = write_last ? write_count : 4'd15;

  always @(posedge clk) begin
    if (write_valid) begin
      beat_code[write_pointer] <= write_code;
    end
  end

  // READ SLOTS
  // Beat n lands in slot n mod 4, so each slot is loaded from one bank only and
  // the macro outputs go straight into flops.
  reg       inflight;
  reg [1:0] inflight_slot;
  reg [3:0] slot_valid;
  reg [3:0] slot_code [0:3];

  wire [2047:0] slot_data;
  wire [1:0]    pop_slot;

  assign pop_slot = pop_pointer;

  always @(posedge clk) begin
    if (!reset_n) begin
      inflight <= 1'b0;
    end else begin
      inflight <= read_issue;
    end
  end

  always @(posedge clk) begin
    if (read_issue) begin
      inflight_slot <= read_pointer[1:0];
      slot_code[read_pointer[1:0]] <= beat_code[read_pointer];
    end
  end

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
      localparam BANK = slot % 2;

      reg  [511:0] data;
      wire         arrive;
      wire         slot_enable;
      wire         slot_clk;

      assign arrive = inflight & (inflight_slot == slot);
      assign slot_enable = arrive | ~reset_n;

      dcu_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_enable),
        .scan_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        data <= {read_high[256*BANK +: 256], read_low[256*BANK +: 256]};
      end

      always @(posedge clk) begin
        if (!reset_n) begin
          slot_valid[slot] <= 1'b0;
        end else if (arrive) begin
          slot_valid[slot] <= 1'b1;
        end else if (pop & (pop_slot == slot)) begin
          slot_valid[slot] <= 1'b0;
        end
      end

      assign slot_data[512*slot+511:512*slot] = data;
    end
  endgenerate

  // HEAD SLOT
  wire [511:0] head_data;
  wire [3:0]   head_code;
  wire         head_last;

  assign head_data = slot_data[512*pop_slot +: 512];
  assign head_code = slot_code[pop_slot];
  assign head_last = head_code != 4'd15;

  // OUTPUT REGISTER
  reg         out_valid_q;
  reg [511:0] out_data_q;
  reg [3:0]   out_count_q;
  reg         out_last_q;

  wire out_free;
  wire out_enable;
  wire out_clk;

  assign out_free = ~out_valid_q | out_ready;
  assign pop = slot_valid[pop_slot] & out_free;
  assign out_enable = pop | ~reset_n;

  always @(posedge clk) begin
    if (!reset_n) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= slot_valid[pop_slot];
    end
  end

  dcu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .scan_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    out_data_q <= head_data;
    out_count_q <= head_last ? head_code : 4'd8;
    out_last_q <= head_last;
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign out_count = out_count_q;
  assign out_last = out_last_q;

  assign empty = ~stored_any & ~write_valid & ~inflight & (slot_valid == 4'd0) & ~out_valid_q;

endmodule
