// Four-state reset of the slice's final netlist, from an unknown start.
`timescale 1ps/1ps

module slice_reset_tb;

  localparam int RESET_CYCLES = 2;       // documented minimum
  localparam int IDLE_CYCLES = 64;

  // CLOCK
  logic clk = 1'b0;

  always #370 clk = ~clk;

  // INPUTS
  // Stream payload and scan data are left unknown, since a source may drive
  // anything while valid or scan_en is low.
  logic         rst_n = 1'b0;
  logic [511:0] a_data = 'x;
  logic [3:0]   a_count = 'x;
  logic         a_last = 1'bx;
  logic         a_valid = 1'b0;
  logic [511:0] b_data = 'x;
  logic [3:0]   b_count = 'x;
  logic         b_last = 1'bx;
  logic         b_valid = 1'b0;
  logic         result_ready = 1'b1;
  logic [31:0]  key_lo = '0;
  logic [32:0]  key_hi = '0;
  logic         enable = 1'b0;
  logic         bist_start = 1'b0;
  logic         bist_abort = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = 'x;

  // OUTPUTS
  wire          a_ready;
  wire          b_ready;
  wire [511:0]  result_data;           // payload
  wire [3:0]    result_keep;
  wire          result_last;
  wire          result_valid;
  wire          drained;
  wire          order_error_a;
  wire          order_error_b;
  wire          saturated;
  wire [3:0]    dropped_inc;
  wire          bist_done;
  wire [11:0]   bist_fail;
  wire [23:0]   scan_out;              // payload

  dcu_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .a_data        (a_data),
    .a_count       (a_count),
    .a_last        (a_last),
    .a_valid       (a_valid),
    .a_ready       (a_ready),
    .b_data        (b_data),
    .b_count       (b_count),
    .b_last        (b_last),
    .b_valid       (b_valid),
    .b_ready       (b_ready),
    .result_data   (result_data),
    .result_keep   (result_keep),
    .result_last   (result_last),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .key_lo        (key_lo),
    .key_hi        (key_hi),
    .enable        (enable),
    .drained       (drained),
    .order_error_a (order_error_a),
    .order_error_b (order_error_b),
    .saturated     (saturated),
    .dropped_inc   (dropped_inc),
    .bist_start    (bist_start),
    .bist_abort    (bist_abort),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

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

  `define EXPECT_KNOWN(signal, phase) \
    check($sformatf("%s is %b %s", `"signal`", signal, phase), !$isunknown(signal));

  `define EXPECT_LOW(signal, phase) \
    check($sformatf("%s is %b %s, expected 0", `"signal`", signal, phase), signal === 1'b0);

  task automatic check_controls(string phase);
    `EXPECT_KNOWN(a_ready, phase)
    `EXPECT_KNOWN(b_ready, phase)
    `EXPECT_KNOWN(result_valid, phase)
    `EXPECT_KNOWN(result_keep, phase)
    `EXPECT_KNOWN(result_last, phase)
    `EXPECT_KNOWN(drained, phase)
    `EXPECT_KNOWN(order_error_a, phase)
    `EXPECT_KNOWN(order_error_b, phase)
    `EXPECT_KNOWN(saturated, phase)
    `EXPECT_KNOWN(dropped_inc, phase)
    `EXPECT_KNOWN(bist_done, phase)
    `EXPECT_KNOWN(bist_fail, phase)
  endtask

  // The handshake outputs are low while the slice is disabled and in reset
  task automatic check_handshakes(string phase);
    `EXPECT_LOW(a_ready, phase)
    `EXPECT_LOW(b_ready, phase)
    `EXPECT_LOW(result_valid, phase)
  endtask

  // SEQUENCE
  initial begin
    // The run must start from unknown state, or the check proves nothing
    #10;
    check("no control output is unknown before the first clock edge, so the start is not from X",
          $isunknown({a_ready, b_ready, result_valid, drained, bist_done}));

    repeat (RESET_CYCLES) @(posedge clk);
    #100 rst_n = 1'b1;

    // one edge registers the reset inside the slice
    @(posedge clk);
    #100;
    check_handshakes("at the end of reset");

    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(posedge clk);
      #100;
      check_controls($sformatf("in idle cycle %0d after reset", cycle));
      check_handshakes($sformatf("in idle cycle %0d after reset", cycle));
    end
    check($sformatf("drained is %b after reset, expected 1", drained), drained === 1'b1);
    `EXPECT_LOW(bist_done, "after reset")

    if ($isunknown(result_data)) begin
      $display("note: result_data holds unknown bits after reset (payload, not checked)");
    end
    if ($isunknown(scan_out)) begin
      $display("note: scan_out holds unknown bits after reset (scan data, not checked)");
    end
    if (failed > 0) begin
      $error("slice reset: %0d checks failed", failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
