// Reset synchronizer that test mode holds released.
module rsb_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic synchronized_n;

  // The pin goes through a plain data synchronizer, because the scan flops
  // of the library have no reset pin and every reset is used synchronously.
  rsb_sync u_sync (
    .clk (clk),
    .d   (rst_pin_n),
    .q   (synchronized_n)
  );

  assign rst_n = synchronized_n | test_mode;

endmodule
