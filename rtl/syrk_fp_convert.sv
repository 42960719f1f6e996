// Int32 to weighted FP64 converter

module syrk_fp_convert (
  input  logic        clk,
  input  logic [31:0] value,
  input  logic [6:0]  weight,
  output logic [63:0] result
);

  logic        sign_q;
  logic [31:0] magnitude_q;
  logic [6:0]  weight_q;
  logic [4:0]  zeros;
  logic [31:0] normalized;
  logic [10:0] exponent;

  // Take sign and magnitude
  always_ff @(posedge clk) begin
    sign_q <= value[31];
    magnitude_q <= value[31] ? 32'(-value) : value;
    weight_q <= weight;
  end

  // Count leading zeros
  always_comb begin
    zeros = 5'd0;
    for (int i = 0; i < 32; i++) begin
      if (magnitude_q[i])
        zeros = 5'(31 - i);
    end
  end

  assign normalized = magnitude_q << zeros;
  assign exponent = 11'd1054 - {6'd0, zeros} + {4'd0, weight_q};

  // Pack the normalized value
  always_ff @(posedge clk) begin
    if (magnitude_q == 32'd0)
      result <= 64'd0;
    else
      result <= {sign_q, exponent, normalized[30:0], 21'd0};
  end

endmodule
