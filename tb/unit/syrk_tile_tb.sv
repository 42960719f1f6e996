`timescale 1ns / 1ps
// Tile unit testbench

module syrk_tile_tb;

  localparam int C = 6;
  localparam int VALUES = 8 * C;
  localparam int BEATS = (VALUES + 2) / 3;
  localparam int SEGMENTS = 500;
  localparam int CYCLE_LIMIT = 100000;
  localparam int ERROR_LIMIT = 10;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [63:0] row_data;
  logic        col_valid;
  logic [2:0]  col_lane;
  logic        col_half;
  logic [63:0] col_data;
  logic        ctl_valid;
  logic [2:0]  ctl_kbyte;
  logic        ctl_half;
  logic        ctl_first;
  logic        ctl_shift;
  logic        ctl_copy;
  logic        drn_valid;
  logic        drn_ready;
  logic [95:0] drn_data;
  logic        scan_en;
  logic        test_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  syrk_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .row_data  (row_data),
    .col_valid (col_valid),
    .col_lane  (col_lane),
    .col_half  (col_half),
    .col_data  (col_data),
    .ctl_valid (ctl_valid),
    .ctl_kbyte (ctl_kbyte),
    .ctl_half  (ctl_half),
    .ctl_first (ctl_first),
    .ctl_shift (ctl_shift),
    .ctl_copy  (ctl_copy),
    .drn_valid (drn_valid),
    .drn_ready (drn_ready),
    .drn_data  (drn_data),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  real         period_ns = 0.714;
  int unsigned seed = 1;

  // Model of the lane buffers, accumulators and drain
  logic [63:0]              lane_word [C][2];
  logic                     lane_known [C][2];
  logic [31:0]              accumulator [VALUES];
  int                       pending_due [$];
  logic [VALUES-1:0][31:0]  pending_values [$];
  logic                     drain_valid;
  int                       drain_beat;
  logic [VALUES-1:0][31:0]  drain_values;
  logic                     drained_once;

  // Stimulus state
  // Control leads its words by one edge, so each cycle's words wait here
  // until the next cycle.
  logic [63:0] row_next;
  logic [63:0] col_next;
  int   edge_count;
  int   issued;
  int   slot [C];
  logic ready_forced;
  int   ready_percent;

  // Statistics
  int errors;
  int products;
  int copies;
  int tight_copies;
  int meeting_copies;
  int beats;
  int in_use_writes;
  int resets;

  // Generate the clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Stop a hung run
  initial begin
    repeat (CYCLE_LIMIT) @(posedge clk);
    $display("watchdog: no finish after %0d cycles", CYCLE_LIMIT);
    $display("BENCH FAIL");
    $finish;
  end

  function automatic logic [7:0] random_byte();
    int pick;
    pick = $urandom_range(0, 9);
    case (pick)
      0: return 8'h80;
      1: return 8'h7f;
      2: return 8'hff;
      3: return 8'h00;
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic logic [63:0] random_word();
    logic [63:0] word;
    for (int b = 0; b < 8; b++) begin
      word[8*b +: 8] = random_byte();
    end
    return word;
  endfunction

  function automatic logic [95:0] expected_beat(logic [VALUES-1:0][31:0] values, int beat);
    logic [95:0] data;
    for (int l = 0; l < 3; l++) begin
      data[32*l +: 32] = (3*beat + l < VALUES) ? values[3*beat + l] : 32'h0;
    end
    return data;
  endfunction

  function automatic void report(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("mismatch at edge %0d: %s", edge_count, message);
    end
  endfunction

  // Follow the edge that has just passed and check the drain port
  // At the falling edge rst_n and drn_ready still hold what that edge sampled.
  task automatic next_cycle();
    logic transfer;
    logic [95:0] expected;

    @(negedge clk);
    edge_count++;

    // Drive the words of the control that the passed edge sampled
    row_data = row_next;
    col_data = col_next;
    row_next = random_word();
    col_next = random_word();

    if (!rst_n) begin
      drain_valid = 1'b0;
      drain_beat = 0;
      drained_once = 1'b0;
      pending_due.delete();
      pending_values.delete();
    end else begin
      transfer = drain_valid && drn_ready;
      if (transfer) begin
        beats++;
      end
      if (pending_due.size() > 0 && pending_due[0] == edge_count) begin
        if (transfer && drain_beat == BEATS - 1) begin
          meeting_copies++;
        end
        drain_valid = 1'b1;
        drain_beat = 0;
        drain_values = pending_values[0];
        void'(pending_due.pop_front());
        void'(pending_values.pop_front());
      end else if (transfer) begin
        if (drain_beat == BEATS - 1) begin
          drain_valid = 1'b0;
          drain_beat = 0;
          drained_once = 1'b1;
        end else begin
          drain_beat++;
        end
      end
    end

    if (drn_valid !== drain_valid) begin
      report($sformatf("drn_valid is %b, expected %b", drn_valid, drain_valid));
    end else if (drain_valid) begin
      expected = expected_beat(drain_values, drain_beat);
      if (drn_data !== expected) begin
        report($sformatf("beat %0d: drn_data %h, expected %h", drain_beat, drn_data, expected));
      end
    end else if (drained_once && drn_data !== '0) begin
      report($sformatf("drn_data %h after a complete drain, expected zero", drn_data));
    end

    // Drive back-pressure for the coming edge
    if (ready_forced) begin
      drn_ready = 1'b1;
      if (!drain_valid && pending_due.size() == 0) begin
        ready_forced = 1'b0;
      end
    end else begin
      drn_ready = $urandom_range(0, 99) < ready_percent;
    end

    if (edge_count % 10000 == 0) begin
      $display("edge %0d: %0d products, %0d copies, %0d beats", edge_count, products, copies, beats);
    end
  endtask

  // Drive a cycle without a product
  task automatic bubble(logic column_garbage);
    next_cycle();
    ctl_valid = 1'b0;
    ctl_kbyte = 3'($urandom);
    ctl_half = 1'($urandom);
    ctl_first = 1'($urandom);
    ctl_shift = 1'($urandom);
    ctl_copy = 1'($urandom);
    col_valid = 1'b0;
    col_lane = 3'($urandom);
    col_half = 1'($urandom);

    // Write lanes that the tile does not have, which must change nothing
    if (column_garbage && C < 8 && $urandom_range(0, 3) == 0) begin
      col_valid = 1'b1;
      col_lane = 3'($urandom_range(C, 7));
    end
  endtask

  // Write a lane word and keep the model in step
  // The word goes out in the next cycle and is first used by the next product.
  task automatic write_lane(int lane, logic half);
    col_valid = 1'b1;
    col_lane = 3'(lane);
    col_half = half;
    lane_word[lane][half] = col_next;
    lane_known[lane][half] = 1'b1;
  endtask

  // Drive one product cycle
  task automatic issue(logic first, logic shift, logic copy);
    int   window_cycle;
    logic half;
    int   writer;
    logic [7:0] row_byte;
    logic [7:0] column_byte;
    logic [31:0] product;

    next_cycle();
    window_cycle = issued % 8;
    half = 1'((issued / 8) % 2);

    // Give every lane a read slot at the start of a window
    if (window_cycle == 0) begin
      for (int c = 0; c < C; c++) begin
        slot[c] = -1;
      end
      for (int c = 0; c < C; c++) begin
        // Leave a lane idle now and then once its idle half holds a known word
        if (!lane_known[c][!half] || $urandom_range(0, 9) != 0) begin
          int candidate;
          logic taken;
          do begin
            candidate = $urandom_range(0, 7);
            taken = 1'b0;
            for (int other = 0; other < C; other++) begin
              if (slot[other] == candidate) taken = 1'b1;
            end
          end while (taken);
          slot[c] = candidate;
        end
      end
    end

    ctl_valid = 1'b1;
    ctl_kbyte = 3'(window_cycle);
    ctl_half = half;
    ctl_first = first;
    ctl_shift = shift;
    ctl_copy = copy;
    col_valid = 1'b0;
    col_lane = 3'($urandom);
    col_half = 1'($urandom);

    // Accumulate in the model before this cycle's lane write
    for (int c = 0; c < C; c++) begin
      if (!lane_known[c][half]) report($sformatf("bench reads lane %0d half %0d before writing it", c, half));
    end
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < C; c++) begin
        row_byte = row_next[8*r +: 8];
        column_byte = lane_word[c][half][8*window_cycle +: 8];
        product = 32'($signed(row_byte) * $signed(column_byte));
        if (first)
          accumulator[r*C + c] = product;
        else if (shift)
          accumulator[r*C + c] = (accumulator[r*C + c] << 8) + product;
        else
          accumulator[r*C + c] = accumulator[r*C + c] + product;
      end
    end

    // Load the next window's words into the idle half
    writer = -1;
    for (int c = 0; c < C; c++) begin
      if (slot[c] == window_cycle) writer = c;
    end
    if (writer >= 0) begin
      write_lane(writer, !half);
    end else if ($urandom_range(0, 19) == 0) begin
      // Overwrite the half in use, so the word must reach the next product
      write_lane($urandom_range(0, C - 1), half);
      in_use_writes++;
    end

    if (copy) begin
      logic [VALUES-1:0][31:0] snapshot;
      for (int e = 0; e < VALUES; e++) begin
        snapshot[e] = accumulator[e];
      end
      pending_due.push_back(edge_count + 1 + 4);
      pending_values.push_back(snapshot);
      copies++;
    end

    issued++;
    products++;
  endtask

  // Stall until the drain can take the next copy
  // A copy lands four edges after it is issued. It may land on the edge that
  // sends the last beat, so with at most five beats left the bench may go
  // ahead and hold drn_ready high instead of waiting.
  task automatic wait_for_drain();
    int remaining;
    forever begin
      remaining = drain_valid ? BEATS - drain_beat : 0;
      if (pending_due.size() == 0 && remaining == 0) break;
      if (pending_due.size() == 0 && remaining <= 5 && $urandom_range(0, 3) == 0) begin
        ready_forced = 1'b1;
        tight_copies++;
        break;
      end
      bubble(1'b1);
    end
  endtask

  // Hold reset for a few cycles in the middle of traffic
  task automatic reset_pulse(int cycles);
    repeat (cycles) begin
      bubble(1'b0);
      rst_n = 1'b0;
      ctl_valid = 1'($urandom);
    end
    next_cycle();
    rst_n = 1'b1;
    ctl_valid = 1'b0;
    resets++;
  endtask

  initial begin
    int first_count;
    int second_count;
    int bubble_percent;
    int total;
    int reset_at;

    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));

    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    drn_ready = 1'b0;
    ready_forced = 1'b0;
    ready_percent = 100;
    drain_valid = 1'b0;
    drained_once = 1'b0;
    drain_beat = 0;
    row_data = '0;
    row_next = '0;
    col_valid = 1'b0;
    col_lane = '0;
    col_half = 1'b0;
    col_data = '0;
    col_next = '0;
    ctl_valid = 1'b0;
    ctl_kbyte = '0;
    ctl_half = 1'b0;
    ctl_first = 1'b0;
    ctl_shift = 1'b0;
    ctl_copy = 1'b0;

    // Reset with random control on the ports
    $display("reset");
    repeat (6) begin
      bubble(1'b0);
      rst_n = 1'b0;
      ctl_valid = 1'($urandom);
    end
    next_cycle();
    rst_n = 1'b1;
    ctl_valid = 1'b0;

    for (int c = 0; c < C; c++) begin
      lane_known[c][0] = 1'b0;
      lane_known[c][1] = 1'b0;
    end

    // Fill half 0 of every lane before the first window
    $display("prologue window");
    for (int c = 0; c < C; c++) begin
      bubble(1'b0);
      write_lane(c, 1'b0);
    end

    for (int segment = 0; segment < SEGMENTS; segment++) begin
      case ($urandom_range(0, 3))
        0: first_count = 1;
        1: first_count = $urandom_range(2, 8);
        default: first_count = $urandom_range(8, 48);
      endcase
      case ($urandom_range(0, 3))
        0: second_count = 0;
        1: second_count = 1;
        default: second_count = $urandom_range(2, 48);
      endcase
      case ($urandom_range(0, 2))
        0: bubble_percent = 0;
        1: bubble_percent = 20;
        default: bubble_percent = 60;
      endcase
      case ($urandom_range(0, 2))
        0: ready_percent = 100;
        1: ready_percent = 60;
        default: ready_percent = 15;
      endcase
      total = first_count + second_count;
      reset_at = ($urandom_range(0, 24) == 0) ? $urandom_range(0, total - 1) : -1;

      if (segment % 50 == 0) begin
        $display("segment %0d of %0d: %0d + %0d products, %0d%% bubbles, %0d%% ready",
                 segment, SEGMENTS, first_count, second_count, bubble_percent, ready_percent);
      end

      for (int i = 0; i < total; i++) begin
        while ($urandom_range(0, 99) < bubble_percent) begin
          bubble(1'b1);
        end
        if (i == reset_at) begin
          reset_pulse($urandom_range(1, 4));
          break;
        end
        if (i == total - 1) begin
          wait_for_drain();
        end
        issue(i == 0, (i == first_count) && (second_count > 0), i == total - 1);
      end

      // Reset now and then while a copy or a drain is under way
      if (reset_at < 0 && $urandom_range(0, 24) == 0) begin
        repeat ($urandom_range(0, 12)) bubble(1'b1);
        reset_pulse($urandom_range(1, 4));
      end
    end

    // Let the last drain finish
    ready_forced = 1'b1;
    while (drain_valid || pending_due.size() > 0) begin
      bubble(1'b1);
    end
    repeat (4) bubble(1'b1);

    $display("%0d products, %0d copies, %0d beats, %0d lane writes into the half in use, %0d resets",
             products, copies, beats, in_use_writes, resets);
    $display("%0d copies issued with beats left, %0d landing on the edge of the last beat",
             tight_copies, meeting_copies);
    if (errors == 0 && copies > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
