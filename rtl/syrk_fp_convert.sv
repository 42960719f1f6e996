// Int32 to weighted FP64 converter

module syrk_fp_convert (
  input  logic        clk,
  input  logic [31:0] value,
  input  logic [6:0]  weight,
  input  logic [2:0]  load,
  output logic [63:0] result
);

  // Take sign and magnitude
  logic        sign_q;
  logic [31:0] magnitude_q;
  logic [6:0]  weight_q;

  always_ff @(posedge clk) begin
    if (load[0]) begin
      sign_q <= value[31];
      magnitude_q <= value[31] ? 32'(-value) : value;
      weight_q <= weight;
    end
  end

  // Count leading zeros
  logic [4:0] zeros;

  always_comb begin
    zeros = 5'd0;
    for (int i = 0; i < 32; i++) begin
      if (magnitude_q[i])
        zeros = 5'(31 - i);
    end
  end

  logic        count_sign;
  logic [31:0] count_magnitude;
  logic [4:0]  count_zeros;
  logic [6:0]  count_weight;
  logic        count_zero;

  always_ff @(posedge clk) begin
    if (load[1]) begin
      count_sign <= sign_q;
      count_magnitude <= magnitude_q;
      count_zeros <= zeros;
      count_weight <= weight_q;
      count_zero <= magnitude_q == 32'd0;
    end
  end

  // Normalize and pack
  logic [31:0] normalized;
  logic [10:0] exponent;

  assign normalized = count_magnitude << count_zeros;
  assign exponent = 11'd1054 - {6'd0, count_zeros} + {4'd0, count_weight};

  always_ff @(posedge clk) begin
    if (load[2]) begin
      if (count_zero)
        result <= 64'd0;
      else
        result <= {count_sign, exponent, normalized[30:0], 21'd0};
    end
  end

endmodule
