// Reset synchronizers and tile clock gates

module syrk_clkrst (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hclk,
  input  logic       hresetn,
  input  logic       tck,
  input  logic       trst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [7:0] tile_clk_en,

  output logic       core_rst_n,
  output logic       core_from_fabric_rst_n,
  output logic       core_from_test_rst_n,
  output logic       fabric_rst_n,
  output logic       fabric_rst_early_n,
  output logic       fabric_from_core_rst_n,
  output logic       fabric_from_test_rst_n,
  output logic       test_rst_n,
  output logic       test_from_core_rst_n,
  output logic       test_from_fabric_rst_n,
  output logic [7:0] tile_clk
);

  // Synchronize each reset in its own domain
  syrk_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  syrk_reset_sync u_fabric_reset (
    .clk         (hclk),
    .reset_in_n    (hresetn),
    .test_mode     (test_mode),
    .reset_early_n (fabric_rst_early_n),
    .reset_out_n   (fabric_rst_n)
  );

  syrk_reset_sync u_test_reset (
    .clk         (tck),
    .reset_in_n  (trst_n),
    .test_mode   (test_mode),
    .reset_out_n (test_rst_n)
  );

  // Bring the other two resets into the core domain
  syrk_reset_sync u_core_from_fabric_reset (
    .clk         (clk),
    .reset_in_n  (hresetn),
    .test_mode   (test_mode),
    .reset_out_n (core_from_fabric_rst_n)
  );

  syrk_reset_sync u_core_from_test_reset (
    .clk         (clk),
    .reset_in_n  (trst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_from_test_rst_n)
  );

  // Bring the other two resets into the fabric domain
  syrk_reset_sync u_fabric_from_core_reset (
    .clk         (hclk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (fabric_from_core_rst_n)
  );

  syrk_reset_sync u_fabric_from_test_reset (
    .clk         (hclk),
    .reset_in_n  (trst_n),
    .test_mode   (test_mode),
    .reset_out_n (fabric_from_test_rst_n)
  );

  // Bring the other two resets into the test domain
  syrk_reset_sync u_test_from_core_reset (
    .clk         (tck),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (test_from_core_rst_n)
  );

  syrk_reset_sync u_test_from_fabric_reset (
    .clk         (tck),
    .reset_in_n  (hresetn),
    .test_mode   (test_mode),
    .reset_out_n (test_from_fabric_rst_n)
  );

  // Gate each tile clock
  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
    syrk_clock_gate u_gate (
      .clk         (clk),
      .enable      (tile_clk_en[tile]),
      .test_enable (scan_en),
      .gated_clk   (tile_clk[tile])
    );
  end

endmodule
