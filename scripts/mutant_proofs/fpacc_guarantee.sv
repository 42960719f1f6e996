// Descriptor path of the FP64 unit for mutant 98

module fpacc_guarantee
  import guarantee_pkg::*;
#(
  parameter bit GUARANTEE = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             seg_push,
  input  logic [2:0]       seg_sigma,
  input  logic             seg_panel,
  input  logic [2:0]       seg_ng,
  input  logic [7:0]       seg_tiles,
  input  logic [7:0][6:0]  seg_job,
  input  logic             seg_last,
  input  logic [7:0]       drn_valid,
  input  logic [7:0][95:0] drn_data,
  input  logic             exp_we,
  input  logic             exp_panel,
  input  logic [5:0]       exp_row,
  input  logic [10:0]      exp_value,
  input  logic             exp_nan,
  input  logic             final_done,
  input  logic             final_read_enable,
  input  logic [6:0]       final_read_address,
  input  logic             bist_sel,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_cmp,
  input  logic             bist_expect,
  input  logic             bist_clear,
  output logic             bad
);

  logic            final_push;
  logic [2:0]      final_ng;
  logic [7:0]      final_tiles;
  logic [7:0][6:0] final_job;
  logic            final_last;

  syrk_fpacc #(.C(C)) u_fpacc (
    .clk                (clk),
    .rst_n              (rst_n),
    .seg_push           (seg_push),
    .seg_sigma          (seg_sigma),
    .seg_panel          (seg_panel),
    .seg_ng             (seg_ng),
    .seg_tiles          (seg_tiles),
    .seg_job            (seg_job),
    .seg_last           (seg_last),
    .seg_drained        (),
    .drn_valid          (drn_valid),
    .drn_ready          (),
    .drn_data           (drn_data),
    .exp_we             (exp_we),
    .exp_panel          (exp_panel),
    .exp_row            (exp_row),
    .exp_value          (exp_value),
    .exp_nan            (exp_nan),
    .final_push         (final_push),
    .final_ng           (final_ng),
    .final_tiles        (final_tiles),
    .final_job          (final_job),
    .final_last         (final_last),
    .final_done         (final_done),
    .final_read_enable  (final_read_enable),
    .final_read_address (final_read_address),
    .final_read_data    (),
    .bist_sel           (bist_sel),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_cmp           (bist_cmp),
    .bist_expect        (bist_expect),
    .bist_clear         (bist_clear),
    .bist_fail          ()
  );

  // Take the scheduler's guarantee on every final segment pushed, unless GUARANTEE is 0
  logic broken;
  logic holds;

  assign holds = !GUARANTEE || !(seg_push && seg_sigma == 3'd6) || last_job_in_last_tile(seg_ng, seg_tiles, seg_job, seg_last);

  always_ff @(posedge clk) begin
    if (!holds)
      broken <= 1'b1;
  end

  // Check that each queued final segment and the mirror's copy keep it
  // These hold in every reachable state and make the check inductive.
  logic queue_keeps;
  logic final_keeps;

  assign queue_keeps = (u_fpacc.queue[0].sigma != 3'd6
                        || last_job_in_last_tile(u_fpacc.queue[0].ng, u_fpacc.queue[0].tiles, u_fpacc.queue[0].job,
                                                 u_fpacc.queue[0].last))
                    && (u_fpacc.queue[1].sigma != 3'd6
                        || last_job_in_last_tile(u_fpacc.queue[1].ng, u_fpacc.queue[1].tiles, u_fpacc.queue[1].job,
                                                 u_fpacc.queue[1].last));
  assign final_keeps = last_job_in_last_tile(final_ng, final_tiles, final_job, final_last);

  // Flag a descriptor handed to the mirror without it
  assign bad = holds && !broken && (!queue_keeps || !final_keeps);

endmodule
