// Reset synchronizer

module syrk_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_early_n,
  output logic reset_out_n
);

  logic [1:0] stage;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Let the reset pin through in test mode so that scan controls it
  assign reset_out_n = test_mode ? reset_in_n : stage[1];

  // Give the first stage, released on the first edge, to outputs that
  // must hold their reset value from the assertion on
  assign reset_early_n = test_mode ? reset_in_n : stage[0];

endmodule
