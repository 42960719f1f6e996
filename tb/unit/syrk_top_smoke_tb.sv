// Top-level smoke testbench

`timescale 1ns/1ps

module syrk_top_smoke_tb;

  localparam int C = 6;
  localparam real CLK_PERIOD = 0.714;
  localparam real HCLK_PERIOD = 1.428;
  localparam real TCK_PERIOD = 20.0;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int MAX_BEATS = 8192;
  localparam logic [7:0] REG_SIZE = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h0C;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = !clk;
  always #(HCLK_PERIOD / 2.0) hclk = !hclk;
  always #(TCK_PERIOD / 2.0) tck = !tck;

  logic           op_valid = 1'b0;
  logic           op_ready;
  logic [255:0]   op_data = '0;
  logic           op_last = 1'b0;
  logic           res_valid;
  logic           res_ready = 1'b1;
  logic [255:0]   res_data;
  logic           res_last;

  logic           ahb_hsel;
  logic [7:0]     ahb_haddr;
  logic [1:0]     ahb_htrans;
  logic           ahb_hwrite;
  logic [2:0]     ahb_hsize;
  logic [31:0]    ahb_hwdata;
  logic           ahb_hreadyout;
  logic [31:0]    ahb_hrdata;
  logic           ahb_hresp;
  logic           irq;
  logic           tdo;
  logic [syrk_pkg::SCAN_CHAINS-1:0] scan_out;

  syrk_top #(.C(C)) u_top (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .op_valid      (op_valid),
    .op_ready      (op_ready),
    .op_data       (op_data),
    .op_last       (op_last),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_last      (res_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  syrk_tb_ahb u_ahb (
    .hclk      (hclk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  logic [31:0]  meta [64];
  logic [255:0] operand_beats [MAX_BEATS];
  logic [255:0] result_beats [MAX_BEATS];
  int           errors = 0;
  int           cycle = 0;
  int           received = 0;
  int           expected_first = 0;
  int           expected_count = 0;
  int           lasts_seen = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check each result beat against the expected stream. Every bench process
  // samples and drives on the falling edge, because in the simulator a process
  // resumed on the rising edge can race the flops.
  always @(negedge clk) begin
    if (rst_n && res_valid && res_ready) begin
      if (received >= expected_count) begin
        $display("ERROR %0.3f ns: result beat %0d beyond the %0d expected", $realtime, received, expected_count);
        errors++;
      end else begin
        if (res_data !== result_beats[expected_first + received]) begin
          if (errors < 10) begin
            $display("ERROR %0.3f ns: result beat %0d is %h, expected %h", $realtime, received, res_data,
                     result_beats[expected_first + received]);
          end
          errors++;
        end
        if (res_last !== (received == expected_count - 1)) begin
          $display("ERROR %0.3f ns: res_last %0d on beat %0d of %0d", $realtime, res_last, received, expected_count);
          errors++;
        end
      end
      lasts_seen += int'(res_last);
      received++;
    end
  end

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR %0.3f ns: watchdog after %0d core cycles, %0d result beats", $realtime, WATCHDOG_CYCLES, received);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int          panel;
    int          rows;
    int          depth;
    int          input_first;
    int          input_count;
    logic        error;
    logic [31:0] status;

    // Pick the small case's second panel (N = 16, K = 8)
    panel = 1;
    $readmemh("tests/cases/small_meta.hex", meta);
    $readmemh("tests/cases/small_in.hex", operand_beats);
    $readmemh("tests/cases/small_out.hex", result_beats);
    input_first = 0;
    for (int index = 0; index < panel; index++) begin
      input_first += int'(meta[1 + 5*index + 2]);
      expected_first += int'(meta[1 + 5*index + 3]);
    end
    rows = int'(meta[1 + 5*panel]);
    depth = int'(meta[1 + 5*panel + 1]);
    input_count = int'(meta[1 + 5*panel + 2]);
    expected_count = int'(meta[1 + 5*panel + 3]);
    // Flip one expected bit on request to see the comparison fail
    if ($test$plusargs("corrupt_expected")) begin
      result_beats[expected_first + 5][0] = !result_beats[expected_first + 5][0];
      $display("smoke: expected beat 5 corrupted on request");
    end
    $display("smoke: panel %0d of case small, N=%0d K=%0d, %0d operand beats, %0d result beats",
             panel, rows, depth, input_count, expected_count);

    // Release the resets
    #100.0;
    trst_n = 1'b1;
    hresetn = 1'b1;
    rst_n = 1'b1;

    // Set the panel size, repeating while the core still reports reset, and wait until the core has it
    do begin
      u_ahb.write(REG_SIZE, {21'd0, 3'(depth / 8 - 1), 5'd0, 3'(rows / 8 - 1)}, error);
    end while (error);
    do begin
      u_ahb.read(REG_STATUS, status, error);
    end while (error || status[4]);
    $display("smoke: SIZE written, STATUS 0x%08h at %0.3f ns", status, $realtime);

    // Send the operand beats
    @(negedge clk);
    for (int beat = 0; beat < input_count; beat++) begin
      op_valid = 1'b1;
      op_data = operand_beats[input_first + beat];
      op_last = (beat == input_count - 1);
      while (!op_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    op_valid = 1'b0;
    op_last = 1'b0;
    $display("smoke: %0d operand beats sent at %0.3f ns", input_count, $realtime);

    // Wait for the results
    while (received < expected_count) begin
      @(negedge clk);
    end
    repeat (200) @(negedge clk);
    $display("smoke: %0d result beats received, %0d with res_last, last at cycle %0d", received, lasts_seen, cycle);

    if (received != expected_count || lasts_seen != 1) begin
      $display("ERROR %0.3f ns: %0d result beats and %0d res_last, expected %0d and 1", $realtime, received,
               lasts_seen, expected_count);
      errors++;
    end
    errors += u_ahb.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("smoke: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
