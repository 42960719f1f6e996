// Scheduler guarantee for mutant 98

module sched_guarantee
  import guarantee_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       panel_begin,
  input  logic       panel_start,
  input  logic [2:0] panel_ng,
  input  logic [2:0] panel_kg,
  input  logic [7:0] panel_tile_en,
  input  logic       panel_id,
  input  logic       load_complete,
  input  logic       panel_done,
  input  logic       bist_hold,
  input  logic       seg_drained,
  output logic       bad
);

  logic            seg_push;
  logic [2:0]      seg_sigma;
  logic [2:0]      seg_ng;
  logic [7:0]      seg_tiles;
  logic [7:0][6:0] seg_job;
  logic            seg_last;

  syrk_sched #(.C(C)) u_sched (
    .clk           (clk),
    .rst_n         (rst_n),
    .panel_begin   (panel_begin),
    .panel_start   (panel_start),
    .panel_ng      (panel_ng),
    .panel_kg      (panel_kg),
    .panel_tile_en (panel_tile_en),
    .panel_id      (panel_id),
    .load_complete (load_complete),
    .panel_done    (panel_done),
    .load_allow    (),
    .bist_hold     (bist_hold),
    .engine_idle   (),
    .busy          (),
    .tile_product  (),
    .ctl_kbyte     (),
    .ctl_half      (),
    .ctl_first     (),
    .ctl_shift     (),
    .ctl_copy      (),
    .row_tiles     (),
    .row_read      (),
    .row_bank      (),
    .row_addr      (),
    .lane_tiles    (),
    .lane_read     (),
    .lane_bank     (),
    .lane_addr     (),
    .lane_index    (),
    .lane_half     (),
    .seg_push      (seg_push),
    .seg_sigma     (seg_sigma),
    .seg_panel     (),
    .seg_ng        (seg_ng),
    .seg_tiles     (seg_tiles),
    .seg_job       (seg_job),
    .seg_last      (seg_last),
    .seg_drained   (seg_drained),
    .tile_clk_en   ()
  );

  // Keep to panels that the registers can start
  // The registers ignore a TILE_EN of 0 and a KG above 5, and the slicer
  // starts a panel only with a configuration that they accepted.
  logic broken;
  logic holds;

  assign holds = !panel_start || (panel_tile_en != 8'd0 && panel_kg <= 3'd5);

  always_ff @(posedge clk) begin
    if (!holds)
      broken <= 1'b1;
  end

  // Note where the last walk of the job table started and the pointer at the last swap
  logic [6:0] walk_start;
  logic [6:0] swap_pointer;

  // State codes of the scheduler: IDLE 0, LOAD 1, SETUP 2, RUN 3, FLUSH 4
  always_ff @(posedge clk) begin
    if (u_sched.loader_start)
      walk_start <= (u_sched.state == 3'd1) ? 7'd0 : u_sched.job_pointer;
    if (u_sched.swap)
      swap_pointer <= u_sched.job_pointer;
  end

  // Check the job sets against the walk
  // These hold in every reachable state and carry the job numbers, which
  // the prover does not find on its own.
  logic running;
  logic walking;
  logic walk_ends_right;
  logic next_ends_right;
  logic current_ends_right;
  logic pointer_in_round;
  logic copy_after_walk;

  assign running = u_sched.state == 3'd2 || u_sched.state == 3'd3 || u_sched.state == 3'd4;
  assign walking = u_sched.loader_busy || u_sched.address_valid || u_sched.rom_valid || u_sched.decode_valid;
  assign walk_ends_right = !running || walking || ((u_sched.next_active == 8'd0) == (u_sched.job_pointer == walk_start));
  assign next_ends_right = !running || walking || u_sched.next_active == 8'd0
                        || u_sched.next_job[last_tile(u_sched.next_active)] == u_sched.job_pointer - 7'd1;
  assign current_ends_right = !running || u_sched.current_active == 8'd0
                           || u_sched.current_job[last_tile(u_sched.current_active)] == swap_pointer - 7'd1;
  assign pointer_in_round = !running || (u_sched.tile_en != 8'd0 && u_sched.jobs_total == syrk_jobs_pkg::job_count(C, u_sched.ng)
                                         && u_sched.round_end <= u_sched.jobs_total
                                         && (u_sched.loader_busy || u_sched.job_pointer < u_sched.round_end
                                             || u_sched.job_pointer == u_sched.jobs_total));
  assign copy_after_walk = !(u_sched.product && u_sched.copy_cycle && u_sched.window0.sigma == 3'd6) || !walking;

  // Flag a final segment whose last tile does not hold the table's last job
  assign bad = holds && !broken && (!walk_ends_right || !next_ends_right || !current_ends_right || !pointer_in_round
                                    || !copy_after_walk
                                    || (seg_push && seg_sigma == 3'd6
                                        && !last_job_in_last_tile(seg_ng, seg_tiles, seg_job, seg_last)));

endmodule
