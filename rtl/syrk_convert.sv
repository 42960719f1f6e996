// FP64 element to int8 slices

module syrk_convert (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            valid,
  input  logic [63:0]     element,
  input  logic [10:0]     row_exponent,
  output logic [6:0][7:0] slices
);

  // Adds 128 to every digit, so the balanced digits become plain bytes with the top bit flipped
  localparam logic [55:0] DIGIT_OFFSET = 56'h80_8080_8080_8080;

  // Input stage
  logic        valid_input;
  logic [63:0] element_input;
  logic [10:0] row_exponent_input;
  logic        input_clock;

  // Decode stage
  logic [10:0] field;
  logic [10:0] exponent;
  logic [52:0] mantissa;
  logic [10:0] distance;
  logic [5:0]  shift;
  logic        fraction_zero;
  logic [5:0]  trailing;

  // Shift stage
  logic        valid_decode;
  logic        sign_decode;
  logic [52:0] mantissa_decode;
  logic [5:0]  shift_decode;
  logic [5:0]  trailing_decode;
  logic        decode_clock;
  logic [54:0] shifted;
  logic [53:0] truncated;
  logic        guard;
  logic        sticky;

  // Round stage
  logic        sign_round;
  logic [53:0] truncated_round;
  logic        round_up_round;
  logic        round_clock;
  logic [55:0] magnitude;
  logic [55:0] biased;

  // Register the element and its row exponent
  syrk_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (test_enable),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    element_input <= element;
    row_exponent_input <= row_exponent;
  end

  // Decode the element
  assign field = element_input[62:52];
  assign exponent = (field == 11'd0) ? 11'd1 : field;

  // Convert infinity and NaN to zero
  assign mantissa = (field == 11'h7FF) ? 53'd0 : {field != 11'd0, element_input[51:0]};

  // Find the right shift of the doubled mantissa
  // Any distance above 55 leaves nothing at or above the half, so it is clamped there.
  assign distance = row_exponent_input - exponent;
  assign shift = (distance > 11'd55) ? 6'd55 : distance[5:0];

  // Count trailing zeros of the doubled mantissa, 54 when it is zero
  // The sticky bit then needs only a compare with the shift in the next stage.
  // The count runs as a tree over the fraction alone, with a one standing in
  // for the hidden bit, so that it does not wait for the exponent decode.
  function automatic logic [5:0] count_trailing(input logic [63:0] bits);
    logic [63:0]      zero;
    logic [63:0][5:0] count;
    zero = ~bits;
    count = '0;
    for (int level = 0; level < 6; level++) begin
      for (int group = 0; group < (32 >> level); group++) begin
        count[group] = zero[2*group] ? (count[2*group+1] | 6'(1 << level)) : count[2*group];
        zero[group] = zero[2*group] && zero[2*group+1];
      end
    end
    return count[0];
  endfunction

  assign fraction_zero = element_input[51:0] == 52'd0;
  assign trailing = (field == 11'h7FF || (field == 11'd0 && fraction_zero)) ? 6'd54
                  : count_trailing({10'h3FF, 1'b1, element_input[51:0], 1'b0});

  syrk_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (valid_input),
    .test_enable (test_enable),
    .gated_clk   (decode_clock)
  );

  always_ff @(posedge decode_clock) begin
    sign_decode <= element_input[63];
    mantissa_decode <= mantissa;
    shift_decode <= shift;
    trailing_decode <= trailing;
  end

  // Shift right, keeping the guard and sticky bits
  assign shifted = {mantissa_decode, 1'b0, 1'b0} >> shift_decode;
  assign truncated = shifted[54:1];
  assign guard = shifted[0];
  assign sticky = 7'(trailing_decode) + 7'd1 < 7'(shift_decode);

  syrk_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (valid_decode),
    .test_enable (test_enable),
    .gated_clk   (round_clock)
  );

  always_ff @(posedge round_clock) begin
    sign_round <= sign_decode;
    truncated_round <= truncated;
    round_up_round <= guard && (sticky || truncated[0]);
  end

  // Round, apply the sign and offset the digits in one add
  // The carry-in is the round bit, inverted for a negative value to complete the two's complement.
  assign magnitude = {2'b00, truncated_round} ^ {56{sign_round}};
  assign biased = DIGIT_OFFSET + magnitude + 56'(sign_round ^ round_up_round);

  // Read the slices, most significant first
  for (genvar s = 0; s < 7; s++) begin : g_slice
    assign slices[s] = biased[8*(6-s) +: 8] ^ 8'h80;
  end

  // Track the valid stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_input <= 1'b0;
      valid_decode <= 1'b0;
    end else begin
      valid_input <= valid;
      valid_decode <= valid_input;
    end
  end

endmodule
