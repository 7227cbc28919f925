// Reset synchronizer that passes both edges of the pin in step with the clock.
module dcu_reset_sync (
  input  clk,
  input  rst_pin_n,
  input  test_mode,
  output rst_n
);

  wire rst_sync_n;
  wire functional_mode;

  dcu_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .async_in (rst_pin_n),
    .sync_out (rst_sync_n)
  );

  // SCAN BYPASS
  // The bypass is built from fixed kit cells, because synthesis made the mux
  // with a consensus term that kept the pin in the reset nets while test_mode
  // is 0. With the AND-OR cell, test_mode = 0 blocks the pin's arc outright.
  INVx1_ASAP7_75t_R u_mode_inv (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_pin_n),
    .B1 (functional_mode),
    .B2 (rst_sync_n),
    .Y  (rst_n)
  );

endmodule
