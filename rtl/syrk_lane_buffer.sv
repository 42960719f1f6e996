// Column lane buffer

module syrk_lane_buffer (
  input  logic        clk,
  input  logic        test_enable,
  input  logic [1:0]  write,
  input  logic [63:0] write_data,
  input  logic        read_half,
  input  logic [2:0]  read_byte,
  output logic [7:0]  read_data
);

  logic [63:0] word_0;
  logic [63:0] word_1;
  logic        clock_0;
  logic        clock_1;
  logic [63:0] selected;

  // Gate each half on its own registered write
  syrk_clock_gate u_gate_0 (
    .clk         (clk),
    .enable      (write[0]),
    .test_enable (test_enable),
    .gated_clk   (clock_0)
  );

  syrk_clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (write[1]),
    .test_enable (test_enable),
    .gated_clk   (clock_1)
  );

  always_ff @(posedge clock_0) begin
    word_0 <= write_data;
  end

  always_ff @(posedge clock_1) begin
    word_1 <= write_data;
  end

  // Select the byte in use
  assign selected = read_half ? word_1 : word_0;
  assign read_data = selected[8*read_byte +: 8];

endmodule
