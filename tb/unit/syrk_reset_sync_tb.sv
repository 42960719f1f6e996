// Reset synchronizer unit testbench

`timescale 1ns/1ps

module syrk_reset_sync_tb;

  logic clk = 1'b0;
  logic reset_in_n = 1'b0;
  logic test_mode = 1'b0;
  logic reset_out_n;

  syrk_reset_sync dut (
    .clk         (clk),
    .reset_in_n  (reset_in_n),
    .test_mode   (test_mode),
    .reset_out_n (reset_out_n)
  );

  always #5.0 clk = ~clk;

  int errors = 0;

  task automatic expect_out(input string what, input logic expected);
    #0.1;
    if (reset_out_n !== expected) begin
      $display("ERROR %0.1f ns: %s, reset_out_n is %b, expected %b", $realtime, what, reset_out_n, expected);
      errors++;
    end else begin
      $display("%0.1f ns: %s, reset_out_n %b", $realtime, what, reset_out_n);
    end
  endtask

  initial begin
    // Release in func mode after two rising edges
    repeat (3) @(posedge clk);
    #2.0 reset_in_n = 1'b1;
    expect_out("func mode, released between edges", 1'b0);
    @(posedge clk);
    expect_out("func mode, first edge after release", 1'b0);
    @(posedge clk);
    expect_out("func mode, second edge after release", 1'b1);

    // Assert at once, without an edge
    #2.0 reset_in_n = 1'b0;
    expect_out("func mode, asserted between edges", 1'b0);

    // Follow the pin in test mode both ways
    repeat (3) @(posedge clk);
    test_mode = 1'b1;
    #2.0 reset_in_n = 1'b1;
    expect_out("test mode, released between edges", 1'b1);
    #1.0 reset_in_n = 1'b0;
    expect_out("test mode, asserted between edges", 1'b0);
    #1.0 reset_in_n = 1'b1;
    expect_out("test mode, released again", 1'b1);

    // Leave test mode with the synchronizer still clear from the last assertion
    test_mode = 1'b0;
    expect_out("func mode again before any edge", 1'b0);
    repeat (2) @(posedge clk);
    expect_out("func mode again after two edges", 1'b1);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
