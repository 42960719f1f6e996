// Pipelined FP64 adder for normal and zero operands

module syrk_fp_add (
  input  logic        clk,
  input  logic [63:0] a,
  input  logic [63:0] b,
  input  logic [7:0]  load,
  output logic [63:0] sum
);

  // Compare two magnitudes in a tree of six levels
  // Synthesis built the plain compare as a chain of about 28 cells, which
  // missed setup at placement by up to 70 ps.
  function automatic logic greater(input logic [62:0] left, input logic [62:0] right);
    logic [63:0] greater_bits;
    logic [63:0] equal_bits;
    greater_bits = {1'b0, left & ~right};
    equal_bits = {1'b1, ~(left ^ right)};
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        greater_bits[i] = greater_bits[2*i+1] | (equal_bits[2*i+1] & greater_bits[2*i]);
        equal_bits[i] = equal_bits[2*i+1] & equal_bits[2*i];
      end
    end
    return greater_bits[0];
  endfunction

  // Register the operands with their magnitude order
  // The compare and the 64-bit swap it selects took one stage together and
  // missed setup by 60 ps at placement, so the compare gets a stage of its own.
  logic [63:0] input_a;
  logic [63:0] input_b;
  logic        input_swap;

  always_ff @(posedge clk) begin
    if (load[0]) begin
      input_a <= a;
      input_b <= b;
      input_swap <= greater(b[62:0], a[62:0]);
    end
  end

  // Order the operands by magnitude
  logic        swap;
  logic [63:0] larger;
  logic [63:0] smaller;
  logic [11:0] a_minus_b;
  logic [11:0] b_minus_a;
  logic [11:0] distance;

  assign swap = input_swap;
  assign larger = swap ? input_b : input_a;
  assign smaller = swap ? input_a : input_b;
  assign a_minus_b = {1'b0, input_a[62:52]} - {1'b0, input_b[62:52]};
  assign b_minus_a = {1'b0, input_b[62:52]} - {1'b0, input_a[62:52]};
  assign distance = swap ? b_minus_a : a_minus_b;

  logic        order_sign;
  logic [10:0] order_exponent;
  logic [52:0] order_large;
  logic [52:0] order_small;
  logic [5:0]  order_shift;
  logic        order_subtract;
  logic        order_zeros;

  always_ff @(posedge clk) begin
    if (load[1]) begin
      order_sign <= larger[63];
      order_exponent <= larger[62:52];
      order_large <= {larger[62:52] != 11'd0, larger[51:0]};
      order_small <= {smaller[62:52] != 11'd0, smaller[51:0]};
      order_shift <= (distance > 12'd63) ? 6'd63 : distance[5:0];
      order_subtract <= larger[63] ^ smaller[63];
      order_zeros <= larger[62:52] == 11'd0;
    end
  end

  // Align the smaller operand with guard, round and sticky bits
  // A subtraction takes the inverted operand and a carry in, so that the
  // next stage is a plain add.
  logic [115:0] shifted;
  logic [55:0]  aligned;

  assign shifted = {order_small, 63'd0} >> order_shift;
  assign aligned = {shifted[115:61], |shifted[60:0]};

  logic        align_sign;
  logic [10:0] align_exponent;
  logic [55:0] align_large;
  logic [56:0] align_small;
  logic        align_carry;
  logic        align_zeros;

  always_ff @(posedge clk) begin
    if (load[2]) begin
      align_sign <= order_sign;
      align_exponent <= order_exponent;
      align_large <= {order_large, 3'd0};
      align_small <= order_subtract ? {1'b1, ~aligned} : {1'b0, aligned};
      align_carry <= order_subtract;
      align_zeros <= order_zeros;
    end
  end

  // Add the magnitudes
  // The carries are written out as a Sklansky prefix tree. Synthesis built
  // the plain add as a near-ripple chain, which missed the period at placement.
  function automatic logic [56:0] prefix_add(input logic [56:0] a, input logic [56:0] b, input logic carry);
    logic [56:0] generate_bits;
    logic [56:0] propagate_bits;
    logic [56:0] sum;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry);
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < 57; i++) begin
        if (((i >> level) & 1) == 1) begin
          generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[((i >> level) << level) - 1]);
          propagate_bits[i] = propagate_bits[i] & propagate_bits[((i >> level) << level) - 1];
        end
      end
    end
    sum = (a ^ b) ^ {generate_bits[55:0], carry};
    return sum;
  endfunction

  logic        add_sign;
  logic [10:0] add_exponent;
  logic [56:0] add_total;
  logic        add_zeros;

  always_ff @(posedge clk) begin
    if (load[3]) begin
      add_sign <= align_sign;
      add_exponent <= align_exponent;
      add_total <= prefix_add({1'b0, align_large}, align_small, align_carry);
      add_zeros <= align_zeros;
    end
  end

  // Count leading zeros byte by byte, from bit 55 down
  logic [6:0]      byte_zero;
  logic [7:0][2:0] byte_leading;

  always_comb begin
    byte_leading = '0;
    for (int k = 0; k < 7; k++) begin
      byte_zero[k] = add_total[55 - 8*k -: 8] == 8'd0;
      for (int i = 0; i < 8; i++) begin
        if (add_total[48 - 8*k + i])
          byte_leading[k] = 3'(7 - i);
      end
    end
  end

  logic            count_sign;
  logic [10:0]     count_exponent;
  logic [56:0]     count_total;
  logic [6:0]      count_byte_zero;
  logic [7:0][2:0] count_byte_leading;
  logic            count_zero;

  always_ff @(posedge clk) begin
    if (load[4]) begin
      count_sign <= add_sign;
      count_exponent <= add_exponent;
      count_total <= add_total;
      count_byte_zero <= byte_zero;
      count_byte_leading <= byte_leading;
      count_zero <= add_zeros || add_total == 57'd0;
    end
  end

  // Shift by whole bytes, or right by one on a carry out
  // The exponent is adjusted in the next stage, so that its subtraction does
  // not follow the leading-zero select in the same cycle.
  logic [2:0]  lead_byte;
  logic [2:0]  lead_bits;
  logic [55:0] coarse;

  always_comb begin
    lead_byte = 3'd7;
    for (int k = 6; k >= 0; k--) begin
      if (!count_byte_zero[k])
        lead_byte = 3'(k);
    end
    lead_bits = count_byte_leading[lead_byte];
    if (count_total[56]) begin
      coarse = {count_total[56:2], count_total[1] | count_total[0]};
    end else begin
      coarse = count_total[55:0] << {lead_byte, 3'd0};
    end
  end

  logic        coarse_sign;
  logic [10:0] coarse_exponent;
  logic        coarse_carry;
  logic [5:0]  coarse_lead;
  logic [55:0] coarse_mantissa;
  logic [2:0]  coarse_remaining;
  logic        coarse_zero;

  always_ff @(posedge clk) begin
    if (load[5]) begin
      coarse_sign <= count_sign;
      coarse_exponent <= count_exponent;
      coarse_carry <= count_total[56];
      coarse_lead <= {lead_byte, lead_bits};
      coarse_mantissa <= coarse;
      coarse_remaining <= count_total[56] ? 3'd0 : lead_bits;
      coarse_zero <= count_zero;
    end
  end

  // Finish the shift to a leading one at bit 55
  logic        shift_sign;
  logic [10:0] shift_exponent;
  logic [55:0] shift_mantissa;
  logic        shift_zero;

  always_ff @(posedge clk) begin
    if (load[6]) begin
      shift_sign <= coarse_sign;
      shift_exponent <= coarse_carry ? coarse_exponent + 11'd1 : coarse_exponent - {5'd0, coarse_lead};
      shift_mantissa <= coarse_mantissa << coarse_remaining;
      shift_zero <= coarse_zero;
    end
  end

  // Round to nearest even
  // A carry out of the fraction moves into the exponent field, which is the
  // correct encoding of the rounded-up value.
  logic round_up;

  assign round_up = shift_mantissa[2] && (shift_mantissa[1] || shift_mantissa[0] || shift_mantissa[3]);

  always_ff @(posedge clk) begin
    if (load[7]) begin
      if (shift_zero)
        sum <= 64'd0;
      else
        sum <= {shift_sign, {shift_exponent, shift_mantissa[54:3]} + 63'(round_up)};
    end
  end

endmodule
