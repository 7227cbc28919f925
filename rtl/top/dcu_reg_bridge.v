// Four-phase register port on reg_clk, with each access performed once in the core domain.
module dcu_reg_bridge (
  // REGISTER PORT
  input             reg_clk,
  input             reg_rst_n,         // synchronized
  input             reg_rst_pin_n,     // the register port's reset pin
  input             reg_req,
  input             reg_write,
  input      [9:0]  reg_addr,
  input      [31:0] reg_wdata,
  output            reg_ack,
  output     [31:0] reg_rdata,

  // CORE SIDE
  input             clk,
  input             rst_n,             // synchronized
  output            access_valid,
  output reg        access_write,
  output reg [9:0]  access_addr,
  output reg [31:0] access_wdata,
  input      [31:0] access_rdata
);

  reg        request_q;                // request forwarded to the core
  reg        ack_q;
  reg [31:0] rdata_q;
  reg        core_ack;
  reg        access_q;
  wire       core_ack_sync;
  wire       request_sync;
  wire       port_pin_sync;
  wire       port_reset_sync;
  wire       capture;

  // REG_CLK SIDE
  dcu_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (reg_clk),
    .async_in (core_ack),
    .sync_out (core_ack_sync)
  );

  // A new request waits until the core has dropped the acknowledge of the
  // previous one, which may have been cut off by a register-port reset.
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_q <= 1'b0;
      ack_q <= 1'b0;
    end else if (request_q) begin
      request_q <= ~core_ack_sync;
      ack_q <= core_ack_sync;
    end else if (ack_q) begin
      ack_q <= reg_req;
    end else begin
      request_q <= reg_req & ~core_ack_sync;
    end
  end

  // The core's read data changes only at an access, at the edge that raises
  // its acknowledge.
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      rdata_q <= 32'd0;
    end else if (request_q & core_ack_sync) begin
      rdata_q <= access_rdata;
    end
  end

  // The synchronized reset gates both, so that they clear on the edge at which
  // the reset is asserted, one edge before their flops are reset.
  assign reg_ack = ack_q & reg_rst_n;
  assign reg_rdata = rdata_q & {32{reg_rst_n}};

  // CORE SIDE
  dcu_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  // The core takes a request only while the register port is out of reset.
  // After power-up the core may leave reset before the register port's flops
  // have been reset, and until then the request flop holds an arbitrary value.
  // The pin's level reaches clk two edges after the pin falls, before the
  // register port's own reset does, and the port's synchronized reset reaches
  // clk after that reset has cleared the request flop, so a request is taken
  // only when both are high.
  dcu_sync #(.WIDTH(2)) u_port_reset_sync (
    .clk      (clk),
    .async_in ({reg_rst_pin_n, reg_rst_n}),
    .sync_out ({port_pin_sync, port_reset_sync})
  );

  assign capture = port_pin_sync & port_reset_sync & request_sync & ~core_ack & ~access_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      access_q <= 1'b0;
    end else begin
      access_q <= capture;
    end
  end

  // The acknowledge of a performed access stays high through a core reset
  // until the request drops. Cleared by the core reset, it could reach reg_clk
  // as a pulse and be followed by a second access for the same request. It
  // falls while the register port's reset pin, as brought into clk, is low,
  // because at power-up the request flop keeps its arbitrary value until
  // reg_clk runs, so that the acknowledge's own power-up value does not
  // outlast the pin's reset.
  always @(posedge clk) begin
    core_ack <= (access_q & rst_n) | (core_ack & request_sync & port_pin_sync);
  end

  // The master holds address and data while the request is high.
  always @(posedge clk) begin
    if (capture) begin
      access_write <= reg_write;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  assign access_valid = access_q;

endmodule
