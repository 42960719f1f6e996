// FP64 final scaling by a power of two

module syrk_fp_scale (
  input  logic               clk,
  input  logic               apply,
  input  logic [63:0]        value,
  input  logic signed [12:0] scale,
  input  logic               invalid,
  input  logic [4:0]         load,
  output logic [63:0]        result
);

  localparam logic [63:0] DEFAULT_NAN = 64'h7FF8_0000_0000_0000;

  typedef enum logic [2:0] {
    KEEP,
    NAN,
    INFINITE,
    SUBNORMAL,
    NORMAL
  } outcome_t;

  // Add the scale to the exponent
  logic signed [13:0] target;
  logic signed [13:0] distance;

  assign target = 14'(signed'({3'd0, value[62:52]})) + 14'(scale);
  assign distance = 14'sd1 - target;

  logic [63:0] exponent_value;
  outcome_t    exponent_outcome;
  logic [10:0] exponent_field;
  logic [5:0]  exponent_shift;

  always_ff @(posedge clk) begin
    if (load[0]) begin
      exponent_value <= value;
      exponent_field <= target[10:0];
      exponent_shift <= (distance > 14'sd63) ? 6'd63 : distance[5:0];
      if (!apply || (!invalid && value[62:52] == 11'd0))
        exponent_outcome <= KEEP;
      else if (invalid)
        exponent_outcome <= NAN;
      else if (target > 14'sd2046)
        exponent_outcome <= INFINITE;
      else if (target < 14'sd1)
        exponent_outcome <= SUBNORMAL;
      else
        exponent_outcome <= NORMAL;
    end
  end

  // Shift a subnormal result by whole bytes, keeping the dropped bits as sticky
  logic [115:0] coarse;

  assign coarse = {1'b1, exponent_value[51:0], 63'd0} >> {exponent_shift[5:3], 3'd0};

  logic [63:0]  coarse_value;
  outcome_t     coarse_outcome;
  logic [10:0]  coarse_field;
  logic [2:0]   coarse_remaining;
  logic [115:0] coarse_mantissa;

  always_ff @(posedge clk) begin
    if (load[1]) begin
      coarse_value <= exponent_value;
      coarse_outcome <= exponent_outcome;
      coarse_field <= exponent_field;
      coarse_remaining <= exponent_shift[2:0];
      coarse_mantissa <= coarse;
    end
  end

  // Finish the shift
  logic [115:0] fine;

  assign fine = coarse_mantissa >> coarse_remaining;

  logic [63:0] shift_value;
  outcome_t    shift_outcome;
  logic [10:0] shift_field;
  logic [51:0] shift_fraction;
  logic        shift_guard;
  logic        shift_sticky;

  always_ff @(posedge clk) begin
    if (load[2]) begin
      shift_value <= coarse_value;
      shift_outcome <= coarse_outcome;
      shift_field <= coarse_field;
      shift_fraction <= fine[114:63];
      shift_guard <= fine[62];
      shift_sticky <= |fine[61:0];
    end
  end

  // Round a subnormal result to nearest even
  // A carry out of the fraction gives the smallest normal number, which is
  // the correct encoding.
  logic        round_up;
  logic [63:0] round_value;
  outcome_t    round_outcome;
  logic [10:0] round_field;
  logic [62:0] rounded;

  assign round_up = shift_guard && (shift_sticky || shift_fraction[0]);

  always_ff @(posedge clk) begin
    if (load[3]) begin
      round_value <= shift_value;
      round_outcome <= shift_outcome;
      round_field <= shift_field;
      rounded <= {11'd0, shift_fraction} + 63'(round_up);
    end
  end

  // Select the result
  always_ff @(posedge clk) begin
    if (load[4]) begin
      case (round_outcome)
        NAN:       result <= DEFAULT_NAN;
        INFINITE:  result <= {round_value[63], 11'h7FF, 52'd0};
        SUBNORMAL: result <= {round_value[63], rounded};
        NORMAL:    result <= {round_value[63], round_field, round_value[51:0]};
        default:   result <= round_value;
      endcase
    end
  end

endmodule
