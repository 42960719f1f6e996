// Spine unit testbench

`timescale 1ps/1ps

module syrk_spine_tb
  import syrk_pkg::*;
  import syrk_jobs_pkg::*;
#(
  parameter int C = 6
);
  localparam int HALF_PERIOD = 357;
  localparam int WATCHDOG_CYCLES = 3000000;
  localparam int BEATS = (8 * C + 2) / 3;
  localparam int PANELS = 12;

  typedef struct packed {
    logic [2:0] ng;
    logic [2:0] kg;
    logic [7:0] tile_en;
  } panel_t;

  typedef struct {
    logic [7:0] tiles;
    int         job [8];
    logic       last;
  } subround_t;

  // Panel list: size, depth and enabled tiles
  localparam panel_t PANEL_LIST [PANELS] = '{
    '{3'd1, 3'd0, 8'hFF},
    '{3'd0, 3'd0, 8'hFF},
    '{3'd2, 3'd0, 8'hFF},
    '{3'd6, 3'd0, 8'hFF},
    '{3'd0, 3'd5, 8'hFF},
    '{3'd4, 3'd1, 8'hFF},
    '{3'd7, 3'd5, 8'hFF},
    '{3'd7, 3'd5, 8'h03},
    '{3'd3, 3'd2, 8'h5A},
    '{3'd2, 3'd1, 8'h80},
    '{3'd5, 3'd0, 8'h7F},
    '{3'd7, 3'd0, 8'hFF}
  };

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #HALF_PERIOD clk = !clk;

  // Slicer side
  logic            panel_begin = 1'b0;
  logic            panel_start = 1'b0;
  logic [2:0]      panel_ng = 3'd0;
  logic [2:0]      panel_kg = 3'd0;
  logic [7:0]      panel_tile_en = 8'd0;
  logic            panel_id = 1'b0;
  logic            word_we = 1'b0;
  logic [5:0]      word_row = 6'd0;
  logic [2:0]      word_kgroup = 3'd0;
  logic [6:0][63:0] word_data = '0;
  logic            load_done = 1'b0;
  logic            panel_done = 1'b0;

  logic            load_complete;
  logic            load_allow;
  logic            engine_idle;
  logic            busy;

  // Scheduler to banks and crossbar
  logic [7:0]      tile_product;
  logic [2:0]      ctl_kbyte;
  logic            ctl_half;
  logic            ctl_first;
  logic            ctl_shift;
  logic            ctl_copy;
  logic [7:0]      row_tiles;
  logic [7:0]      row_read;
  logic [7:0][3:0] row_bank;
  logic [7:0][7:0] row_addr;
  logic [7:0]      lane_tiles;
  logic [7:0]      lane_tiles_banks;
  logic [7:0]      lane_read;
  logic [7:0][3:0] lane_bank;
  logic [7:0][7:0] lane_addr;
  logic [7:0][2:0] lane_index;
  logic            lane_half;

  logic            seg_push;
  logic [2:0]      seg_sigma;
  logic            seg_panel;
  logic [2:0]      seg_ng;
  logic [7:0]      seg_tiles;
  logic [7:0][6:0] seg_job;
  logic            seg_last;
  logic            seg_drained = 1'b0;
  logic [7:0]      tile_clk_en;

  logic [BANKS-1:0][63:0] a_data;
  logic [BANKS-1:0][63:0] t_data;
  logic [2*BANKS-1:0]     bist_fail;

  logic [7:0][63:0] tile_row_data;
  logic [7:0]       tile_col_valid;
  logic [7:0][2:0]  tile_col_lane;
  logic [7:0]       tile_col_half;
  logic [7:0][63:0] tile_col_data;
  logic [7:0]       tile_ctl_valid;
  logic [7:0][2:0]  tile_ctl_kbyte;
  logic [7:0]       tile_ctl_half;
  logic [7:0]       tile_ctl_first;
  logic [7:0]       tile_ctl_shift;
  logic [7:0]       tile_ctl_copy;
  logic [7:0]       drn_valid;
  logic [7:0]       drn_ready = 8'd0;
  logic [7:0][95:0] drn_data;
  logic [7:0]       tile_clk;

  logic inject_lane_tiles = 1'b0;
  logic bist_hold = 1'b0;

  assign lane_tiles_banks = inject_lane_tiles ? 8'd0 : lane_tiles;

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
    .load_allow    (load_allow),
    .bist_hold     (bist_hold),
    .engine_idle   (engine_idle),
    .busy          (busy),
    .tile_product  (tile_product),
    .ctl_kbyte     (ctl_kbyte),
    .ctl_half      (ctl_half),
    .ctl_first     (ctl_first),
    .ctl_shift     (ctl_shift),
    .ctl_copy      (ctl_copy),
    .row_tiles     (row_tiles),
    .row_read      (row_read),
    .row_bank      (row_bank),
    .row_addr      (row_addr),
    .lane_tiles    (lane_tiles),
    .lane_read     (lane_read),
    .lane_bank     (lane_bank),
    .lane_addr     (lane_addr),
    .lane_index    (lane_index),
    .lane_half     (lane_half),
    .seg_push      (seg_push),
    .seg_sigma     (seg_sigma),
    .seg_panel     (seg_panel),
    .seg_ng        (seg_ng),
    .seg_tiles     (seg_tiles),
    .seg_job       (seg_job),
    .seg_last      (seg_last),
    .seg_drained   (seg_drained),
    .tile_clk_en   (tile_clk_en)
  );

  syrk_banks u_banks (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .panel_start   (panel_start),
    .panel_ng      (panel_ng),
    .panel_kg      (panel_kg),
    .word_we       (word_we),
    .word_row      (word_row),
    .word_kgroup   (word_kgroup),
    .word_data     (word_data),
    .load_done     (load_done),
    .load_complete (load_complete),
    .row_tiles     (row_tiles),
    .row_read      (row_read),
    .row_bank      (row_bank),
    .row_addr      (row_addr),
    .lane_tiles    (lane_tiles_banks),
    .lane_read     (lane_read),
    .lane_bank     (lane_bank),
    .lane_addr     (lane_addr),
    .a_data        (a_data),
    .t_data        (t_data),
    .bist_sel      (1'b0),
    .bist_ce       (1'b0),
    .bist_we       (1'b0),
    .bist_addr     (8'd0),
    .bist_data     (1'b0),
    .bist_cmp      (1'b0),
    .bist_expect   (1'b0),
    .bist_clear    (1'b0),
    .bist_fail     (bist_fail)
  );

  syrk_xbar u_xbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .tile_product   (tile_product),
    .ctl_kbyte      (ctl_kbyte),
    .ctl_half       (ctl_half),
    .ctl_first      (ctl_first),
    .ctl_shift      (ctl_shift),
    .ctl_copy       (ctl_copy),
    .row_bank       (row_bank),
    .lane_read      (lane_read),
    .lane_bank      (lane_bank),
    .lane_index     (lane_index),
    .lane_half      (lane_half),
    .a_data         (a_data),
    .t_data         (t_data),
    .tile_row_data  (tile_row_data),
    .tile_col_valid (tile_col_valid),
    .tile_col_lane  (tile_col_lane),
    .tile_col_half  (tile_col_half),
    .tile_col_data  (tile_col_data),
    .tile_ctl_valid (tile_ctl_valid),
    .tile_ctl_kbyte (tile_ctl_kbyte),
    .tile_ctl_half  (tile_ctl_half),
    .tile_ctl_first (tile_ctl_first),
    .tile_ctl_shift (tile_ctl_shift),
    .tile_ctl_copy  (tile_ctl_copy)
  );

  // Gate each tile model with the scheduler's clock enable
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    syrk_clock_gate u_gate (
      .clk         (clk),
      .enable      (tile_clk_en[tile]),
      .test_enable (1'b0),
      .gated_clk   (tile_clk[tile])
    );

    syrk_tile_model #(.C(C)) u_tile (
      .clk       (tile_clk[tile]),
      .rst_n     (rst_n),
      .row_data  (tile_row_data[tile]),
      .col_valid (tile_col_valid[tile]),
      .col_lane  (tile_col_lane[tile]),
      .col_half  (tile_col_half[tile]),
      .col_data  (tile_col_data[tile]),
      .ctl_valid (tile_ctl_valid[tile]),
      .ctl_kbyte (tile_ctl_kbyte[tile]),
      .ctl_half  (tile_ctl_half[tile]),
      .ctl_first (tile_ctl_first[tile]),
      .ctl_shift (tile_ctl_shift[tile]),
      .ctl_copy  (tile_ctl_copy[tile]),
      .drn_valid (drn_valid[tile]),
      .drn_ready (drn_ready[tile]),
      .drn_data  (drn_data[tile])
    );
  end

  // Every bench process drives and samples on the falling edge. In the simulator a
  // process resumed on the rising edge can race the flops that sample its outputs.

  // Slices of the two panels in flight, by panel id
  logic signed [7:0] slices [2][64][7][48];
  panel_t            panel_of_id [2];
  subround_t         expected [$];
  int                errors = 0;
  int                values_checked = 0;
  int                passes_checked = 0;
  int                panels_finished = 0;
  int                ready_percent = 70;
  int                long_wait_percent = 3;
  int                cycle = 0;
  int                issue_cycles = 0;
  int                product_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (|tile_product) begin
      product_cycles <= product_cycles + 1;
    end
  end

  function automatic int expected_partial(input int id, input int row, input int column, input int sigma, input int depth);
    int first_diagonal;
    int accumulator;
    first_diagonal = int'(segment_diagonal(3'(sigma)));
    accumulator = 0;
    for (int diagonal = first_diagonal; diagonal <= int'(segment_last_diagonal(3'(sigma))); diagonal++) begin
      accumulator = accumulator <<< 8;
      for (int s = int'(slice_low(4'(diagonal))); s <= int'(slice_high(4'(diagonal))); s++) begin
        for (int k = 0; k < depth; k++) begin
          accumulator += int'(slices[id][row][s][k]) * int'(slices[id][column][diagonal - s][k]);
        end
      end
    end
    return accumulator;
  endfunction

  // Build the expected sub-rounds of a panel
  task automatic plan_subrounds(input panel_t panel);
    int count;
    count = int'(job_count(C, panel.ng));
    for (int start = 0; start < count; start += 8) begin
      int round_end;
      int job;
      round_end = (start + 8 < count) ? start + 8 : count;
      job = start;
      while (job < round_end) begin
        subround_t subround;
        subround.tiles = 8'd0;
        for (int tile = 0; tile < TILES; tile++) begin
          subround.job[tile] = 0;
          if (panel.tile_en[tile] && job < round_end) begin
            subround.tiles[tile] = 1'b1;
            subround.job[tile] = job;
            job++;
          end
        end
        subround.last = (job == count);
        expected.push_back(subround);
      end
    end
  endtask

  // Drive one panel as the slicer would
  task automatic load_panel(input panel_t panel, input logic id);
    int rows;
    int kgroups;
    rows = 8 * (int'(panel.ng) + 1);
    kgroups = int'(panel.kg) + 1;
    while (!load_allow) begin
      @(negedge clk);
    end
    panel_of_id[id] = panel;
    plan_subrounds(panel);
    panel_begin <= 1'b1;
    @(negedge clk);
    panel_begin <= 1'b0;
    panel_start <= 1'b1;
    panel_ng <= panel.ng;
    panel_kg <= panel.kg;
    panel_tile_en <= panel.tile_en;
    panel_id <= id;
    @(negedge clk);
    panel_start <= 1'b0;
    repeat (12) @(negedge clk);
    for (int row = 0; row < rows; row++) begin
      for (int kgroup = 0; kgroup < kgroups; kgroup++) begin
        logic [6:0][63:0] data;
        for (int s = 0; s < SLICES; s++) begin
          data[s] = {$urandom, $urandom};
          for (int offset = 0; offset < 8; offset++) begin
            slices[id][row][s][8*kgroup + offset] = data[s][8*offset +: 8];
          end
        end
        word_we <= 1'b1;
        word_row <= 6'(row);
        word_kgroup <= 3'(kgroup);
        word_data <= data;
        @(negedge clk);
        word_we <= 1'b0;
        repeat (1 + (($urandom % 4 == 0) ? $urandom % 3 : 0)) @(negedge clk);
      end
    end
    load_done <= 1'b1;
    @(negedge clk);
    load_done <= 1'b0;
    $display("spine: panel N=%0d K=%0d TILE_EN=%02h loaded at cycle %0d", rows, 8 * kgroups, panel.tile_en, cycle);
  endtask

  // Take one drain pass as the FP unit would and check every valid value
  task automatic drain_pass();
    subround_t subround;
    panel_t    panel;
    int        id;
    int        depth;
    if (expected.size() == 0) begin
      $display("spine: ERROR segment pushed with no sub-round expected");
      errors++;
      return;
    end
    subround = expected[0];
    id = int'(seg_panel);
    panel = panel_of_id[id];
    depth = 8 * (int'(panel.kg) + 1);
    if (seg_tiles != subround.tiles || seg_ng != panel.ng || seg_last != subround.last) begin
      $display("spine: ERROR descriptor tiles %02h ng %0d last %0d, expected %02h %0d %0d",
             seg_tiles, seg_ng, seg_last, subround.tiles, panel.ng, subround.last);
      errors++;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      if (subround.tiles[tile] && int'(seg_job[tile]) != subround.job[tile]) begin
        $display("spine: ERROR tile %0d runs job %0d, expected %0d", tile, seg_job[tile], subround.job[tile]);
        errors++;
      end
    end
    if (seg_sigma == 3'd6) begin
      void'(expected.pop_front());
    end

    // Expect every drain to hold its values in the cycle of the push
    if ((drn_valid & seg_tiles) != seg_tiles) begin
      $display("spine: ERROR segment pushed with drains %02h not yet valid for tiles %02h", drn_valid, seg_tiles);
      errors++;
    end

    // Wait a random time, sometimes long, before the pass starts
    if (($urandom % 100) < long_wait_percent) begin
      repeat (200 + $urandom % 400) @(negedge clk);
    end else begin
      repeat ($urandom % 8) @(negedge clk);
    end

    for (int tile = 0; tile < TILES; tile++) begin
      if (seg_tiles[tile]) begin
        job_t job;
        int   beat;
        job = job_entry(C, panel.ng, seg_job[tile]);
        beat = 0;
        while (beat < BEATS) begin
          drn_ready[tile] = (($urandom % 100) < ready_percent);
          #1;
          if (drn_valid[tile] && drn_ready[tile]) begin
            for (int part = 0; part < 3; part++) begin
              int value;
              value = 3 * beat + part;
              if (value < 8 * C && job.valid[value % C]) begin
                int row;
                int column;
                int want;
                int got;
                row = 8 * int'(job.group) + value / C;
                column = int'(job.column[value % C]);
                want = expected_partial(id, row, column, int'(seg_sigma), depth);
                got = int'(drn_data[tile][32*part +: 32]);
                values_checked++;
                if (got != want) begin
                  if (errors < 20) begin
                    $display("spine: ERROR job %0d sigma %0d C[%0d][%0d] partial %0d, expected %0d",
                           seg_job[tile], seg_sigma, row, column, got, want);
                  end
                  errors++;
                end
              end
            end
            beat++;
          end
          @(negedge clk);
        end
        drn_ready[tile] = 1'b0;
      end
    end
    passes_checked++;
    seg_drained <= 1'b1;
    @(negedge clk);
    seg_drained <= 1'b0;
    if (seg_sigma == 3'd6 && subround.last) begin
      panel_done <= 1'b1;
      @(negedge clk);
      panel_done <= 1'b0;
      panels_finished++;
      $display("spine: panel %0d drained at cycle %0d, %0d values checked", panels_finished, cycle, values_checked);
    end
  endtask

  // FP unit stand-in: take each pushed descriptor in turn
  initial begin
    forever begin
      @(negedge clk);
      if (seg_push) begin
        drain_pass();
      end
    end
  end

  // Inject a read request from an inactive tile to see the chip-enable check fire
  initial begin
    if ($test$plusargs("inject_chip_enable")) begin
      wait (rst_n);
      @(negedge clk iff (|lane_read));
      repeat (100) @(negedge clk iff (|lane_read));
      $display("spine: clearing lane_tiles for one cycle at cycle %0d", cycle);
      inject_lane_tiles <= 1'b1;
      @(negedge clk);
      inject_lane_tiles <= 1'b0;
    end
  end

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(negedge clk);
    $display("spine: watchdog after %0d cycles, %0d panels finished", WATCHDOG_CYCLES, panels_finished);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int seed;
    int first_panel;
    int last_panel;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("ready_pct=%d", ready_percent));
    void'($value$plusargs("long_wait_pct=%d", long_wait_percent));
    first_panel = 0;
    last_panel = PANELS - 1;
    if ($value$plusargs("panel=%d", first_panel)) begin
      last_panel = first_panel;
    end

    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);

    for (int index = first_panel; index <= last_panel; index++) begin
      load_panel(PANEL_LIST[index], 1'(index - first_panel));
    end
    wait (panels_finished == last_panel - first_panel + 1);
    repeat (50) @(negedge clk);

    // Ask for BIST and expect the engine to report idle with loads stopped
    bist_hold = 1'b1;
    repeat (10) @(negedge clk);
    if (busy || !engine_idle || load_allow || tile_clk_en != 8'd0) begin
      $display("spine: ERROR not idle at the end: busy %0d idle %0d load_allow %0d clock enables %02h",
               busy, engine_idle, load_allow, tile_clk_en);
      errors++;
    end
    if (expected.size() != 0) begin
      $display("spine: ERROR %0d sub-rounds never ran", expected.size());
      errors++;
    end
    $display("spine: %0d passes, %0d values checked, %0d product cycles in %0d cycles",
             passes_checked, values_checked, product_cycles, cycle);
    if (errors == 0 && values_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("spine: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
