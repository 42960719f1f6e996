// Result stream checker for the top-level testbench

`timescale 1ns/1ps

module syrk_tb_sink (
  input  logic         clk,
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [255:0] res_data,
  input  logic         res_last
);

  localparam int MAX_BEATS = 8192;
  localparam int MAX_PANELS = 64;
  localparam real SKEW = 0.05;
  localparam int PRINT_LIMIT = 8;
  localparam logic [255:0] EMPTY = {64{4'hE}};

  logic [255:0] results [0:MAX_BEATS-1];

  // panels expected in stream order
  int expect_first [0:MAX_PANELS-1];
  int expect_count [0:MAX_PANELS-1];
  int expect_label [0:MAX_PANELS-1];
  int expected = 0;
  int current = 0;
  int beat = 0;

  // records
  realtime last_time [0:MAX_PANELS-1];
  int received = 0;
  int mismatches = 0;
  int errors = 0;

  // res_ready policy
  int ready_percent = 100;
  int hold_after = -1;
  int hold_cycles = 0;
  int hold_left = 0;
  logic ignore = 1'b1;
  logic [31:0] random_state = 32'h8765_4321;

  // With hold_last set, res_ready falls as soon as a last beat is on the
  // port, before the edge that would take it, and rises when it is cleared
  logic hold_last = 1'b0;
  logic ready_chosen;

  // previous cycle, for the hold rule
  logic stalled = 1'b0;
  logic [255:0] stalled_data;
  logic stalled_last;

  initial begin
    ready_chosen = 1'b0;
  end

  assign res_ready = ready_chosen && !(hold_last && res_valid === 1'b1 && res_last === 1'b1);

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic load(input string path, input int count);
    for (int i = 0; i < MAX_BEATS; i++) begin
      results[i] = EMPTY;
    end
    $readmemh(path, results);
    for (int i = 0; i < count; i++) begin
      if (results[i] == EMPTY) begin
        $display("ERROR: %s has no beat %0d (expected %0d beats)", path, i, count);
        errors++;
        break;
      end
    end
  endtask

  // Expect one panel; label is the panel number printed on a mismatch
  task automatic push(input int first, input int count, input int label);
    if (expected >= MAX_PANELS) begin
      $display("ERROR: result queue full");
      errors++;
      return;
    end
    expect_first[expected] = first;
    expect_count[expected] = count;
    expect_label[expected] = label;
    expected++;
    ignore = 1'b0;
  endtask

  // Forget what was expected; beats that arrive while ignore is set are not judged
  task automatic flush(input logic ignore_beats);
    expected = 0;
    current = 0;
    beat = 0;
    ignore = ignore_beats;
  endtask

  function automatic logic done();
    return current >= expected;
  endfunction

  function automatic int panels_done();
    return current;
  endfunction

  always @(posedge clk) begin

    // check the valid/ready hold rule
    if (stalled && !ignore) begin
      if (res_valid !== 1'b1 || res_data !== stalled_data || res_last !== stalled_last) begin
        $display("ERROR %0.3f ns: result beat changed or was withdrawn before it was taken", $realtime);
        errors++;
      end
    end
    stalled = res_valid === 1'b1 && !res_ready;
    stalled_data = res_data;
    stalled_last = res_last;

    // compare each taken beat
    if (res_valid === 1'b1 && res_ready && !ignore) begin
      if (current >= expected) begin
        if (mismatches < PRINT_LIMIT) begin
          $display("ERROR %0.3f ns: result beat %0d beyond the %0d expected panels: %h last %b",
                   $realtime, received, expected, res_data, res_last);
        end
        mismatches++;
      end else begin
        logic [255:0] want;
        logic want_last;
        want = results[expect_first[current] + beat];
        want_last = beat == expect_count[current] - 1;
        if (res_data !== want || res_last !== want_last) begin
          if (mismatches < PRINT_LIMIT) begin
            $display("ERROR %0.3f ns: panel %0d beat %0d of %0d", $realtime, expect_label[current], beat,
                     expect_count[current]);
            $display("  expected %h last %b", want, want_last);
            $display("  got      %h last %b", res_data, res_last);
          end
          mismatches++;
        end
        beat++;
        if (beat == expect_count[current]) begin
          last_time[current] = $realtime;
          current++;
          beat = 0;
        end
      end
      received++;
    end

    // choose res_ready for the next cycle
    if (hold_after >= 0 && received >= hold_after && hold_left == 0 && hold_cycles > 0) begin
      hold_left = hold_cycles;
      hold_after = -1;
    end
    if (hold_left > 0) begin
      hold_left--;
      ready_chosen <= #SKEW 1'b0;
    end else begin
      ready_chosen <= #SKEW (next_random() % 100) < ready_percent;
    end
  end

endmodule
