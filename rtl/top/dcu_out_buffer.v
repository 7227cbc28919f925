// Output buffer of 512 beats in two interleaved SRAM banks, feeding the output link.
module dcu_out_buffer (
  input          clk,
  input          rst_n,
  input          link_rst_n,           // copy of rst_n for the output link
  input          scan_en,

  // RESULT CHAIN
  input  [518:0] in_beat,              // {slice, last, keep, data}
  input          in_valid,
  output         in_ready,

  // COUNTER INCREMENTS
  output reg         count_valid,
  output reg [1:0]   count_slice,
  output reg [2:0]   count_distinct,
  output reg [2:0]   count_match,

  // OUTPUT LINK
  output [511:0] result_data,
  output [3:0]   result_keep,
  output [1:0]   result_slice,
  output         result_last,
  output         result_valid,
  input          result_ready,

  // BIST
  input          bist_mode,
  input  [7:0]   bist_ce,
  input          bist_we,
  input  [7:0]   bist_addr,
  input          bist_data,
  output [7:0]   bist_all_ones,
  output [7:0]   bist_all_zeros
);

  // INPUT SKID
  wire [518:0] head_beat;
  wire         head_valid;
  wire         head_take;

  dcu_skid_buffer #(.WIDTH(519)) u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_beat),
    .out_valid      (head_valid),
    .out_valid_next (),
    .out_ready      (head_take),
    .out_data       (head_beat)
  );

  // RESULT COUNTING
  wire [3:0] in_keep;
  wire [3:0] in_match;
  wire [2:0] kept_results;
  wire [2:0] matched_results;

  genvar slot;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_match
      assign in_match[slot] = in_keep[slot] & in_beat[128 * slot + 95];
    end
  endgenerate

  assign in_keep = in_beat[515:512];
  assign kept_results = {2'b00, in_keep[0]} + {2'b00, in_keep[1]} + {2'b00, in_keep[2]} + {2'b00, in_keep[3]};
  assign matched_results = {2'b00, in_match[0]} + {2'b00, in_match[1]} + {2'b00, in_match[2]} + {2'b00, in_match[3]};

  always @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= in_valid & in_ready;
    end
  end

  always @(posedge clk) begin
    count_slice <= in_beat[518:517];
    count_distinct <= kept_results;
    count_match <= matched_results;
  end

  // POINTERS
  reg  [8:0]   commit_ptr;             // next beat to write to the SRAMs
  reg  [8:0]   read_ptr;               // next beat to read
  reg  [9:0]   stored;                 // beats written and not yet read, 0 to 512
  reg  [9:0]   allocated;              // beats in the SRAMs or parked, 0 to 512
  reg  [2:0]   outstanding;            // beats read and not yet counted as taken, 0 to 4
  reg          take_q;                 // beat taken at the link in the last cycle
  reg          readable;               // stored is not 0
  reg          park_valid;
  reg  [514:0] park_beat;              // {slice, last, data}

  wire         read_issue;
  wire [9:0]   stored_up;
  wire [9:0]   stored_down;
  wire [9:0]   allocated_up;
  wire [9:0]   allocated_down;
  wire         conflict;
  wire         write_en;
  wire         park_load;
  wire [514:0] write_beat;
  wire         out_take;

  // The read always wins its bank. A beat that meets it in the same bank is
  // parked for a cycle and written to the SRAM after that.
  assign read_issue = readable & ~outstanding[2];
  assign conflict = read_issue & (read_ptr[0] == commit_ptr[0]);

  assign head_take = head_valid & ~allocated[9] & (~park_valid | ~conflict);
  assign write_en = (park_valid | head_take) & ~conflict;
  assign park_load = head_take & (park_valid | conflict);

  assign write_beat = park_valid ? park_beat : {head_beat[518:516], head_beat[511:0]};

  // The write decision arrives late, so it only selects between counts that
  // are formed from the flops.
  assign stored_up = stored + 10'd1;
  assign stored_down = stored - 10'd1;
  assign allocated_up = allocated + 10'd1;
  assign allocated_down = allocated - 10'd1;

  // The readable flag is a flop, because the read decision steers the SRAM
  // address pins, which need their setup time early in the cycle.
  always @(posedge clk) begin
    if (!rst_n) begin
      commit_ptr <= 9'd0;
      read_ptr <= 9'd0;
      stored <= 10'd0;
      allocated <= 10'd0;
      outstanding <= 3'd0;
      readable <= 1'b0;
      park_valid <= 1'b0;
    end else begin
      commit_ptr <= commit_ptr + {8'd0, write_en};
      read_ptr <= read_ptr + {8'd0, read_issue};
      case ({write_en, read_issue})
        2'b10: stored <= stored_up;
        2'b01: stored <= stored_down;
        default: stored <= stored;
      endcase
      case ({head_take, read_issue})
        2'b10: allocated <= allocated_up;
        2'b01: allocated <= allocated_down;
        default: allocated <= allocated;
      endcase
      outstanding <= outstanding + {2'd0, read_issue} - {2'd0, take_q};
      readable <= write_en | (stored > 10'd1) | ((stored == 10'd1) & ~read_issue);
      park_valid <= park_load | (park_valid & conflict);
    end
  end

  // PARK REGISTER
  wire park_clk;

  dcu_clock_gate u_park_gate (
    .clk         (clk),
    .enable      (park_load | ~rst_n),
    .scan_enable (scan_en),
    .gated_clk   (park_clk)
  );

  always @(posedge park_clk) begin
    park_beat <= {head_beat[518:516], head_beat[511:0]};
  end

  // SIDEBAND FLOPS
  reg [2:0] sideband [0:511];          // {slice, last} of each stored beat

  always @(posedge clk) begin
    if (write_en) begin
      sideband[commit_ptr] <= write_beat[514:512];
    end
  end

  // SRAM BANKS
  wire [1:0]    bank_write;
  wire [1:0]    bank_read;
  wire [1023:0] bank_rdata;            // bank 1 in the upper half

  genvar bank;
  genvar word;

  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank

      localparam [0:0] BANK_ID = bank;

      wire       bank_ce;
      wire [7:0] bank_addr;

      assign bank_write[bank] = write_en & (commit_ptr[0] == BANK_ID);
      assign bank_read[bank] = read_issue & (read_ptr[0] == BANK_ID);
      assign bank_ce = bank_write[bank] | bank_read[bank];
      assign bank_addr = bank_read[bank] ? read_ptr[8:1] : commit_ptr[8:1];

      for (word = 0; word < 4; word = word + 1) begin : g_slot
        dcu_sram_256x128 u_sram (
          .clk            (clk),
          .ce             (bank_ce),
          .we             (bank_write[bank]),
          .addr           (bank_addr),
          .wdata          (write_beat[128 * word + 127:128 * word]),
          .rdata          (bank_rdata[512 * bank + 128 * word + 127:512 * bank + 128 * word]),
          .bist_mode      (bist_mode),
          .bist_ce        (bist_ce[4 * bank + word]),
          .bist_we        (bist_we),
          .bist_addr      (bist_addr),
          .bist_data      (bist_data),
          .bist_all_ones  (bist_all_ones[4 * bank + word]),
          .bist_all_zeros (bist_all_zeros[4 * bank + word])
        );
      end

    end
  endgenerate

  // SIDEBAND READ
  // The sideband read is split over the two cycles of the SRAM read. In the
  // cycle the read is issued, each group of 32 entries gives up one row, chosen
  // by a one-hot copy of the pointer and not by a decode. The group is chosen
  // beside the SRAM output. An entry is written before its read is issued and
  // is not reused until after it.
  reg [31:0] read_row;                 // one-hot copy of read_ptr[4:0]
  reg [47:0] row_side;                 // {slice, last} of the row in each group
  reg        sram_valid;               // read data on the SRAM outputs
  reg        sram_bank;
  reg [3:0]  sram_group;
  reg [47:0] sram_side;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_row <= 32'd1;
      sram_valid <= 1'b0;
    end else begin
      if (read_issue) begin
        read_row <= {read_row[30:0], read_row[31]};
      end
      sram_valid <= read_issue;
    end
  end

  integer group;
  integer row;

  always @(*) begin
    for (group = 0; group < 16; group = group + 1) begin
      row_side[3 * group +: 3] = 3'd0;
      for (row = 0; row < 32; row = row + 1) begin
        row_side[3 * group +: 3] = row_side[3 * group +: 3] | ({3{read_row[row]}} & sideband[32 * group + row]);
      end
    end
  end

  always @(posedge clk) begin
    sram_bank <= read_ptr[0];
    sram_group <= read_ptr[8:5];
    sram_side <= row_side;
  end

  // READ DATA
  wire [511:0] read_data;
  wire [2:0]   read_side;
  wire [3:0]   read_keep;

  assign read_data = sram_bank ? bank_rdata[1023:512] : bank_rdata[511:0];
  assign read_side = sram_side[3 * sram_group +: 3];

  // An empty slot holds count 0, so keep comes from the count fields.
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_keep
      assign read_keep[slot] = |read_data[128 * slot + 94:128 * slot + 64];
    end
  endgenerate

  // OUTPUT LINK
  // The SRAM output cannot wait, so a read is issued only while fewer than
  // four beats are outstanding, which the queue's four entries always hold.
  // Beats taken at the link are counted from a registered copy of the take,
  // which keeps result_ready out of the count.
  wire [518:0] out_beat;
  wire         out_valid;

  dcu_out_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push_beat  ({read_side, read_keep, read_data}),
    .push_valid (sram_valid),
    .out_beat   (out_beat),
    .out_valid  (out_valid),
    .out_ready  (result_ready & link_rst_n)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      take_q <= 1'b0;
    end else begin
      take_q <= out_take;
    end
  end

  // The reset copy gates valid, so that it falls on the edge at which the reset
  // is asserted. It gates the queue's ready as well, so the queue never counts
  // a beat as taken that the port did not offer.
  assign result_valid = out_valid & link_rst_n;
  assign out_take = result_valid & result_ready;

  assign result_data = out_beat[511:0];
  assign result_keep = out_beat[515:512];
  assign result_last = out_beat[516];
  assign result_slice = out_beat[518:517];

endmodule
