// Reset synchronizer, bypassed in scan test
module sdc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic rst_n_synchronized;

  sdc_sync2 u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (rst_n_synchronized)
  );

  // Scan test drives the flops' resets straight from the port.
  assign rst_n_sync = test_mode ? rst_n_async : rst_n_synchronized;

endmodule
