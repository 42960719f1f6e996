// FP64 scale-and-accumulate unit

module syrk_fpacc #(
  parameter int C = 6
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               seg_push,
  input  logic [2:0]         seg_sigma,
  input  logic               seg_panel,
  input  logic [2:0]         seg_ng,
  input  logic [7:0]         seg_tiles,
  input  logic [7:0][6:0]    seg_job,
  input  logic               seg_last,
  output logic               seg_drained,

  input  logic [7:0]         drn_valid,
  output logic [7:0]         drn_ready,
  input  logic [7:0][95:0]   drn_data,

  input  logic               exp_we,
  input  logic               exp_panel,
  input  logic [5:0]         exp_row,
  input  logic [10:0]        exp_value,
  input  logic               exp_nan,

  output logic               final_push,
  output logic [2:0]         final_ng,
  output logic [7:0]         final_tiles,
  output logic [7:0][6:0]    final_job,
  output logic               final_last,
  input  logic               final_done,
  input  logic               final_read_enable,
  input  logic [6:0]         final_read_address,
  output logic [2:0][63:0]   final_read_data,

  input  logic               bist_sel,
  input  logic               bist_ce,
  input  logic               bist_we,
  input  logic [7:0]         bist_addr,
  input  logic               bist_data,
  input  logic               bist_cmp,
  input  logic               bist_expect,
  input  logic               bist_clear,
  output logic [2:0]         bist_fail
);

  // Tie outputs until the datapath lands
  assign seg_drained     = 1'b0;
  assign drn_ready       = '0;
  assign final_push      = 1'b0;
  assign final_ng        = '0;
  assign final_tiles     = '0;
  assign final_job       = '0;
  assign final_last      = 1'b0;
  assign final_read_data = '0;
  assign bist_fail       = '0;

endmodule
