// Mirror writer

module syrk_mirror #(
  parameter int C = 6
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               final_push,
  input  logic [2:0]         final_ng,
  input  logic [7:0]         final_tiles,
  input  logic [7:0][6:0]    final_job,
  input  logic               final_last,
  output logic               final_done,
  output logic               final_read_enable,
  output logic [6:0]         final_read_address,
  input  logic [2:0][63:0]   final_read_data,

  output logic               res_valid,
  input  logic               res_ready,
  output logic [255:0]       res_data,
  output logic               res_last,
  output logic               panel_done,

  input  logic               bist_sel,
  input  logic               bist_ce,
  input  logic               bist_we,
  input  logic [7:0]         bist_addr,
  input  logic               bist_data,
  input  logic               bist_cmp,
  input  logic               bist_expect,
  input  logic               bist_clear,
  output logic [1:0]         bist_fail
);

  // Tie outputs until the datapath lands
  assign final_done         = 1'b0;
  assign final_read_enable  = 1'b0;
  assign final_read_address = '0;
  assign res_valid          = 1'b0;
  assign res_data           = '0;
  assign res_last           = 1'b0;
  assign panel_done         = 1'b0;
  assign bist_fail          = '0;

endmodule
