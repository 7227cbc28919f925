// Four-state reset of the top's final netlist with its slices, from an unknown start.
`timescale 1ps/1ps

module top_reset_tb;

  `include "dcu_top_harness.svh"

  localparam int IDLE_CYCLES = 600;    // about 22 tck cycles

  `define EXPECT_KNOWN(signal, phase) \
    check($sformatf("%s is %b %s", `"signal`", signal, phase), !$isunknown(signal));

  // The ports that carry no payload. The beat's keep, slice and last come
  // from the output buffer's SRAM and sideband, like its data, and are only
  // defined while result_valid is high.
  task automatic check_controls(string phase);
    `EXPECT_KNOWN(stream0_a_ready, phase)
    `EXPECT_KNOWN(stream0_b_ready, phase)
    `EXPECT_KNOWN(stream1_a_ready, phase)
    `EXPECT_KNOWN(stream1_b_ready, phase)
    `EXPECT_KNOWN(stream2_a_ready, phase)
    `EXPECT_KNOWN(stream2_b_ready, phase)
    `EXPECT_KNOWN(stream3_a_ready, phase)
    `EXPECT_KNOWN(stream3_b_ready, phase)
    `EXPECT_KNOWN(result_valid, phase)
    if (result_valid) begin
      `EXPECT_KNOWN(result_keep, phase)
      `EXPECT_KNOWN(result_slice, phase)
      `EXPECT_KNOWN(result_last, phase)
    end
    `EXPECT_KNOWN(reg_ack, phase)
    `EXPECT_KNOWN(reg_rdata, phase)
    `EXPECT_KNOWN(tdo, phase)
  endtask

  function automatic logic [7:0] stream_ready();
    return {stream3_b_ready, stream3_a_ready, stream2_b_ready, stream2_a_ready,
            stream1_b_ready, stream1_a_ready, stream0_b_ready, stream0_a_ready};
  endfunction

  // Every handshake output is low in reset and in idle with CONTROL at 0
  task automatic check_core_handshakes(string phase);
    check($sformatf("stream ready is %b %s, expected 0", stream_ready(), phase), stream_ready() === 8'd0);
    check($sformatf("result_valid is %b %s, expected 0", result_valid, phase), result_valid === 1'b0);
  endtask

  task automatic check_register_port(string phase);
    check($sformatf("reg_ack is %b %s, expected 0", reg_ack, phase), reg_ack === 1'b0);
    check($sformatf("reg_rdata is %h %s, expected 0", reg_rdata, phase), reg_rdata === 32'd0);
  endtask

  // SEQUENCE
  initial begin
    int unknown_at_start;

    // The run must start from unknown state, or the check proves nothing
    #10;
    unknown_at_start = $isunknown(stream_ready()) + $isunknown(result_valid) + $isunknown(reg_ack);
    check("no handshake output is unknown before the first clock edge, so the start is not from X",
          unknown_at_start > 0);

    // The handshake outputs are low from the second edge after the pin falls
    fork
      begin
        repeat (2) @(posedge clk);
        #50;
        check_core_handshakes("at the second clk edge in reset");
      end
      begin
        repeat (2) @(posedge reg_clk);
        #50;
        check_register_port("at the second reg_clk edge in reset");
      end
      release_resets();
    join

    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(posedge clk);
      #100;
      check_controls($sformatf("in idle cycle %0d after reset", cycle));
      check_core_handshakes($sformatf("in idle cycle %0d after reset", cycle));
      check($sformatf("reg_ack is %b in idle cycle %0d, expected 0", reg_ack, cycle), reg_ack === 1'b0);
      check($sformatf("tdo is %b in idle cycle %0d, expected 0", tdo, cycle), tdo === 1'b0);
    end

    if ($isunknown(result_data)) begin
      $display("note: result_data holds unknown bits after reset (payload, not checked)");
    end
    if ($isunknown({result_keep, result_slice, result_last})) begin
      $display("note: result_keep, result_slice or result_last holds unknown bits with result_valid low");
    end
    if ($isunknown(scan_out)) begin
      $display("note: scan_out holds unknown bits after reset (scan data, not checked)");
    end
    if (failed > 0) begin
      $error("top reset: %0d checks failed", failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
