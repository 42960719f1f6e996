// Seeded power-up state for netlist power runs

`timescale 1ns/1ps

package known_start_pkg;

  int unsigned flops;
  int unsigned latches;
  int unsigned clock_gates;
  int unsigned memories;

  // Finalize a 32-bit hash
  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // Hash an instance path under the run's seed
  function automatic int unsigned path_hash(string path);
    int unsigned seed;
    int unsigned hash;
    if (!$value$plusargs("known_start_seed=%d", seed)) begin
      $fatal(1, "KNOWN START: no +known_start_seed for %s", path);
    end
    hash = 32'h811c9dc5 ^ mix(seed);
    for (int index = 0; index < path.len(); index++) begin
      hash = (hash ^ path[index]) * 32'h01000193;
    end
    return mix(hash);
  endfunction

  function automatic bit draw_bit(string path);
    return path_hash(path) >> 31;
  endfunction

  // Draw one word of a memory, or its output register as index -1
  function automatic logic [63:0] draw_word(string path, int index);
    int unsigned hash = path_hash(path);
    return {mix(hash ^ mix(2 * index + 1)), mix(hash ^ mix(2 * index + 2))};
  endfunction

endpackage

// The bound modules write their parent's state by its module name. Every
// initial block runs at time 0, before the first clock edge of the bench,
// so a reset flop still takes its reset value when reset is asserted.
module known_start_flop;
  initial begin
    scan_model_flop.state = known_start_pkg::draw_bit($sformatf("%m"));
    known_start_pkg::flops++;
  end
endmodule

module known_start_reset_flop;
  initial begin
    scan_model_reset_flop.state = known_start_pkg::draw_bit($sformatf("%m"));
    known_start_pkg::flops++;
  end
endmodule

module known_start_latch;
  initial begin
    scan_model_latch.state = known_start_pkg::draw_bit($sformatf("%m"));
    known_start_pkg::latches++;
  end
endmodule

module known_start_clock_gate;
  initial begin
    scan_model_clock_gate.enable = known_start_pkg::draw_bit($sformatf("%m"));
    known_start_pkg::clock_gates++;
  end
endmodule

module known_start_ram_256x64;
  initial begin
    fakeram_256x64.rd_out = known_start_pkg::draw_word($sformatf("%m"), -1);
    foreach (fakeram_256x64.memory[index]) begin
      fakeram_256x64.memory[index] = known_start_pkg::draw_word($sformatf("%m"), index);
    end
    known_start_pkg::memories++;
  end
endmodule

module known_start_regfile_128x64;
  initial begin
    fakeregfile_128x64.rdata_out = known_start_pkg::draw_word($sformatf("%m"), -1);
    foreach (fakeregfile_128x64.memory[index]) begin
      fakeregfile_128x64.memory[index] = known_start_pkg::draw_word($sformatf("%m"), index);
    end
    known_start_pkg::memories++;
  end
endmodule

module known_start_regfile_64x64;
  initial begin
    fakeregfile_64x64.rdata_out = known_start_pkg::draw_word($sformatf("%m"), -1);
    foreach (fakeregfile_64x64.memory[index]) begin
      fakeregfile_64x64.memory[index] = known_start_pkg::draw_word($sformatf("%m"), index);
    end
    known_start_pkg::memories++;
  end
endmodule

// Report the seed and the deposits at the end of the run
module known_start_report;
  int unsigned seed;
  final begin
    void'($value$plusargs("known_start_seed=%d", seed));
    $display("KNOWN START seed %0d flops %0d latches %0d clock_gates %0d memories %0d", seed,
             known_start_pkg::flops, known_start_pkg::latches, known_start_pkg::clock_gates,
             known_start_pkg::memories);
  end
endmodule

bind syrk_tb known_start_report u_known_start_report ();
bind scan_model_flop known_start_flop u_known_start ();
bind scan_model_reset_flop known_start_reset_flop u_known_start ();
bind scan_model_latch known_start_latch u_known_start ();
bind scan_model_clock_gate known_start_clock_gate u_known_start ();
bind fakeram_256x64 known_start_ram_256x64 u_known_start ();
bind fakeregfile_128x64 known_start_regfile_128x64 u_known_start ();
bind fakeregfile_64x64 known_start_regfile_64x64 u_known_start ();
