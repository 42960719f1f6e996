// TAP driver for the top-level testbench

`timescale 1ns/1ps

module syrk_tb_tap (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  int errors = 0;
  int updates = 0;
  realtime update_time = 0.0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  // Drive TMS and TDI after the falling edge and sample TDO at the rising edge
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // Go to Test-Logic-Reset and then to Run-Test/Idle
  task automatic reset_state();
    logic unused;
    repeat (5) step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Shift from Run-Test/Idle through Shift-xR and back to Run-Test/Idle
  task automatic shift(input logic instruction, input int width, input logic [31:0] value,
                       output logic [31:0] captured);
    logic bit_out;

    // move to the shift state
    step(1'b1, 1'b0, bit_out);
    if (instruction) begin
      step(1'b1, 1'b0, bit_out);
    end
    step(1'b0, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);

    // shift, least significant bit first
    captured = '0;
    for (int i = 0; i < width; i++) begin
      step(i == width - 1, value[i], bit_out);
      if ($isunknown(bit_out)) begin
        $display("ERROR %0.3f ns: tdo is X in bit %0d of a scan", $realtime, i);
        errors++;
      end
      captured[i] = bit_out;
    end

    // update and return to idle
    step(1'b1, 1'b0, bit_out);
    update_time = $realtime;
    updates++;
    step(1'b0, 1'b0, bit_out);
  endtask

  task automatic scan_ir(input logic [3:0] value, output logic [3:0] captured);
    logic [31:0] wide;
    shift(1'b1, 4, {28'b0, value}, wide);
    captured = wide[3:0];
  endtask

  task automatic scan_dr(input int width, input logic [31:0] value, output logic [31:0] captured);
    shift(1'b0, width, value, captured);
  endtask

  // Drive TMS = 0 from now and scan once the TAP is in Run-Test/Idle. The
  // TAP's reset is released through two flops, so it follows TMS from the
  // third rising edge, and TMS = 0 on the first three edges lands in
  // Run-Test/Idle whether the TAP moves on the first edge or the third.
  task automatic scan_dr_from_reset(input int width, input logic [31:0] value, output logic [31:0] captured);
    tms = 1'b0;
    tdi = 1'b0;
    repeat (3) @(posedge tck);
    shift(1'b0, width, value, captured);
  endtask

endmodule
