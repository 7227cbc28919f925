// Staging SRAM of 64 words by 256 bits, with the BIST port in front of the macro.
module dcu_sram_64x256 (
  input          clk,
  input          ce,
  input          we,
  input  [5:0]   addr,
  input  [255:0] wdata,
  output [255:0] rdata,
  input          bist_mode,    // BIST owns the macro
  input          bist_ce,
  input          bist_we,
  input  [5:0]   bist_addr,
  input          bist_data,    // solid background
  output         bist_all_ones,
  output         bist_all_zeros
);

  wire         macro_ce;
  wire         macro_we;
  wire [5:0]   macro_addr;
  wire [255:0] macro_wdata;

  assign macro_ce = bist_mode ? bist_ce : ce;
  assign macro_we = bist_mode ? bist_we : we;
  assign macro_addr = bist_mode ? bist_addr : addr;
  assign macro_wdata = bist_mode ? {256{bist_data}} : wdata;

  fakeram7_64x256 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  assign bist_all_ones = &rdata;
  assign bist_all_zeros = ~|rdata;

endmodule
