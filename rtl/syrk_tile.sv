// SYRK multiply-accumulate tile

module syrk_tile #(
  parameter int C = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] row_data,

  input  logic        col_valid,
  input  logic [2:0]  col_lane,
  input  logic        col_half,
  input  logic [63:0] col_data,

  input  logic        ctl_valid,
  input  logic [2:0]  ctl_kbyte,
  input  logic        ctl_half,
  input  logic        ctl_first,
  input  logic        ctl_shift,
  input  logic        ctl_copy,

  output logic        drn_valid,
  input  logic        drn_ready,
  output logic [95:0] drn_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // hold outputs in flops until the datapath lands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drn_valid <= 1'b0;
      drn_data  <= '0;
    end else begin
      drn_valid <= 1'b0;
      drn_data  <= '0;
    end
  end

  assign scan_out = '0;

endmodule
