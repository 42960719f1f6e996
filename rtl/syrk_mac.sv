// Multiply-accumulate cell

module syrk_mac (
  input  logic        product_clock,
  input  logic        accumulate_clock,
  input  logic [7:0]  row_operand,
  input  logic [7:0]  column_operand,
  input  logic        first,
  input  logic        shift,
  output logic [15:0] product,
  output logic [31:0] accumulator
);

  logic [31:0] sum;
  logic [31:0] carry;
  logic [14:0] sum_q;
  logic [11:0] carry_q;
  logic [31:0] sum_full;
  logic [31:0] carry_full;
  logic [31:0] addend;
  logic        first_product;
  logic        shift_product;

  syrk_booth_mult u_mult (
    .multiplicand (column_operand),
    .multiplier   (row_operand),
    .sum          (sum),
    .carry        (carry)
  );

  // Register the product in carry-save form
  // Only the bits that can change are stored. The tree holds sum bits 31 to 15
  // at one and carry bits 31 to 16, 4 and 2 to 0 at zero for every operand pair.
  always_ff @(posedge product_clock) begin
    sum_q <= sum[14:0];
    carry_q <= {carry[15:5], carry[3]};
  end

  // Keep a private copy of the accumulate selects with the product
  // A shared select would fan out to 256*C multiplexer bits and put a deep
  // buffer tree in front of the adder. Synthesis must not merge the copies.
  always_ff @(posedge product_clock) begin
    first_product <= first;
    shift_product <= shift;
  end

  assign sum_full = {17'h1ffff, sum_q};
  assign carry_full = {16'h0000, carry_q[11:1], 1'b0, carry_q[0], 3'b000};

  // Resolve the product for the tile's assertions only
  // Nothing else reads it, so synthesis leaves this adder out.
  assign product = 16'(sum_full + carry_full);

  // Select the running sum
  always_comb begin
    if (first_product)
      addend = '0;
    else if (shift_product)
      addend = {accumulator[23:0], 8'h00};
    else
      addend = accumulator;
  end

  // Fold the product into the sum and accumulate in one cycle
  always_ff @(posedge accumulate_clock) begin
    accumulator <= (addend ^ sum_full ^ carry_full) + (((addend & sum_full) | (addend & carry_full) | (sum_full & carry_full)) << 1);
  end

endmodule
