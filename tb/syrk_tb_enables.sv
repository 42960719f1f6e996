// SRAM chip enable counts over a power window

module syrk_tb_enable_count #(
  parameter string KIND = "sram"
) (
  input logic clk,
  input logic enable
);

  real start_ns = -1.0;
  real end_ns = -1.0;
  longint unsigned cycles = 0;
  longint unsigned high = 0;
  longint unsigned unknown = 0;

  initial begin
    void'($value$plusargs("enable_start_ns=%f", start_ns));
    void'($value$plusargs("enable_end_ns=%f", end_ns));
  end

  // Count the clock edges of the window and those that find the enable high
  always @(posedge clk) begin
    if (end_ns > start_ns && $realtime >= start_ns && $realtime < end_ns) begin
      cycles++;
      if (enable === 1'b1) begin
        high++;
      end else if (enable !== 1'b0) begin
        unknown++;
      end
    end
  end

  final begin
    if (end_ns > start_ns) begin
      $display("ENABLE %s %m high %0d unknown %0d cycles %0d", KIND, high, unknown, cycles);
    end
  end

endmodule

// The 1R1W memories count as enabled in a cycle with either port enabled
bind fakeram_256x64 syrk_tb_enable_count #(.KIND("fakeram_256x64")) u_enable_count (
  .clk    (clk),
  .enable (ce_in)
);

bind fakeregfile_128x64 syrk_tb_enable_count #(.KIND("fakeregfile_128x64")) u_enable_count (
  .clk    (rclk),
  .enable (ren_in | wen_in)
);

bind fakeregfile_64x64 syrk_tb_enable_count #(.KIND("fakeregfile_64x64")) u_enable_count (
  .clk    (rclk),
  .enable (ren_in | wen_in)
);
