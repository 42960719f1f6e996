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

  logic [15:0] product_next;
  logic [31:0] addend;

  syrk_booth_mult u_mult (
    .multiplicand (column_operand),
    .multiplier   (row_operand),
    .product      (product_next)
  );

  // Register the product
  always_ff @(posedge product_clock) begin
    product <= product_next;
  end

  // Select the running sum
  always_comb begin
    if (first)
      addend = '0;
    else if (shift)
      addend = {accumulator[23:0], 8'h00};
    else
      addend = accumulator;
  end

  // Accumulate in one cycle
  always_ff @(posedge accumulate_clock) begin
    accumulator <= addend + {{16{product[15]}}, product};
  end

endmodule
