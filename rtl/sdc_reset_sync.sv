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

  logic functional_mode;

  assign functional_mode = !test_mode;

  // Scan test drives the flops' resets straight from the port. The bypass is a kit AND-OR cell so that synthesis
  // cannot fold it into a form in which the raw reset still reaches the flops with test_mode held low.
  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (rst_n_async),
    .A2 (test_mode),
    .B1 (rst_n_synchronized),
    .B2 (functional_mode),
    .Y  (rst_n_sync)
  );

endmodule
