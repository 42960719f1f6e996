// Mirror cut for mutant 98

module mirror_cut
  import guarantee_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             final_push,
  input  logic [2:0]       final_ng,
  input  logic [7:0]       final_tiles,
  input  logic [7:0][6:0]  final_job,
  input  logic             final_last,
  input  logic [2:0][63:0] final_read_data,
  input  logic             res_ready,
  input  logic             bist_sel,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_cmp,
  input  logic             bist_expect,
  input  logic             bist_clear,
  output logic             final_done,
  output logic             final_read_enable,
  output logic [6:0]       final_read_address,
  output logic             res_valid,
  output logic [255:0]     res_data,
  output logic             res_last,
  output logic             panel_done,
  output logic [1:0]       bist_fail
);

  logic             mirror_final_done;
  logic             mirror_final_read_enable;
  logic [6:0]       mirror_final_read_address;
  logic             mirror_res_valid;
  logic [255:0]     mirror_res_data;
  logic             mirror_res_last;
  logic             mirror_panel_done;
  logic [1:0]       mirror_bist_fail;

  syrk_mirror #(.C(6)) u_mirror (
    .clk                (clk),
    .rst_n              (rst_n),
    .final_push         (final_push),
    .final_ng           (final_ng),
    .final_tiles        (final_tiles),
    .final_job          (final_job),
    .final_last         (final_last),
    .final_done         (mirror_final_done),
    .final_read_enable  (mirror_final_read_enable),
    .final_read_address (mirror_final_read_address),
    .final_read_data    (final_read_data),
    .res_valid          (mirror_res_valid),
    .res_ready          (res_ready),
    .res_data           (mirror_res_data),
    .res_last           (mirror_res_last),
    .panel_done         (mirror_panel_done),
    .bist_sel           (bist_sel),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_cmp           (bist_cmp),
    .bist_expect        (bist_expect),
    .bist_clear         (bist_clear),
    .bist_fail          (mirror_bist_fail)
  );

  // Hold the scheduler's guarantee on every pushed descriptor
  // A cycle that breaks it, and every cycle after, shows zeros at the
  // outputs, so the miter compares only runs that keep it.
  logic broken;
  logic holds;

  assign holds = !final_push || last_job_in_last_tile(final_ng, final_tiles, final_job, final_last);

  always_ff @(posedge clk) begin
    if (!holds)
      broken <= 1'b1;
  end

  always_comb begin
    {final_done, final_read_enable, final_read_address, res_valid, res_data, res_last, panel_done, bist_fail} = '0;
    if (holds && !broken)
      {final_done, final_read_enable, final_read_address, res_valid, res_data, res_last, panel_done, bist_fail} =
        {mirror_final_done, mirror_final_read_enable, mirror_final_read_address, mirror_res_valid, mirror_res_data,
         mirror_res_last, mirror_panel_done, mirror_bist_fail};
  end

endmodule
