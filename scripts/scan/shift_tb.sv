`timescale 1ns/1ps

module shift_tb;

  logic shift_clock = 1'b0;

  `include "shift_tb_dut.svh"

  // TAP instruction that sets test_mode
  localparam bit [3:0] SCAN_MODE = 4'b0010;
  localparam int PATTERNS = CODE_BITS + 1;
  localparam int REPORTED = 4;

  // Zeros flush every chain, and then a single one goes in at MARKER. The
  // shifts until it comes out give each chain's length independently of the list.
  localparam int MARKER = MAX_LENGTH + 16;
  localparam int FLUSH_SHIFTS = 2 * MARKER;

  bit history [CHAINS][$];
  int mismatches [CHAINS];
  int measured [CHAINS];
  int passed = 0;
  int failed = 0;

  // Patterns below CODE_BITS give every flop of every chain its own binary
  // code, so any two flops in the wrong place differ in at least one load.
  function automatic bit pattern_bit(int pattern, int chain, int position);
    int unsigned mixed;
    if (pattern < CODE_BITS) begin
      return ((position * CHAINS + chain) >> pattern) & 1;
    end
    mixed = position * 32'h9e3779b1 + chain * 32'h85ebca6b;
    return mixed[17];
  endfunction

  task automatic shift_cycle();
    int edges;
    bit expected;
    #1 shift_clock = 1'b1;
    #5 shift_clock = 1'b0;
    #3;
    for (int chain = 0; chain < CHAINS; chain++) begin
      edges = history[chain].size();
      if (measured[chain] == 0 && edges > MARKER && scan_out[OUT_BIT[chain]] === !OUT_PARITY[chain]) begin
        measured[chain] = edges - MARKER;
      end
      if (edges >= LENGTH[chain]) begin
        expected = history[chain][edges - LENGTH[chain]] ^ OUT_PARITY[chain];
        if (scan_out[OUT_BIT[chain]] !== expected) begin
          if (mismatches[chain] < REPORTED) begin
            $display("chain %0d: %s is %b after %0d shifts, expected %b", chain, OUT_NAME[chain],
                     scan_out[OUT_BIT[chain]], edges, expected);
          end
          mismatches[chain]++;
        end
      end
    end
    #1;
  endtask

`ifdef SCAN_TAP
  task automatic tap_step(bit mode, bit data);
    tms = mode;
    tdi = data;
    #10 tck = 1'b1;
    #10 tck = 1'b0;
  endtask

  task automatic load_scan_mode();
    tck = 1'b0;
`ifdef SCAN_TAP_RESET
    trst_n = 1'b0;
    #40 trst_n = 1'b1;
`endif
    repeat (5) tap_step(1'b1, 1'b0);

    // Run-Test/Idle, Select-DR, Select-IR, Capture-IR, Shift-IR
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);

    // instruction, first bit first, leaving Shift-IR with the last
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, SCAN_MODE[i]);
    end

    // Update-IR, then stay in Run-Test/Idle
    tap_step(1'b1, 1'b0);
    repeat (3) tap_step(1'b0, 1'b0);
  endtask
`endif

  initial begin
    #(20.0 * ((PATTERNS + 1) * (MAX_LENGTH + 10) + FLUSH_SHIFTS) + 10000.0);
    $display("watchdog: shift did not finish");
    $fatal(1, "watchdog");
  end

  initial begin
    int position;
    bit value;
    scan_en = 1'b1;
    scan_in = '0;
`ifdef SCAN_TEST_MODE_PORT
    test_mode = 1'b1;
`endif
`ifdef SCAN_TAP
    load_scan_mode();
`endif
    #20;

    // CHAIN LENGTH
    for (int shift = 0; shift < FLUSH_SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[IN_BIT[chain]] = shift == MARKER;
        history[chain].push_back(shift == MARKER);
      end
      shift_cycle();
    end

    // LOAD AND UNLOAD
    // The last round only unloads the previous pattern.
    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
      for (int shift = 1; shift <= MAX_LENGTH; shift++) begin
        position = MAX_LENGTH - shift + 1;
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (pattern < PATTERNS && position <= LENGTH[chain]) begin
            value = pattern_bit(pattern, chain, position) ^ FLOP_PARITY[chain][position];
          end else begin
            value = pattern_bit(CODE_BITS, chain, position + shift * 5);
          end
          scan_in[IN_BIT[chain]] = value;
          history[chain].push_back(value);
        end
        shift_cycle();
      end

      // FLOP CONTENTS
      if (pattern < PATTERNS) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (position = 1; position <= LENGTH[chain]; position++) begin
            if (observed[chain][position] !== pattern_bit(pattern, chain, position)) begin
              if (mismatches[chain] < REPORTED) begin
                $display("chain %0d: flop %0d holds %b after load %0d, expected %b", chain, position,
                         observed[chain][position], pattern, pattern_bit(pattern, chain, position));
              end
              mismatches[chain]++;
            end
          end
        end
      end
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] != LENGTH[chain]) begin
        mismatches[chain]++;
      end
      $display("chain %0d (%s to %s, %0d flops listed, %0d measured): %s, %0d mismatches", chain,
               IN_NAME[chain], OUT_NAME[chain], LENGTH[chain], measured[chain],
               mismatches[chain] == 0 ? "pass" : "FAIL", mismatches[chain]);
      if (mismatches[chain] == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    if (failed > 0) begin
      $error("scan shift failed on %0d chains", failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
