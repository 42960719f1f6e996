// Four-state reset check of the top

`timescale 1ns/1ps

module syrk_xcheck_tb;

  localparam logic [7:0] REG_SIZE = 8'h04;
  localparam logic [7:0] REG_TILE_EN = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h10;
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam int CFG_PENDING = 4;

  // Minimum reset lengths in ns
  localparam real RST_MIN_NS = 84.0;
  localparam real HRESET_MIN_NS = 10.0;
  localparam real TRST_MIN_NS = 80.0;

  localparam int CHECK_CYCLES = 400;
  localparam int PANEL_BEATS = 16;
  localparam int PANEL_LIMIT = 3000;
  localparam real SKEW = 0.1;

  // Clocks with the phases of the top bench
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    #0.113;
    forever #0.357 clk = ~clk;
  end

  initial begin
    #0.389;
    forever #0.714 hclk = ~hclk;
  end

  initial begin
    #3.71;
    forever #10.0 tck = ~tck;
  end

  // Every input starts unknown
  logic         rst_n = 1'bx;
  logic         hresetn = 1'bx;
  logic         trst_n = 1'bx;
  logic         tms = 1'bx;
  logic         tdi = 1'bx;
  logic         tdo;
  logic         op_valid = 1'bx;
  logic         op_ready;
  logic [255:0] op_data = 'x;
  logic         op_last = 1'bx;
  logic         res_valid;
  logic         res_ready = 1'bx;
  logic [255:0] res_data;
  logic         res_last;
  logic         ahb_hsel = 1'bx;
  logic [7:0]   ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 'x;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;
  logic         test_mode = 1'bx;
  logic         scan_en = 1'bx;
  logic [139:0] scan_in = 'x;
  logic [139:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  syrk_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .op_last(op_last),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Checker state, one entry for each output checked
  localparam int OUTPUTS = 8;
  localparam string OUTPUT_NAMES [OUTPUTS] = '{"op_ready", "res_valid", "res_last", "scan_out",
                                               "ahb_hreadyout", "ahb_hresp", "irq", "tdo"};
  logic checking = 1'b0;
  int unknown_edges [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int checked_edges = 0;
  int results_seen = 0;
  int lasts_seen = 0;
  int panels_missed = 0;
  string phase = "power-up";

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_edges[index] = 0;
      first_unknown[index] = 0.0;
    end
  end

  function automatic void check_output(input int index, input logic unknown);
    if (!unknown)
      return;
    if (unknown_edges[index] == 0) begin
      first_unknown[index] = $realtime;
      $display("ERROR %0.3f ns: %s is unknown (%s), first time", $realtime, OUTPUT_NAMES[index], phase);
    end
    unknown_edges[index]++;
  endfunction

  // Check the core outputs at every clk edge
  always @(posedge clk) begin
    if (checking) begin
      checked_edges++;
      check_output(0, $isunknown(op_ready));
      check_output(1, $isunknown(res_valid));
      check_output(2, $isunknown(res_last));
      check_output(3, $isunknown(scan_out));
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        results_seen++;
        if (res_last === 1'b1)
          lasts_seen++;
      end
    end
  end

  // Check the fabric outputs at every hclk edge
  always @(posedge hclk) begin
    if (checking) begin
      check_output(4, $isunknown(ahb_hreadyout));
      check_output(5, $isunknown(ahb_hresp));
      check_output(6, $isunknown(irq));
    end
  end

  // Check tdo where the TAP master samples it
  always @(posedge tck) begin
    if (checking)
      check_output(7, $isunknown(tdo));
  end

  // Random known res_ready once the core clock runs
  logic ready_random = 1'b0;
  always @(posedge clk) begin
    if (ready_random)
      res_ready <= #SKEW ($urandom_range(99) < 70);
  end

  // One AHB transfer. Address-phase signals are unknown while the slave is
  // not selected, and write data is unknown outside a write data phase.
  task automatic ahb_transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    @(posedge hclk);
    ahb_hsel <= #SKEW 1'b1;
    ahb_htrans <= #SKEW HTRANS_NONSEQ;
    ahb_haddr <= #SKEW address;
    ahb_hwrite <= #SKEW write;
    ahb_hsize <= #SKEW 3'd2;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1)
      @(posedge hclk);
    ahb_hsel <= #SKEW 1'b0;
    ahb_htrans <= #SKEW HTRANS_IDLE;
    ahb_haddr <= #SKEW 'x;
    ahb_hwrite <= #SKEW 1'bx;
    ahb_hsize <= #SKEW 'x;
    ahb_hwdata <= #SKEW write ? data : 32'hx;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1)
      @(posedge hclk);
    read_data = ahb_hrdata;
    error = ahb_hresp;
    ahb_hwdata <= #SKEW 'x;
  endtask

  // Write the configuration of an 8 x 8 panel on tile 0 once the core takes it
  task automatic configure();
    logic [31:0] data;
    logic error;
    int polls = 0;
    do begin
      ahb_transfer(1'b0, REG_STATUS, 32'h0, data, error);
      polls++;
    end while ((error !== 1'b0 || data[CFG_PENDING] !== 1'b0) && polls < 200);
    ahb_transfer(1'b1, REG_SIZE, 32'h0000_0000, data, error);
    ahb_transfer(1'b1, REG_TILE_EN, 32'h0000_0001, data, error);
    ahb_transfer(1'b1, REG_IRQ_ENABLE, 32'h0000_000F, data, error);
    $display("%0.3f ns: configuration written after %0d status polls", $realtime, polls);
  endtask

  // Offer one panel with random gaps. op_data and op_last are unknown
  // whenever op_valid is low.
  task automatic send_panel();
    int sent = 0;
    int waited = 0;
    while (sent < PANEL_BEATS && waited < PANEL_LIMIT) begin
      @(posedge clk);
      if (op_valid === 1'b1 && op_ready === 1'b1)
        sent++;
      if (sent == PANEL_BEATS) begin
        op_valid <= #SKEW 1'b0;
        op_data <= #SKEW 'x;
        op_last <= #SKEW 1'bx;
      end else if ($urandom_range(99) < 75) begin
        op_valid <= #SKEW 1'b1;
        op_data <= #SKEW {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        op_last <= #SKEW (sent == PANEL_BEATS - 1);
      end else begin
        op_valid <= #SKEW 1'b0;
        op_data <= #SKEW 'x;
        op_last <= #SKEW 1'bx;
      end
      waited++;
    end
    $display("%0.3f ns: %0d of %0d operand beats taken", $realtime, sent, PANEL_BEATS);
  endtask

  // Step the TAP to Run-Test/Idle, with tdi unknown
  task automatic tap_idle();
    @(negedge tck);
    tms = 1'b1;
    repeat (5) @(negedge tck);
    tms = 1'b0;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic traffic(input string name);
    int results_before;
    phase = name;
    results_before = lasts_seen;
    configure();
    send_panel();
    for (int cycle = 0; cycle < PANEL_LIMIT && lasts_seen == results_before; cycle++)
      @(posedge clk);
    $display("%0.3f ns: %s, %0d result beats so far, panel %s", $realtime, name, results_seen,
             lasts_seen > results_before ? "complete" : "NOT complete");
    if (lasts_seen == results_before)
      panels_missed++;
  endtask

  int seed = 1;

  // Print the count of each output and the verdict
  task automatic report_and_finish();
    int failures;
    $display("checked %0d clk edges, %0d result beats, %0d panels complete", checked_edges, results_seen,
             lasts_seen);
    failures = panels_missed;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("XCHECK output %s unknown_edges %0d first_ns %0.3f", OUTPUT_NAMES[index], unknown_edges[index],
               first_unknown[index]);
      if (unknown_edges[index] > 0)
        failures++;
    end
    $display("XCHECK panels_missed %0d", panels_missed);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("four-state reset check of syrk_top, seed %0d", seed);

    // Assert all three resets before the first clock edge, with every flop
    // unknown. The RTL's own assertions would otherwise judge an unknown reset.
    #0.05;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    tms = 1'b1;
    op_valid = 1'b0;
    res_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;

    // Release each at its minimum length
    fork
      #(HRESET_MIN_NS) hresetn = 1'b1;
      #(TRST_MIN_NS) trst_n = 1'b1;
      #(RST_MIN_NS) rst_n = 1'b1;
    join
    $display("%0.3f ns: all resets released, checking every edge", $realtime);
    checking = 1'b1;
    ready_random = 1'b1;
    wait_cycles(CHECK_CYCLES);
    tap_idle();
    traffic("after power-up");

    // Core reset alone, while a panel computes
    phase = "core reset";
    configure();
    send_panel();
    wait_cycles(150);
    $display("%0.3f ns: rst_n asserted for %0.1f ns", $realtime, RST_MIN_NS);
    rst_n = 1'b0;
    #(RST_MIN_NS) rst_n = 1'b1;
    wait_cycles(CHECK_CYCLES);
    traffic("after rst_n");

    // Fabric reset alone, while a panel computes
    phase = "fabric reset";
    configure();
    send_panel();
    wait_cycles(150);
    $display("%0.3f ns: hresetn asserted for %0.1f ns", $realtime, HRESET_MIN_NS);
    hresetn = 1'b0;
    #(HRESET_MIN_NS) hresetn = 1'b1;
    wait_cycles(CHECK_CYCLES);
    traffic("after hresetn");

    // Test reset alone
    $display("%0.3f ns: trst_n asserted for %0.1f ns", $realtime, TRST_MIN_NS);
    phase = "test reset";
    trst_n = 1'b0;
    #(TRST_MIN_NS) trst_n = 1'b1;
    tap_idle();
    wait_cycles(CHECK_CYCLES);
    report_and_finish();
  end

  // Watchdog, which counts the panel in progress as missed
  initial begin
    #100000.0;
    $display("ERROR %0.3f ns: watchdog in phase %s", $realtime, phase);
    panels_missed++;
    report_and_finish();
  end

endmodule
