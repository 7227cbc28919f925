  // CLOCKS
  // The three domains run at their own rates with unrelated phases
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;

  always #370 clk = ~clk;

  // A bench may hold reg_clk low from power-up with reg_clk_stopped
  bit reg_clk_stopped = 1'b0;

  initial begin
    #1130;
    forever begin
      #2500;
      if (!reg_clk_stopped || reg_clk) reg_clk = ~reg_clk;
    end
  end

  initial begin
    #3710;
    forever #10000 tck = ~tck;
  end

  // INPUTS
  // Stream payload, register request fields, tdi and scan data are left
  // unknown, since a source may drive anything while they are not sampled.
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'bx;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'bx;
  logic [9:0]   reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic         result_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic [103:0] scan_in = 'x;

  logic [511:0] stream0_a_data = 'x;
  logic [3:0]   stream0_a_count = 'x;
  logic         stream0_a_last = 1'bx;
  logic         stream0_a_valid = 1'b0;
  logic [511:0] stream0_b_data = 'x;
  logic [3:0]   stream0_b_count = 'x;
  logic         stream0_b_last = 1'bx;
  logic         stream0_b_valid = 1'b0;
  logic [511:0] stream1_a_data = 'x;
  logic [3:0]   stream1_a_count = 'x;
  logic         stream1_a_last = 1'bx;
  logic         stream1_a_valid = 1'b0;
  logic [511:0] stream1_b_data = 'x;
  logic [3:0]   stream1_b_count = 'x;
  logic         stream1_b_last = 1'bx;
  logic         stream1_b_valid = 1'b0;
  logic [511:0] stream2_a_data = 'x;
  logic [3:0]   stream2_a_count = 'x;
  logic         stream2_a_last = 1'bx;
  logic         stream2_a_valid = 1'b0;
  logic [511:0] stream2_b_data = 'x;
  logic [3:0]   stream2_b_count = 'x;
  logic         stream2_b_last = 1'bx;
  logic         stream2_b_valid = 1'b0;
  logic [511:0] stream3_a_data = 'x;
  logic [3:0]   stream3_a_count = 'x;
  logic         stream3_a_last = 1'bx;
  logic         stream3_a_valid = 1'b0;
  logic [511:0] stream3_b_data = 'x;
  logic [3:0]   stream3_b_count = 'x;
  logic         stream3_b_last = 1'bx;
  logic         stream3_b_valid = 1'b0;

  // OUTPUTS
  wire          stream0_a_ready;
  wire          stream0_b_ready;
  wire          stream1_a_ready;
  wire          stream1_b_ready;
  wire          stream2_a_ready;
  wire          stream2_b_ready;
  wire          stream3_a_ready;
  wire          stream3_b_ready;
  wire [511:0]  result_data;           // payload
  wire [3:0]    result_keep;
  wire [1:0]    result_slice;
  wire          result_last;
  wire          result_valid;
  wire          reg_ack;
  wire [31:0]   reg_rdata;
  wire          tdo;
  wire [103:0]  scan_out;              // payload

  dcu_top dut (.*);

  // RESULTS
  int passed = 0;
  int failed = 0;
  int reported = 0;

  task automatic check(string name, bit condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (reported++ < 20) begin
        $display("FAIL: %s at %0t ps", name, $time);
      end
    end
  endtask

  // POWER-UP RESET
  // All three pins are low from power-up. rst_n and reg_rst_n are each held
  // for two edges of their own clock by default, the minimum of the
  // integration note, and can be held longer with +core_reset_cycles=N and
  // +register_reset_cycles=N. trst_n is released between tck edges.
  int core_reset_cycles = 2;
  int register_reset_cycles = 2;

  task automatic release_resets();
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("register_reset_cycles=%d", register_reset_cycles));
    $display("note: rst_n held for %0d clk edges, reg_rst_n for %0d reg_clk edges",
             core_reset_cycles, register_reset_cycles);
    fork
      begin
        repeat (core_reset_cycles) @(posedge clk);
        #100 rst_n = 1'b1;
      end
      begin
        repeat (register_reset_cycles) @(posedge reg_clk);
        #500 reg_rst_n = 1'b1;
      end
      begin
        @(negedge tck);
        trst_n = 1'b1;
      end
    join
  endtask

  // TAP DRIVER
  // TMS and TDI change on the falling edge of tck and TDO is sampled on the
  // rising edge.
  task automatic tap_step(logic mode, logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic tap_move(logic mode);
    logic unused;
    tap_step(mode, 1'b0, unused);
  endtask

  // Test-Logic-Reset, then Run-Test/Idle
  task automatic tap_reset();
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // From Run-Test/Idle through one IR or DR scan and back, first bit first
  task automatic tap_scan(bit instruction, int length, logic [127:0] data_in, output logic [127:0] data_out);
    tap_move(1'b1);
    if (instruction) begin
      tap_move(1'b1);
    end
    tap_move(1'b0);
    tap_move(1'b0);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic load_instruction(logic [3:0] code, output logic [3:0] captured);
    logic [127:0] data_out;
    tap_scan(1'b1, 4, {124'd0, code}, data_out);
    captured = data_out[3:0];
  endtask
