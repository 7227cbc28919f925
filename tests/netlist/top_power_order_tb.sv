// Four-state power-up of the top's final netlist with its slices, from an
// unknown start, in which the core leaves reset while reg_clk is stopped and
// the register port is held in reset. Once reg_clk runs and reg_rst_n is
// released, the first access is a write of CONTROL, whose reg_rdata must be
// 0, and a read of ID follows.
`timescale 1ps/1ps

module top_power_order_tb;

  `include "dcu_top_harness.svh"

  localparam int REG_TIMEOUT = 400;    // reg_clk cycles

  task automatic access(logic write, logic [9:0] address, logic [31:0] data, string what,
                        output logic [31:0] read_data);
    int waited;
    @(posedge reg_clk);
    #200;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    check($sformatf("reg_ack is %b for %s, expected 1", reg_ack, what), reg_ack === 1'b1);
    read_data = reg_rdata;
    #200;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT);
    check($sformatf("reg_ack is %b after the request of %s fell, expected 0", reg_ack, what), reg_ack === 1'b0);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;

    reg_clk_stopped = 1'b1;

    // The run must start from unknown state, or the check proves nothing
    #10;
    check("reg_ack or reg_rdata is unknown before the first clock edge, so the start is not from X",
          $isunknown({reg_ack, reg_rdata}));

    // The core leaves reset after eight clk edges; reg_clk stays stopped for
    // another 150 clk cycles with reg_rst_n low
    repeat (8) @(posedge clk);
    #100 rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    repeat (150) @(posedge clk);
    reg_clk_stopped = 1'b0;
    repeat (4) @(posedge reg_clk);
    #500 reg_rst_n = 1'b1;
    repeat (4) @(posedge clk);

    access(1'b1, 10'h001, 32'd0, "the first write", data);
    check($sformatf("reg_rdata is %h at the first write's reg_ack, expected 0", data), data === 32'd0);
    access(1'b0, 10'h000, 32'd0, "the read of ID", data);
    check($sformatf("ID reads %h, expected 44435501", data), data === 32'h4443_5501);
    access(1'b0, 10'h001, 32'd0, "the read of CONTROL", data);
    check($sformatf("CONTROL reads %h, expected 0", data), data === 32'd0);

    if (failed > 0) begin
      $error("top power order: %0d checks failed", failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
