// Reset synchronizer that passes both edges of the pin in step with the clock.
module dcu_reset_sync (
  input  clk,
  input  rst_pin_n,
  input  test_mode,
  output rst_n
);

  wire rst_sync_n;

  dcu_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .async_in (rst_pin_n),
    .sync_out (rst_sync_n)
  );

  // scan controls the reset straight from the pin
  assign rst_n = test_mode ? rst_pin_n : rst_sync_n;

endmodule
