// Operand stream driver for the top-level testbench

`timescale 1ns/1ps

module syrk_tb_source (
  input  logic         clk,
  output logic         op_valid,
  output logic [255:0] op_data,
  output logic         op_last,
  input  logic         op_ready
);

  localparam int MAX_BEATS = 8192;
  localparam int MAX_PANELS = 64;
  localparam real SKEW = 0.05;
  localparam logic [255:0] EMPTY = {64{4'hE}};

  logic [255:0] beats [0:MAX_BEATS-1];
  int loaded = 0;

  // panels queued for sending
  int queue_first [0:MAX_PANELS-1];
  int queue_count [0:MAX_PANELS-1];
  int queue_last_at [0:MAX_PANELS-1];
  int queued = 0;
  int current = 0;
  int beat = 0;

  // per-panel records
  longint first_cycle [0:MAX_PANELS-1];
  realtime first_time [0:MAX_PANELS-1];
  longint last_cycle [0:MAX_PANELS-1];
  realtime last_time [0:MAX_PANELS-1];
  realtime ready_rise_time = 0.0;
  logic ready_low_seen = 1'b0;

  int stall_percent = 0;
  int garbage = 0;
  logic withdraw = 1'b0;
  int accepted = 0;
  longint cycle = 0;
  logic [31:0] random_state = 32'h1234_5678;
  int errors = 0;

  initial begin
    op_valid = 1'b0;
    op_data = '0;
    op_last = 1'b0;
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Load beats; a line missing from the file leaves the EMPTY pattern
  task automatic load(input string path, input int count);
    for (int i = 0; i < MAX_BEATS; i++) begin
      beats[i] = EMPTY;
    end
    $readmemh(path, beats);
    loaded = count;
    for (int i = 0; i < count; i++) begin
      if (beats[i] == EMPTY) begin
        $display("ERROR: %s has no beat %0d (expected %0d beats)", path, i, count);
        errors++;
        break;
      end
    end
  endtask

  // Queue one panel. last_at moves op_last to another beat (frame error).
  task automatic push(input int first, input int count, input int last_at);
    if (queued >= MAX_PANELS) begin
      $display("ERROR: operand queue full");
      errors++;
      return;
    end
    queue_first[queued] = first;
    queue_count[queued] = count;
    queue_last_at[queued] = last_at < 0 ? count - 1 : last_at;
    queued++;
  endtask

  // Drop every queued beat after a core reset
  task automatic abort();
    queued = 0;
    current = 0;
    beat = 0;
  endtask

  function automatic logic idle();
    return current >= queued && !op_valid;
  endfunction

  // Offer beats, holding each until it is taken
  always @(posedge clk) begin
    cycle++;
    if (op_valid && op_ready && current < queued) begin
      if (beat == 0) begin
        first_cycle[current] = cycle;
        first_time[current] = $realtime;
      end
      accepted++;
      beat++;
      if (beat == queue_count[current]) begin
        last_cycle[current] = cycle;
        last_time[current] = $realtime;
        ready_rise_time = 0.0;
        ready_low_seen = 1'b0;
        current++;
        beat = 0;
      end
    end

    // time op_ready returns after the last queued panel
    if (current > 0 && current >= queued) begin
      if (!op_ready) begin
        ready_low_seen = 1'b1;
      end else if (ready_low_seen && ready_rise_time == 0.0) begin
        ready_rise_time = $realtime;
      end
    end

    if (op_valid && !op_ready && current < queued && !withdraw) begin
      // hold the offered beat
    end else if (current < queued && (next_random() % 100) >= stall_percent) begin
      op_valid <= #SKEW 1'b1;
      op_data <= #SKEW beats[queue_first[current] + beat];
      op_last <= #SKEW beat == queue_last_at[current];
    end else begin
      op_valid <= #SKEW 1'b0;
      op_data <= #SKEW garbage ? {8{next_random()}} : '0;
      op_last <= #SKEW garbage ? next_random() % 2 == 1 : 1'b0;
    end
  end

endmodule
