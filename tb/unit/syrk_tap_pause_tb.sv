// TAP pause states unit testbench

`timescale 1ns/1ps

module syrk_tap_pause_tb;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h1059_A001;

  logic tck = 1'b0;
  logic test_rst_n = 1'b0;
  logic test_from_core_rst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic bist_start_request;

  syrk_tap dut (
    .tck                  (tck),
    .test_rst_n           (test_rst_n),
    .test_from_core_rst_n (test_from_core_rst_n),
    .tms                  (tms),
    .tdi                  (tdi),
    .tdo                  (tdo),
    .bist_start_request   (bist_start_request),
    .bist_done            (1'b0),
    .bist_running         (1'b0),
    .bist_result          (29'h0)
  );

  always #10.0 tck = ~tck;

  int errors = 0;

  // Drive tms and tdi after the falling edge and sample tdo at the rising edge
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // Go through Exit1, Pause (held for some edges) and Exit2 back to Shift
  task automatic pause(input int edges);
    logic unused;
    step(1'b0, 1'b0, unused);
    repeat (edges - 1) step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Shift bits first to last of a value, leaving through Exit1 on the last one
  task automatic shift_bits(input int first, input int last, input logic [31:0] value,
                            inout logic [31:0] captured);
    logic bit_out;
    for (int index = first; index <= last; index++) begin
      step(index == last, value[index], bit_out);
      if ($isunknown(bit_out)) begin
        $display("ERROR %0.1f ns: tdo unknown in bit %0d", $realtime, index);
        errors++;
      end
      captured[index] = bit_out;
    end
  endtask

  // Scan a register from Run-Test/Idle, pausing after bit split - 1 when
  // split is above 0, and through Pause before Update when pause_end is set
  task automatic scan(input logic instruction, input int width, input int split, input logic pause_first,
                      input logic pause_end, input logic [31:0] value, output logic [31:0] captured);
    logic unused;
    captured = '0;
    step(1'b1, 1'b0, unused);
    if (instruction)
      step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    if (pause_first) begin
      step(1'b1, 1'b0, unused);
      pause(3);
    end else begin
      step(1'b0, 1'b0, unused);
    end
    if (split > 0) begin
      shift_bits(0, split - 1, value, captured);
      pause(2);
    end
    shift_bits(split, width - 1, value, captured);
    if (pause_end) begin
      step(1'b0, 1'b0, unused);
      step(1'b1, 1'b0, unused);
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic expect_value(input string name, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) begin
      $display("ERROR %0.1f ns: %s read 0x%08h, expected 0x%08h", $realtime, name, got, expected);
      errors++;
    end else begin
      $display("%0.1f ns: %s read 0x%08h", $realtime, name, got);
    end
  endtask

  initial begin
    logic [31:0] captured;
    logic unused;

    // Reset, then hold tms high in Test-Logic-Reset
    repeat (3) @(posedge tck);
    test_rst_n = 1'b1;
    test_from_core_rst_n = 1'b1;
    repeat (5) step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);

    // Read IDCODE after Capture-DR, Exit1-DR, Pause-DR and Exit2-DR
    scan(1'b0, 32, 0, 1'b1, 1'b0, 32'h0, captured);
    expect_value("IDCODE through Pause-DR before shifting", captured, IDCODE);

    // Read IDCODE in two halves with a pause between them and before Update-DR
    scan(1'b0, 32, 16, 1'b0, 1'b1, 32'h0, captured);
    expect_value("IDCODE in two halves around Pause-DR", captured, IDCODE);

    // Load BYPASS through Pause-IR in the middle of the shift
    scan(1'b1, 4, 2, 1'b1, 1'b1, {28'h0, IR_BYPASS}, captured);
    expect_value("instruction capture through Pause-IR", captured, 32'h1);

    // Bypass holds one zero from Capture-DR, then the bits sent
    scan(1'b0, 4, 0, 1'b0, 1'b0, 32'h0000_0006, captured);
    expect_value("BYPASS loaded through Pause-IR", captured, 32'h0000_000C);

    // Return to IDCODE through Pause-IR
    scan(1'b1, 4, 1, 1'b0, 1'b1, {28'h0, IR_IDCODE}, captured);
    scan(1'b0, 32, 0, 1'b0, 1'b0, 32'h0, captured);
    expect_value("IDCODE after reloading the instruction", captured, IDCODE);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000.0;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
