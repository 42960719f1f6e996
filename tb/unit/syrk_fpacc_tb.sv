`timescale 1ns / 1ps
// FP64 unit and mirror testbench

module syrk_fpacc_tb;

  import syrk_jobs_pkg::*;

  parameter int C = 6;

  localparam int VALUES = 8 * C;
  localparam int BEATS = (VALUES + 2) / 3;
  localparam int CYCLE_LIMIT = 2000000;
  localparam int IDLE_LIMIT = 20000;
  localparam int ERROR_LIMIT = 10;
  localparam logic [63:0] DEFAULT_NAN = 64'h7FF8_0000_0000_0000;

  logic               clk = 1'b0;
  logic               rst_n;

  logic               seg_push;
  logic [2:0]         seg_sigma;
  logic               seg_panel;
  logic [2:0]         seg_ng;
  logic [7:0]         seg_tiles;
  logic [7:0][6:0]    seg_job;
  logic               seg_last;
  logic               seg_drained;
  logic [7:0]         drn_valid;
  logic [7:0]         drn_ready;
  logic [7:0][95:0]   drn_data;
  logic               exp_we;
  logic               exp_panel;
  logic [5:0]         exp_row;
  logic [10:0]        exp_value;
  logic               exp_nan;

  logic               final_push;
  logic [2:0]         final_ng;
  logic [7:0]         final_tiles;
  logic [7:0][6:0]    final_job;
  logic               final_last;
  logic               final_done;
  logic               final_read_enable;
  logic [6:0]         final_read_address;
  logic [2:0][63:0]   final_read_data;

  logic               res_valid;
  logic               res_ready;
  logic [255:0]       res_data;
  logic               res_last;
  logic               panel_done;

  logic [2:0]         fp_bist_fail;
  logic [1:0]         mirror_bist_fail;

  syrk_fpacc #(
    .C (C)
  ) dut_fpacc (
    .clk                (clk),
    .rst_n              (rst_n),
    .seg_push           (seg_push),
    .seg_sigma          (seg_sigma),
    .seg_panel          (seg_panel),
    .seg_ng             (seg_ng),
    .seg_tiles          (seg_tiles),
    .seg_job            (seg_job),
    .seg_last           (seg_last),
    .seg_drained        (seg_drained),
    .drn_valid          (drn_valid),
    .drn_ready          (drn_ready),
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
    .final_read_data    (final_read_data),
    .bist_sel           (1'b0),
    .bist_ce            (1'b0),
    .bist_we            (1'b0),
    .bist_addr          (8'd0),
    .bist_data          (1'b0),
    .bist_cmp           (1'b0),
    .bist_expect        (1'b0),
    .bist_clear         (1'b0),
    .bist_fail          (fp_bist_fail)
  );

  syrk_mirror #(
    .C (C)
  ) dut_mirror (
    .clk                (clk),
    .rst_n              (rst_n),
    .final_push         (final_push),
    .final_ng           (final_ng),
    .final_tiles        (final_tiles),
    .final_job          (final_job),
    .final_last         (final_last),
    .final_done         (final_done),
    .final_read_enable  (final_read_enable),
    .final_read_address (final_read_address),
    .final_read_data    (final_read_data),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_data           (res_data),
    .res_last           (res_last),
    .panel_done         (panel_done),
    .bist_sel           (1'b0),
    .bist_ce            (1'b0),
    .bist_we            (1'b0),
    .bist_addr          (8'd0),
    .bist_data          (1'b0),
    .bist_cmp           (1'b0),
    .bist_expect        (1'b0),
    .bist_clear         (1'b0),
    .bist_fail          (mirror_bist_fail)
  );

  real period_ns = 0.714;

  always #(period_ns / 2.0) clk = !clk;

  // Loop bounds kept as variables, so that the simulator does not unroll the loops
  int          tile_total;
  int          value_total;
  int          row_total;

  // Test state
  int          seed = 0;
  int          errors;
  int          beats_checked;
  int          panels_sent;
  int          panels_expected;
  int          panels_done;
  int          cycle;
  int          idle_cycles;
  int          copies;
  int          drained;
  int          stall_cycles;
  int          nan_results;
  int          infinite_results;
  int          subnormal_results;
  int          zero_results;
  int          tie_results;
  int          final_start;
  int          final_longest;

  // Random numbers, the same in every simulator
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // Reference arithmetic in binary64
  function automatic real power_of_two(input int exponent);
    return $bitstoreal({1'b0, 11'(1023 + exponent), 52'd0});
  endfunction

  function automatic int weight(input int sigma);
    case (sigma)
      0: return 40;
      1: return 56;
      2: return 24;
      3: return 72;
      4: return 8;
      5: return 88;
      default: return 0;
    endcase
  endfunction

  // Tell whether dropping the low bits of a normal value leaves exactly a half
  function automatic logic is_tie(input logic [63:0] bits, input int dropped);
    logic [52:0] mantissa;
    mantissa = {1'b1, bits[51:0]};
    if (dropped > 53)
      return 1'b0;
    return mantissa[dropped - 1] && (dropped == 1 || (mantissa & ((53'd1 << (dropped - 1)) - 53'd1)) == 53'd0);
  endfunction

  // Scale by 2^k with a single rounding, through exact steps
  function automatic logic [63:0] scale_reference(input real value, input int k);
    logic [63:0] bits;
    int          value_exponent;
    int          target;
    int          step_target;
    int          step;
    real         x;

    bits = $realtobits(value);
    if (bits[62:0] == 63'd0)
      return bits;
    value_exponent = int'(bits[62:52]) - 1023;
    target = value_exponent + k;
    if (target > 1023)
      return {bits[63], 11'h7FF, 52'd0};
    if (target < -1076)
      return {bits[63], 63'd0};
    step_target = (target < -1022) ? -1022 : target;
    step = step_target - value_exponent;
    x = value * power_of_two(step / 2) * power_of_two(step - step / 2);
    if (target < -1022) begin
      if (is_tie($realtobits(x), -1022 - target))
        tie_results++;
      x = x * power_of_two(target + 1022);
    end
    return $realtobits(x);
  endfunction

  logic [255:0] expected_data [$];
  logic         expected_last [$];
  string        expected_where [$];

  // Tile drain models
  logic [7:0]  copy_request;
  logic [31:0] copy_values [8][VALUES];
  logic [31:0] drain_values [8][VALUES];
  int          drain_beat [8];

  always @(posedge clk) begin
    if (!rst_n) begin
      drn_valid <= '0;
      for (int t = 0; t < 8; t++)
        drain_beat[t] <= 0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (copy_request[t]) begin
          if (drn_valid[t] && !(drn_ready[t] && drain_beat[t] == BEATS - 1)) begin
            $display("ERROR: tile %0d copied while its drain still holds beat %0d", t, drain_beat[t]);
            errors++;
          end
          drn_valid[t] <= 1'b1;
          drain_beat[t] <= 0;
          drain_values[t] <= copy_values[t];
        end else if (drn_valid[t] && drn_ready[t]) begin
          drn_valid[t] <= drain_beat[t] != BEATS - 1;
          drain_beat[t] <= drain_beat[t] + 1;
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      for (int l = 0; l < 3; l++) begin
        if (drn_valid[t] && 3 * drain_beat[t] + l < VALUES)
          drn_data[t][32*l +: 32] = drain_values[t][3 * drain_beat[t] + l];
        else
          drn_data[t][32*l +: 32] = 32'hBAD0_0000 + 32'(t);
      end
    end
  end

  // Count drains and watch for progress
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (seg_drained)
      drained <= drained + 1;
    if ((res_valid && res_ready) || seg_drained || copy_request != 8'd0)
      idle_cycles <= 0;
    else
      idle_cycles <= idle_cycles + 1;
    if (panel_done)
      panels_done <= panels_done + 1;
    if (final_push)
      final_start <= cycle;
    if (final_done && panels_sent == 0 && cycle - final_start > final_longest)
      final_longest <= cycle - final_start;
  end

  // Check the result stream
  always @(posedge clk) begin
    if (rst_n && res_valid && res_ready) begin
      if (expected_data.size() == 0) begin
        $display("ERROR: unexpected result beat %h", res_data);
        errors++;
      end else begin
        if (res_data !== expected_data[0] || res_last !== expected_last[0]) begin
          if (errors < ERROR_LIMIT) begin
            $display("ERROR: beat %0d (%s)", beats_checked, expected_where[0]);
            for (int q = 3; q >= 0; q--)
              $display("  element %0d: got %h expected %h", q, res_data[64*q +: 64], expected_data[0][64*q +: 64]);
            $display("  last: got %0d expected %0d", res_last, expected_last[0]);
          end
          errors++;
        end
        void'(expected_data.pop_front());
        void'(expected_last.pop_front());
        void'(expected_where.pop_front());
        beats_checked++;
        if (res_last)
          panels_sent++;
      end
    end
  end

  // Drive back-pressure in phases
  int ready_mode;

  always @(negedge clk) begin
    case (ready_mode)
      0: res_ready <= 1'b1;
      1: res_ready <= random_below(100) < 60;
      2: res_ready <= 1'b0;
      default: res_ready <= random_below(100) < 10;
    endcase
  end

  initial begin
    ready_mode = 0;
    wait (panels_sent >= 1);
    forever begin
      repeat (200 + random_below(3000)) @(negedge clk);
      case (random_below(8))
        0, 1, 2: ready_mode = 0;
        3, 4: ready_mode = 1;
        5: ready_mode = 3;
        default: ready_mode = 2;
      endcase
    end
  end

  // Panel under test
  int          panel_count;
  logic [10:0] row_exponent [64];
  logic        row_flag [64];

  // Choose row exponents: mostly normal, some giving subnormal, infinite or NaN results
  task automatic choose_exponents(input int profile);
    for (int i = 0; i < row_total; i++) begin
      int kind;
      kind = (profile == 0) ? 0 : random_below(12);
      row_flag[i] = 1'b0;
      case (kind)
        0, 1, 2, 3: row_exponent[i] = 11'(980 + random_below(160));
        4: row_exponent[i] = 11'(470 + random_below(100));
        5: row_exponent[i] = 11'(538 + random_below(2));
        6: row_exponent[i] = 11'(1500 + random_below(547));
        7: row_exponent[i] = 11'd1;
        8: row_exponent[i] = 11'd2046;
        9: begin
          row_exponent[i] = 11'd2047;
          row_flag[i] = 1'b1;
        end
        default: row_exponent[i] = 11'(1000 + random_below(200));
      endcase
    end
  endtask

  task automatic write_exponents(input logic panel);
    for (int i = 0; i < row_total; i++) begin
      @(negedge clk);
      exp_we = 1'b1;
      exp_panel = panel;
      exp_row = 6'(i);
      exp_value = row_exponent[i];
      exp_nan = row_flag[i];
    end
    @(negedge clk);
    exp_we = 1'b0;
  endtask

  // Choose the partials of one value over the seven segments
  // Pattern 6 makes the third addition an exact tie: S_1 lies in [2^86, 2^87)
  // with an even last bit, and P_2 * 2^24 is half a unit or one and a half.
  task automatic choose_partials(output logic [31:0] partial [7]);
    int          kind;
    logic [31:0] small_value;
    logic [31:0] bits;
    for (int s = 0; s < 7; s++)
      partial[s] = '0;
    kind = random_below(16);
    small_value = 32'(random_below(65536)) - 32'd32768;
    case (kind)
      0: ;
      1: begin
        partial[1] = small_value;
        partial[0] = 32'(-$signed(small_value) * 65536);
      end
      2: partial[6] = 32'(1 + 2 * random_below(8));
      3: begin
        for (int s = 0; s < 7; s++) begin
          bits = random32();
          partial[s] = bits[0] ? 32'h8000_0000 : 32'h7FFF_FFFF;
        end
      end
      4: begin
        for (int s = 0; s < 7; s++)
          partial[s] = 32'(random_below(256)) - 32'd128;
      end
      5: partial[5] = random32();
      6: begin
        bits = random32();
        partial[0] = 32'(random_below(1 << 30));
        partial[1] = 32'(1 << 30) + 32'(random_below(1 << 29));
        partial[2] = bits[1] ? 32'd1536 : 32'd512;
        if (bits[0]) begin
          partial[0] = 32'(-$signed(partial[0]));
          partial[1] = 32'(-$signed(partial[1]));
        end
        if (bits[2])
          partial[2] = 32'(-$signed(partial[2]));
      end
      default: begin
        for (int s = 0; s < 7; s++)
          partial[s] = random32();
      end
    endcase
  endtask

  function automatic logic [63:0] final_reference(input logic [31:0] partial [7], input int row, input int column);
    real         total;
    logic [63:0] result;
    total = real'($signed(partial[0])) * power_of_two(weight(0));
    for (int s = 1; s < 7; s++)
      total = total + real'($signed(partial[s])) * power_of_two(weight(s));
    if (row_flag[row] || row_flag[column])
      return DEFAULT_NAN;
    result = scale_reference(total, int'(row_exponent[row]) + int'(row_exponent[column]) - 2152);
    return result;
  endfunction

  // Note the result classes seen
  task automatic classify(input logic [63:0] value);
    if (value == DEFAULT_NAN)
      nan_results++;
    else if (value[62:52] == 11'h7FF)
      infinite_results++;
    else if (value[62:0] == 63'd0)
      zero_results++;
    else if (value[62:52] == 11'd0)
      subnormal_results++;
  endtask

  // Queue the expected stream of one sub-round and mark every element sent
  int seen [64][64];

  task automatic expect_subround(input int rows, input logic [7:0] tiles, input logic [7:0][6:0] jobs,
                                 input int ng, input logic [31:0] partials [8][VALUES][7],
                                 input logic last);
    logic [63:0] values [$];
    logic [63:0] result [VALUES];
    int          where_row [$];
    int          where_column [$];
    job_t        entry;
    int          beat_count;

    for (int t = 0; t < tile_total; t++) begin
      if (!tiles[t])
        continue;
      entry = job_entry(C, 3'(ng), jobs[t]);
      for (int e = 0; e < value_total; e++) begin
        int row;
        int column;
        row = 8 * int'(entry.group) + e / C;
        column = int'(entry.column[e % C]);
        result[e] = final_reference(partials[t][e], row, column);
      end
      for (int r = 0; r < 8; r++) begin
        for (int c = 0; c < C; c++) begin
          if (!entry.valid[c])
            continue;
          values.push_back(result[r * C + c]);
          classify(result[r * C + c]);
          seen[8 * entry.group + r][entry.column[c]]++;
        end
      end
      for (int c = 0; c < C; c++) begin
        if (!entry.valid[c] || entry.column[c][5:3] == entry.group)
          continue;
        for (int r = 0; r < 8; r++) begin
          values.push_back(result[r * C + c]);
          seen[entry.column[c]][8 * entry.group + r]++;
        end
      end
    end

    if (values.size() % 4 != 0) begin
      $display("ERROR: sub-round stream of %0d values is not whole beats", values.size());
      errors++;
    end
    beat_count = values.size() / 4;
    for (int b = 0; b < beat_count; b++) begin
      expected_data.push_back({values[4*b + 3], values[4*b + 2], values[4*b + 1], values[4*b]});
      expected_last.push_back(last && b == beat_count - 1);
      expected_where.push_back($sformatf("panel %0d, N = %0d, sub-round beat %0d", panel_count, rows, b));
    end

    if (last) begin
      for (int i = 0; i < rows; i++) begin
        for (int j = 0; j < rows; j++) begin
          if (seen[i][j] != 1) begin
            $display("ERROR: element (%0d, %0d) of panel %0d is sent %0d times", i, j, panel_count, seen[i][j]);
            errors++;
          end
        end
      end
    end
  endtask

  // Run one panel: every round, split into sub-rounds over the enabled tiles
  task automatic run_panel(input int ng, input logic [7:0] tile_enable, input int profile, input int gap);
    int          rows;
    int          jobs;
    int          enabled;
    logic        panel;
    logic [31:0] partials [8][VALUES][7];

    rows = 8 * (ng + 1);
    jobs = int'(job_count(C, 3'(ng)));
    enabled = $countones(tile_enable);
    panel = panel_count[0];
    $display("[%0d] panel %0d: N = %0d, %0d jobs, TILE_EN = %02h, profile %0d, gap %0d",
             cycle, panel_count, rows, jobs, tile_enable, profile, gap);

    choose_exponents(profile);
    write_exponents(panel);
    for (int i = 0; i < row_total; i++)
      for (int j = 0; j < row_total; j++)
        seen[i][j] = 0;

    for (int round_start = 0; round_start < jobs; round_start += 8) begin
      int round_end;
      round_end = (round_start + 8 < jobs) ? round_start + 8 : jobs;
      for (int first = round_start; first < round_end; first += enabled) begin
        logic [7:0]      tiles;
        logic [7:0][6:0] job_index;
        logic            last;
        int              next;

        tiles = '0;
        job_index = '0;
        next = first;
        for (int t = 0; t < 8 && next < round_end; t++) begin
          if (tile_enable[t]) begin
            tiles[t] = 1'b1;
            job_index[t] = 7'(next);
            next++;
          end
        end
        last = next == jobs;

        for (int t = 0; t < tile_total; t++)
          for (int e = 0; e < value_total; e++)
            choose_partials(partials[t][e]);

        for (int sigma = 0; sigma < 7; sigma++) begin
          int delay;
          delay = (gap == 0) ? 0 : random_below(gap);
          repeat (delay) @(negedge clk);
          while (copies != drained + int'(seg_drained)) begin
            @(negedge clk);
            stall_cycles++;
          end
          if (sigma == 6)
            expect_subround(rows, tiles, job_index, ng, partials, last);
          for (int t = 0; t < tile_total; t++)
            for (int e = 0; e < value_total; e++)
              copy_values[t][e] = partials[t][e][sigma];
          copy_request = tiles;
          copies++;
          delay = random_below(4) == 0 ? random_below(4) : 0;
          if (delay == 0) begin
            seg_push = 1'b1;
            seg_sigma = 3'(sigma);
            seg_panel = panel;
            seg_ng = 3'(ng);
            seg_tiles = tiles;
            seg_job = job_index;
            seg_last = last;
          end
          @(negedge clk);
          copy_request = '0;
          seg_push = 1'b0;
          if (delay != 0) begin
            repeat (delay - 1) @(negedge clk);
            seg_push = 1'b1;
            seg_sigma = 3'(sigma);
            seg_panel = panel;
            seg_ng = 3'(ng);
            seg_tiles = tiles;
            seg_job = job_index;
            seg_last = last;
            @(negedge clk);
            seg_push = 1'b0;
          end
        end
      end
    end
    panel_count++;
    panels_expected++;
  endtask

  // Stop a run that hangs
  initial begin
    wait (cycle > CYCLE_LIMIT || idle_cycles > IDLE_LIMIT);
    $display("ERROR: watchdog after %0d cycles (%0d idle), %0d beats still expected",
             cycle, idle_cycles, expected_data.size());
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    tile_total = 8;
    value_total = VALUES;
    row_total = 64;
    errors = 0;
    beats_checked = 0;
    panels_sent = 0;
    panels_expected = 0;
    panels_done = 0;
    panel_count = 0;
    cycle = 0;
    idle_cycles = 0;
    copies = 0;
    drained = 0;
    stall_cycles = 0;
    nan_results = 0;
    infinite_results = 0;
    subnormal_results = 0;
    zero_results = 0;
    tie_results = 0;
    final_start = 0;
    final_longest = 0;
    rst_n = 1'b0;
    seg_push = 1'b0;
    seg_sigma = '0;
    seg_panel = 1'b0;
    seg_ng = '0;
    seg_tiles = '0;
    seg_job = '0;
    seg_last = 1'b0;
    exp_we = 1'b0;
    exp_panel = 1'b0;
    exp_row = '0;
    exp_value = '0;
    exp_nan = 1'b0;
    copy_request = '0;
    for (int t = 0; t < tile_total; t++)
      for (int e = 0; e < value_total; e++)
        copy_values[t][e] = '0;
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ {32'd0, seed};
    $display("FP64 unit and mirror bench, C = %0d, %0d drain beats a tile, seed %0d", C, BEATS, seed);

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // Full panels, all tiles, plain exponents then mixed ones
    // The first runs with res_ready high, to measure how long the mirror
    // takes to read a round's finals.
    run_panel(7, 8'hFF, 0, 40);
    run_panel(7, 8'hFF, 1, 0);

    // Back to back with short gaps, subsets of tiles
    run_panel(0, 8'hFF, 1, 0);
    run_panel(1, 8'h5A, 1, 3);
    run_panel(2, 8'h01, 1, 0);
    run_panel(0, 8'h80, 1, 0);
    run_panel(6, 8'h03, 1, 12);
    run_panel(3, 8'hC1, 1, 0);

    // Random panels
    for (int p = 0; p < 6; p++)
      run_panel(random_below(8), 8'(random32()) | 8'(1 << random_below(8)), 1, random_below(2) * random_below(60));

    // Wait for the stream to finish
    ready_mode = 0;
    wait (expected_data.size() == 0);
    repeat (20) @(negedge clk);

    $display("[%0d] %0d beats checked, %0d panels sent, %0d panel_done pulses, %0d copies, %0d drains, %0d stall cycles",
             cycle, beats_checked, panels_sent, panels_done, copies, drained, stall_cycles);
    $display("longest read-out of a round's finals in the first panel: %0d cycles", final_longest);
    $display("results seen: %0d NaN, %0d infinite, %0d zero, %0d subnormal, %0d rounding ties",
             nan_results, infinite_results, zero_results, subnormal_results, tie_results);
    if (panels_sent != panels_expected || panels_done != panels_expected) begin
      $display("ERROR: %0d panels expected, %0d res_last beats, %0d panel_done pulses",
               panels_expected, panels_sent, panels_done);
      errors++;
    end
    if (copies != drained) begin
      $display("ERROR: %0d copies but %0d drains reported", copies, drained);
      errors++;
    end
    if (nan_results == 0 || infinite_results == 0 || zero_results == 0 || subnormal_results == 0) begin
      $display("ERROR: a result class was not exercised");
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
