// FP64 accumulate lane

module syrk_fp_lane (
  input  logic               clk,
  input  logic [31:0]        value,
  input  logic [6:0]         weight,
  input  logic               first,
  input  logic [63:0]        partial,
  input  logic               final_apply,
  input  logic signed [12:0] final_scale,
  input  logic               final_invalid,
  input  logic [15:0]        load,
  output logic [63:0]        result
);

  logic [1:0]  first_q;
  logic [63:0] partial_q;
  logic [63:0] addend;
  logic [63:0] total;

  // Convert the partial sum
  // Bit k of load marks a valid beat k + 1 edges after its drain transfer and
  // enables the stage register that the beat enters next.
  syrk_fp_convert u_convert (
    .clk    (clk),
    .value  (value),
    .weight (weight),
    .load   (load[2:0]),
    .result (addend)
  );

  // Take the stored partial, or zero on the first segment
  // The partial arrives two edges after the value, beside the converted value.
  always_ff @(posedge clk) begin
    first_q <= {first_q[0], first};
    if (load[2])
      partial_q <= first_q[1] ? 64'd0 : partial;
  end

  syrk_fp_add u_add (
    .clk  (clk),
    .a    (addend),
    .b    (partial_q),
    .load (load[10:3]),
    .sum  (total)
  );

  syrk_fp_scale u_scale (
    .clk     (clk),
    .apply   (final_apply),
    .value   (total),
    .scale   (final_scale),
    .invalid (final_invalid),
    .load    (load[15:11]),
    .result  (result)
  );

endmodule
