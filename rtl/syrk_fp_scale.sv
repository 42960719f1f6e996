// FP64 final scaling by a power of two

module syrk_fp_scale (
  input  logic               clk,
  input  logic               apply,
  input  logic [63:0]        value,
  input  logic signed [12:0] scale,
  input  logic               invalid,
  output logic [63:0]        result
);

  localparam logic [63:0] DEFAULT_NAN = 64'h7FF8_0000_0000_0000;

  // Add the scale to the exponent
  logic signed [13:0] target;
  logic signed [13:0] distance;

  assign target = 14'(signed'({3'd0, value[62:52]})) + 14'(scale);
  assign distance = 14'sd1 - target;

  logic        exponent_apply;
  logic [63:0] exponent_value;
  logic        exponent_invalid;
  logic        exponent_zero;
  logic        exponent_overflow;
  logic        exponent_subnormal;
  logic [10:0] exponent_field;
  logic [5:0]  exponent_shift;

  always_ff @(posedge clk) begin
    exponent_apply <= apply;
    exponent_value <= value;
    exponent_invalid <= invalid;
    exponent_zero <= value[62:52] == 11'd0;
    exponent_overflow <= target > 14'sd2046;
    exponent_subnormal <= target < 14'sd1;
    exponent_field <= target[10:0];
    exponent_shift <= (distance > 14'sd63) ? 6'd63 : distance[5:0];
  end

  // Shift a subnormal result into place
  logic [115:0] shifted;

  assign shifted = {1'b1, exponent_value[51:0], 63'd0} >> exponent_shift;

  logic        shift_apply;
  logic [63:0] shift_value;
  logic        shift_invalid;
  logic        shift_zero;
  logic        shift_overflow;
  logic        shift_subnormal;
  logic [10:0] shift_field;
  logic [51:0] shift_fraction;
  logic        shift_guard;
  logic        shift_sticky;

  always_ff @(posedge clk) begin
    shift_apply <= exponent_apply;
    shift_value <= exponent_value;
    shift_invalid <= exponent_invalid;
    shift_zero <= exponent_zero;
    shift_overflow <= exponent_overflow;
    shift_subnormal <= exponent_subnormal;
    shift_field <= exponent_field;
    shift_fraction <= shifted[114:63];
    shift_guard <= shifted[62];
    shift_sticky <= |shifted[61:0];
  end

  // Round a subnormal result to nearest even
  // A carry out of the fraction gives the smallest normal number, which is
  // the correct encoding.
  logic        round_up;
  logic [62:0] rounded;

  assign round_up = shift_guard && (shift_sticky || shift_fraction[0]);
  assign rounded = {11'd0, shift_fraction} + 63'(round_up);

  always_ff @(posedge clk) begin
    if (!shift_apply)
      result <= shift_value;
    else if (shift_invalid)
      result <= DEFAULT_NAN;
    else if (shift_zero)
      result <= shift_value;
    else if (shift_overflow)
      result <= {shift_value[63], 11'h7FF, 52'd0};
    else if (shift_subnormal)
      result <= {shift_value[63], rounded};
    else
      result <= {shift_value[63], shift_field, shift_value[51:0]};
  end

endmodule
