// Pipelined FP64 adder for normal and zero operands

module syrk_fp_add (
  input  logic        clk,
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic [63:0] sum
);

  // Order the operands by magnitude
  logic        swap;
  logic [63:0] larger;
  logic [63:0] smaller;
  logic        larger_zero;
  logic        smaller_zero;
  logic [10:0] distance;

  assign swap = b[62:0] > a[62:0];
  assign larger = swap ? b : a;
  assign smaller = swap ? a : b;
  assign larger_zero = larger[62:52] == 11'd0;
  assign smaller_zero = smaller[62:52] == 11'd0;
  assign distance = larger[62:52] - smaller[62:52];

  logic        order_sign;
  logic [10:0] order_exponent;
  logic [52:0] order_large;
  logic [52:0] order_small;
  logic [5:0]  order_shift;
  logic        order_subtract;
  logic        order_zeros;

  always_ff @(posedge clk) begin
    order_sign <= larger[63];
    order_exponent <= larger[62:52];
    order_large <= {!larger_zero, larger[51:0]};
    order_small <= {!smaller_zero, smaller[51:0]};
    order_shift <= (distance > 11'd63) ? 6'd63 : distance[5:0];
    order_subtract <= larger[63] ^ smaller[63];
    order_zeros <= larger_zero;
  end

  // Align the smaller operand with guard, round and sticky bits
  logic [115:0] shifted;

  assign shifted = {order_small, 63'd0} >> order_shift;

  logic        align_sign;
  logic [10:0] align_exponent;
  logic [55:0] align_large;
  logic [55:0] align_small;
  logic        align_subtract;
  logic        align_zeros;

  always_ff @(posedge clk) begin
    align_sign <= order_sign;
    align_exponent <= order_exponent;
    align_large <= {order_large, 3'd0};
    align_small <= {shifted[115:61], |shifted[60:0]};
    align_subtract <= order_subtract;
    align_zeros <= order_zeros;
  end

  // Add or subtract the magnitudes
  logic        add_sign;
  logic [10:0] add_exponent;
  logic [56:0] add_total;
  logic        add_zeros;

  always_ff @(posedge clk) begin
    add_sign <= align_sign;
    add_exponent <= align_exponent;
    add_total <= align_subtract ? {1'b0, align_large} - {1'b0, align_small}
                                : {1'b0, align_large} + {1'b0, align_small};
    add_zeros <= align_zeros;
  end

  // Count leading zeros of the total
  logic [5:0] leading;

  always_comb begin
    leading = 6'd56;
    for (int i = 0; i < 56; i++) begin
      if (add_total[i])
        leading = 6'(55 - i);
    end
  end

  logic        count_sign;
  logic [10:0] count_exponent;
  logic [56:0] count_total;
  logic [5:0]  count_leading;
  logic        count_zero;

  always_ff @(posedge clk) begin
    count_sign <= add_sign;
    count_exponent <= add_exponent;
    count_total <= add_total;
    count_leading <= leading;
    count_zero <= add_zeros || add_total == 57'd0;
  end

  // Normalize to a leading one at bit 55
  logic [55:0] normalized;
  logic [10:0] normalized_exponent;

  always_comb begin
    if (count_total[56]) begin
      normalized = {count_total[56:2], count_total[1] | count_total[0]};
      normalized_exponent = count_exponent + 11'd1;
    end else begin
      normalized = count_total[55:0] << count_leading;
      normalized_exponent = count_exponent - {5'd0, count_leading};
    end
  end

  logic        shift_sign;
  logic [10:0] shift_exponent;
  logic [55:0] shift_mantissa;
  logic        shift_zero;

  always_ff @(posedge clk) begin
    shift_sign <= count_sign;
    shift_exponent <= normalized_exponent;
    shift_mantissa <= normalized;
    shift_zero <= count_zero;
  end

  // Round to nearest even
  // A carry out of the fraction moves into the exponent field, which is the
  // correct encoding of the rounded-up value.
  logic round_up;

  assign round_up = shift_mantissa[2] && (shift_mantissa[1] || shift_mantissa[0] || shift_mantissa[3]);

  always_ff @(posedge clk) begin
    if (shift_zero)
      sum <= 64'd0;
    else
      sum <= {shift_sign, {shift_exponent, shift_mantissa[54:3]} + 63'(round_up)};
  end

endmodule
