// Signed 8x8 radix-4 Booth multiplier, carry-save output

module syrk_booth_mult (
  input  logic [7:0]  multiplicand,
  input  logic [7:0]  multiplier,
  output logic [31:0] sum,
  output logic [31:0] carry
);

  logic [8:0]  padded;
  logic [3:0]  negative;
  logic [3:0]  sign;
  logic [8:0]  partial [4];
  logic [31:0] row [5];
  logic [31:0] sum_1;
  logic [31:0] carry_1;
  logic [31:0] sum_2;
  logic [31:0] carry_2;

  assign padded = {multiplier, 1'b0};

  // Form Booth digits and partial products
  for (genvar i = 0; i < 4; i++) begin : g_digit
    logic [2:0] triplet;
    logic       one;
    logic       two;
    logic [8:0] selected;

    assign triplet = padded[2*i +: 3];
    assign one = triplet[1] ^ triplet[0];
    assign two = (triplet == 3'b011) || (triplet == 3'b100);
    assign selected = ({9{one}} & {multiplicand[7], multiplicand}) | ({9{two}} & {multiplicand, 1'b0});
    assign negative[i] = triplet[2];
    assign partial[i] = selected ^ {9{triplet[2]}};
    assign sign[i] = partial[i][8];
  end

  // Place rows with sign-extension constants folded in
  // The leading 1 and inverted sign bits replace the sign extension of each
  // partial product, and the negate bit of each row rides in a free slot of
  // the next row. Those constants add up to 2^16, which the ones in the top
  // half of the last row cancel, so the pair sums to the 32-bit product.
  assign row[0] = {16'h0000, 5'b00000, ~sign[0], sign[0], sign[0], partial[0][7:0]};
  assign row[1] = {16'h0000, 4'b0000, 1'b1, ~sign[1], partial[1][7:0], 1'b0, negative[0]};
  assign row[2] = {16'h0000, 2'b00, 1'b1, ~sign[2], partial[2][7:0], 1'b0, negative[1], 2'b00};
  assign row[3] = {16'h0000, 1'b1, ~sign[3], partial[3][7:0], 1'b0, negative[2], 4'b0000};
  assign row[4] = {16'hffff, 9'b000000000, negative[3], 6'b000000};

  // Compress five rows to a carry-save pair
  assign sum_1 = row[0] ^ row[1] ^ row[2];
  assign carry_1 = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;

  assign sum_2 = sum_1 ^ carry_1 ^ row[3];
  assign carry_2 = ((sum_1 & carry_1) | (sum_1 & row[3]) | (carry_1 & row[3])) << 1;

  assign sum = sum_2 ^ carry_2 ^ row[4];
  assign carry = ((sum_2 & carry_2) | (sum_2 & row[4]) | (carry_2 & row[4])) << 1;

endmodule
