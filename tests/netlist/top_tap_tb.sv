// Every TAP instruction on the top's final netlist with its slices: register lengths, IDCODE, scan mode and BIST.
`timescale 1ps/1ps

module top_tap_tb;

  `include "dcu_top_harness.svh"

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] SCAN_MODE = 4'b0010;
  localparam logic [3:0] BIST_START = 4'b0011;
  localparam logic [3:0] BIST_STATUS = 4'b0100;
  localparam logic [3:0] BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1DC00001;
  localparam int IR_LENGTH = 4;
  localparam int STATUS_LENGTH = 65;
  localparam int POLL_LIMIT = 20000;   // clk cycles, about eight times a BIST run

  // Shifted through every register to find its length
  localparam logic [127:0] PROBE = 128'h9E3779B97F4A7C15F39CC0605CEDC834;

  longint clk_cycles = 0;

  always @(posedge clk) begin
    clk_cycles++;
  end

  initial begin
    #500us;
    $display("watchdog: the TAP sequence did not finish");
    $fatal(1, "watchdog");
  end

  // LENGTH
  // The register first returns what it captured and then the probe, delayed
  // by its length
  function automatic int delay_of(logic [127:0] sent, logic [127:0] received, int bits);
    bit same;
    for (int length = 1; length < bits - 16; length++) begin
      same = 1'b1;
      for (int i = 0; i + length < bits; i++) begin
        if (received[i + length] !== sent[i]) begin
          same = 1'b0;
        end
      end
      if (same) begin
        return length;
      end
    end
    return 0;
  endfunction

  // An instruction scan of 32 bits that leaves code in the register
  task automatic scan_instruction(logic [3:0] code, output int length, output logic [3:0] captured);
    logic [127:0] sent;
    logic [127:0] received;
    sent = {96'd0, code, PROBE[27:0]};
    tap_scan(1'b1, 32, sent, received);
    length = delay_of(sent, received, 32);
    captured = received[3:0];
  endtask

  task automatic scan_data(output int length, output logic [127:0] captured);
    logic [127:0] received;
    tap_scan(1'b0, 128, PROBE, received);
    length = delay_of(PROBE, received, 128);
    captured = received;
  endtask

  function automatic int expected_length(logic [3:0] code);
    case (code)
      IDCODE:      return 32;
      BIST_STATUS: return STATUS_LENGTH;
      default:     return 1;
    endcase
  endfunction

  function automatic string instruction_name(logic [3:0] code);
    case (code)
      IDCODE:      return "IDCODE";
      SCAN_MODE:   return "SCAN_MODE";
      BIST_START:  return "BIST_START";
      BIST_STATUS: return "BIST_STATUS";
      default:     return "BYPASS";
    endcase
  endfunction

  // The slices take test_mode from the TAP
  function automatic logic [3:0] slice_test_mode();
    return {dut.u_slice3.test_mode, dut.u_slice2.test_mode, dut.u_slice1.test_mode, dut.u_slice0.test_mode};
  endfunction

  // Sampled half a tck period after the edge that set it, behind the netlist's buffers
  task automatic check_test_mode(string when, logic expected);
    logic [3:0] seen;
    @(negedge tck);
    seen = slice_test_mode();
    check($sformatf("test_mode is %b at the slices %s, expected %b", seen, when, {4{expected}}), seen === {4{expected}});
  endtask

  // BIST STATUS
  task automatic read_status(output logic [64:0] status, output longint waited);
    logic [127:0] received;
    logic [3:0]   captured;
    longint       started;
    started = clk_cycles;
    load_instruction(BIST_STATUS, captured);
    do begin
      tap_scan(1'b0, STATUS_LENGTH, 128'd0, received);
      status = received[64:0];
    end while (status[0] !== 1'b1 && clk_cycles - started < POLL_LIMIT);
    waited = clk_cycles - started;
  endtask

  task automatic show_status(string run, logic [64:0] status);
    $display("BIST %s: done %b, pass %b, aborted %b, index %0d, fail map %h", run, status[0], status[1], status[2],
             status[8:3], status[64:9]);
  endtask

  // SEQUENCE
  initial begin
    int           length;
    logic [3:0]   captured_ir;
    logic [127:0] captured;
    logic [64:0]  status;
    longint       waited;

    release_resets();
    repeat (8) @(posedge clk);
    tap_reset();

    // RESET VALUE
    scan_data(length, captured);
    $display("TAP after reset: data register of %0d bits, captured %h", length, captured[31:0]);
    check($sformatf("the data register after reset has %0d bits, expected 32", length), length == 32);
    check($sformatf("IDCODE reads %h after reset, expected %h", captured[31:0], IDCODE_VALUE),
          captured[31:0] === IDCODE_VALUE);
    check_test_mode("after reset", 1'b0);

    // EVERY CODE
    // Codes outside the four instructions select BYPASS
    for (int code = 0; code < 16; code++) begin
      scan_instruction(code[3:0], length, captured_ir);
      check($sformatf("the instruction register has %0d bits, expected %0d", length, IR_LENGTH), length == IR_LENGTH);
      check($sformatf("the instruction register captured %b, expected 0001", captured_ir), captured_ir === 4'b0001);
      scan_data(length, captured);
      $display("TAP instruction %b (%s): data register of %0d bits, captured %0h", code[3:0],
               instruction_name(code[3:0]), length, captured & ((128'd1 << length) - 1));
      check($sformatf("instruction %b selects %0d bits, expected %0d", code[3:0], length, expected_length(code[3:0])),
            length == expected_length(code[3:0]));
      if (code == IDCODE) begin
        check($sformatf("IDCODE reads %h, expected %h", captured[31:0], IDCODE_VALUE), captured[31:0] === IDCODE_VALUE);
      end else if (code != BIST_STATUS) begin
        check($sformatf("instruction %b captures %b, expected 0", code[3:0], captured[0]), captured[0] === 1'b0);
      end
    end

    // A BIST run started in the loop must end before the runs below
    read_status(status, waited);
    check("the BIST run started among the codes is not done", status[0] === 1'b1);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #100 rst_n = 1'b1;
    repeat (8) @(posedge clk);

    // SCAN MODE
    // Entered by SCAN_MODE, and left by another instruction, by Test-Logic-Reset
    // through tms, or by trst_n
    load_instruction(SCAN_MODE, captured_ir);
    repeat (2) tap_move(1'b0);
    check_test_mode("under SCAN_MODE", 1'b1);
    load_instruction(IDCODE, captured_ir);
    check_test_mode("after loading IDCODE", 1'b0);

    load_instruction(SCAN_MODE, captured_ir);
    check_test_mode("under SCAN_MODE again", 1'b1);
    tap_reset();
    check_test_mode("after Test-Logic-Reset through tms", 1'b0);

    load_instruction(SCAN_MODE, captured_ir);
    check_test_mode("under SCAN_MODE a third time", 1'b1);
    @(negedge tck);
    trst_n = 1'b0;
    check_test_mode("while trst_n is low", 1'b0);
    trst_n = 1'b1;
    check_test_mode("after trst_n", 1'b0);
    tap_reset();

    // BIST
    load_instruction(BIST_START, captured_ir);
    read_status(status, waited);
    show_status("run", status);
    check("BIST status holds unknown bits", !$isunknown(status));
    check("BIST is not done", status[0] === 1'b1);
    check("BIST does not report pass", status[1] === 1'b1);
    check("BIST reports aborted", status[2] === 1'b0);
    check("BIST reports a failing SRAM", status[64:3] === '0);

    // ABORT THROUGH TMS
    // Test-Logic-Reset a few tck cycles into the run, far ahead of its end
    load_instruction(BIST_START, captured_ir);
    repeat (4) tap_move(1'b0);
    tap_reset();
    read_status(status, waited);
    show_status("aborted through tms", status);
    check("an aborted BIST is not done", status[0] === 1'b1);
    check("an aborted BIST reports pass", status[1] === 1'b0);
    check("a BIST run is not aborted by Test-Logic-Reset", status[2] === 1'b1);

    // ABORT THROUGH TRST_N
    load_instruction(BIST_START, captured_ir);
    repeat (4) tap_move(1'b0);
    @(negedge tck);
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    tap_reset();
    read_status(status, waited);
    show_status("aborted through trst_n", status);
    check("an aborted BIST is not done", status[0] === 1'b1);
    check("an aborted BIST reports pass", status[1] === 1'b0);
    check("a BIST run is not aborted by trst_n", status[2] === 1'b1);

    if (failed > 0) begin
      $error("TAP: %0d checks failed", failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
