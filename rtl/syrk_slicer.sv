// Operand slicer
module syrk_slicer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 op_valid,
  output logic                 op_ready,
  input  logic [255:0]         op_data,
  input  logic                 op_last,
  input  logic                 cfg_valid,
  input  logic [2:0]           cfg_ng,
  input  logic [2:0]           cfg_kg,
  input  logic [7:0]           cfg_tile_en,
  input  logic                 load_allow,
  output logic                 panel_start,
  output logic [2:0]           panel_ng,
  output logic [2:0]           panel_kg,
  output logic [7:0]           panel_tile_en,
  output logic                 panel_id,
  output logic                 word_we,
  output logic [5:0]           word_row,
  output logic [2:0]           word_kgroup,
  output logic [6:0][63:0]     word_data,
  output logic                 exp_we,
  output logic                 exp_panel,
  output logic [5:0]           exp_row,
  output logic [10:0]          exp_value,
  output logic                 exp_nan,
  output logic                 load_done,
  output logic                 nan_seen,
  output logic                 frame_err,
  input  logic                 scan_en
);

  // Tie outputs until the datapath lands
  assign op_ready      = 1'b0;
  assign panel_start   = 1'b0;
  assign panel_ng      = '0;
  assign panel_kg      = '0;
  assign panel_tile_en = '0;
  assign panel_id      = 1'b0;
  assign word_we       = 1'b0;
  assign word_row      = '0;
  assign word_kgroup   = '0;
  assign word_data     = '0;
  assign exp_we        = 1'b0;
  assign exp_panel     = 1'b0;
  assign exp_row       = '0;
  assign exp_value     = '0;
  assign exp_nan       = 1'b0;
  assign load_done     = 1'b0;
  assign nan_seen      = 1'b0;
  assign frame_err     = 1'b0;

endmodule
