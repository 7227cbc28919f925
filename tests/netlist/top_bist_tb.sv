// Memory BIST through the TAP on the top's final netlist with its slices, passing or with one failing SRAM.
`timescale 1ps/1ps

module top_bist_tb;

  `include "dcu_top_harness.svh"

  localparam logic [3:0] BIST_START = 4'b0011;
  localparam logic [3:0] BIST_STATUS = 4'b0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h1DC00001;
  localparam int SRAMS = 56;
  localparam int POLL_LIMIT = 20000;   // clk cycles, about eight times the run

  longint clk_cycles = 0;

  always @(posedge clk) begin
    clk_cycles++;
  end

  initial begin
    #100us;
    $display("watchdog: BIST did not finish");
    $fatal(1, "watchdog");
  end

  // SEQUENCE
  initial begin
    logic [127:0] data_out;
    logic [3:0]   captured;
    logic [64:0]  status;
    longint       started;
    int           polls;
    int           failing;
    logic [55:0]  expected_map;

    // +expect_fail=N names the one SRAM that a stuck bit makes fail
    failing = -1;
    void'($value$plusargs("expect_fail=%d", failing));
    expected_map = (failing >= 0) ? 56'd1 << failing : 56'd0;
    if (failing >= 0) begin
      $display("note: SRAM %0d is to fail", failing);
    end

    release_resets();
    repeat (8) @(posedge clk);
    tap_reset();

    // IDCODE is the instruction after reset
    tap_scan(1'b0, 32, 128'd0, data_out);
    check($sformatf("IDCODE reads %h, expected %h", data_out[31:0], IDCODE_VALUE), data_out[31:0] === IDCODE_VALUE);

    // START
    load_instruction(BIST_START, captured);
    started = clk_cycles;
    check($sformatf("instruction register captured %b, expected 0001", captured), captured === 4'b0001);

    // POLL
    // Each scan captures the status anew, with done low until the run ends
    load_instruction(BIST_STATUS, captured);
    polls = 0;
    do begin
      tap_scan(1'b0, 65, 128'd0, data_out);
      status = data_out[64:0];
      polls++;
    end while (status[0] !== 1'b1 && clk_cycles - started < POLL_LIMIT);

    // STATUS
    // The cycle count is that of the status read that saw done, so it bounds the run from above
    $display("BIST: done %b at status read %0d, %0d clk cycles after Update-IR, pass %b, aborted %b, index %0d, fail map %h",
             status[0], polls, clk_cycles - started, status[1], status[2], status[8:3], status[64:9]);
    check("BIST status holds unknown bits", !$isunknown(status));
    check("BIST is not done", status[0] === 1'b1);
    check("BIST reports aborted", status[2] === 1'b0);
    if (failing < 0) begin
      check("BIST does not report pass", status[1] === 1'b1);
      check("BIST reports a failing SRAM index", status[8:3] === 6'd0);
    end else begin
      check("BIST reports pass with a stuck bit", status[1] === 1'b0);
      check($sformatf("BIST reports index %0d, expected %0d", status[8:3], failing), status[8:3] === failing[5:0]);
    end
    for (int sram = 0; sram < SRAMS; sram++) begin
      check($sformatf("BIST reports SRAM %0d as %s", sram, status[9 + sram] === 1'b1 ? "failing" : "passing"),
            status[9 + sram] === expected_map[sram]);
    end

    if (failed > 0) begin
      $error("BIST: %0d checks failed", failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
