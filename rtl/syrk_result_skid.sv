// Result stream output register and skid buffer

module syrk_result_skid (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,
  output logic         res_last
);

  logic         skid_valid;
  logic [255:0] skid_data;
  logic         skid_last;
  logic         output_free;

  assign in_ready = !skid_valid;
  assign output_free = res_ready || !res_valid;

  // Move beats through the output and skid registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      res_valid <= skid_valid || in_valid;
      res_last <= skid_valid ? skid_last : in_valid && in_last;
      skid_valid <= 1'b0;
    end else if (in_valid && in_ready) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      res_data <= skid_valid ? skid_data : in_data;
    end else if (in_valid && in_ready) begin
      skid_data <= in_data;
      skid_last <= in_last;
    end
  end

endmodule
