// Model of the 64-word by 256-bit SRAM macro that can carry one stuck bit, for the BIST failure runs.
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];

  bit stuck = 1'b0;
  int stuck_address = 0;
  int stuck_bit = 0;
  bit stuck_value = 1'b0;

`ifdef SRAM_STUCK_BIT
  initial begin
    stuck = stuck_bit_here($sformatf("%m"), stuck_address, stuck_bit, stuck_value, 64, 256);
  end
`endif

  // a write returns the old word, as the macro's timing view assumes
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (stuck && addr_in == stuck_address) begin
        rd_out[stuck_bit] <= stuck_value;
      end
    end
  end

`ifdef SRAM_STUCK_BIT
  `include "stuck_bit.svh"
`endif

endmodule
