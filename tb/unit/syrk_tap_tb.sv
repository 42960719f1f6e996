`timescale 1ns / 1ps
// TAP and memory BIST unit testbench

module syrk_tap_tb;

  localparam logic [3:0]  INSTRUCTION_IDCODE      = 4'b0001;
  localparam logic [3:0]  INSTRUCTION_BIST_START  = 4'b1000;
  localparam logic [3:0]  INSTRUCTION_BIST_STATUS = 4'b1001;
  localparam logic [3:0]  INSTRUCTION_BYPASS      = 4'b1111;
  localparam logic [3:0]  INSTRUCTION_UNUSED      = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE            = 32'h1059_A001;
  localparam int          MARCH_OPERATIONS        = 256 + 4 * 512 + 256;
  localparam logic [28:0] EXPECTED_FAIL           = 29'h0000_000A;

  real clk_half_ns  = 0.357;
  real hclk_half_ns = 0.714;
  real tck_half_ns  = 10.0;
  real core_reset_ns = 5.72;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        tck = 1'b0;
  logic        tck_running = 1'b1;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        engine_idle = 1'b0;

  logic        core_rst_n;
  logic        core_from_fabric_rst_n;
  logic        core_from_test_rst_n;
  logic        fabric_rst_n;
  logic        fabric_rst_early_n;
  logic        fabric_from_core_rst_n;
  logic        fabric_from_test_rst_n;
  logic        test_rst_n;
  logic        test_from_core_rst_n;
  logic        test_from_fabric_rst_n;
  logic [7:0]  tile_clk;

  logic        bist_start_request;
  logic        bist_running;
  logic        bist_done;
  logic        bist_fail_any;
  logic [28:0] bist_result;
  logic [28:0] bist_fail;
  logic [3:0]  wrapper_fail;

  logic        bist_sel;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_cmp;
  logic        bist_expect;
  logic        bist_clear;
  logic [14:0] bus_stage [4];

  logic        bank_ce = 1'b0;
  logic        bank_we = 1'b0;
  logic [7:0]  bank_address = 8'h0;
  logic [63:0] bank_write_data = 64'h0;
  logic [63:0] bank_read_data;
  logic [63:0] unused_read_data [3];

  syrk_clkrst u_clkrst (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .hclk                   (hclk),
    .hresetn                (hresetn),
    .tck                    (tck),
    .trst_n                 (trst_n),
    .test_mode              (1'b0),
    .scan_en                (1'b0),
    .tile_clk_en            (8'h00),
    .core_rst_n             (core_rst_n),
    .core_from_fabric_rst_n (core_from_fabric_rst_n),
    .core_from_test_rst_n   (core_from_test_rst_n),
    .fabric_rst_n           (fabric_rst_n),
    .fabric_rst_early_n     (fabric_rst_early_n),
    .fabric_from_core_rst_n (fabric_from_core_rst_n),
    .fabric_from_test_rst_n (fabric_from_test_rst_n),
    .test_rst_n             (test_rst_n),
    .test_from_core_rst_n   (test_from_core_rst_n),
    .test_from_fabric_rst_n (test_from_fabric_rst_n),
    .tile_clk               (tile_clk)
  );

  syrk_tap dut (
    .tck                  (tck),
    .test_rst_n           (test_rst_n),
    .test_from_core_rst_n (test_from_core_rst_n),
    .tms                  (tms),
    .tdi                  (tdi),
    .tdo                  (tdo),
    .bist_start_request   (bist_start_request),
    .bist_done            (bist_done),
    .bist_running         (bist_running),
    .bist_result          (bist_result)
  );

  syrk_mbist u_mbist (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .start_request        (bist_start_request),
    .engine_idle          (engine_idle),
    .bist_fail            (bist_fail),
    .bist_running         (bist_running),
    .bist_done            (bist_done),
    .bist_fail_any        (bist_fail_any),
    .bist_result          (bist_result),
    .bist_sel             (bist_sel),
    .bist_ce              (bist_ce),
    .bist_we              (bist_we),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .bist_cmp             (bist_cmp),
    .bist_expect          (bist_expect),
    .bist_clear           (bist_clear)
  );

  // Add the four bus stages that the top may insert
  always_ff @(posedge clk) begin
    bus_stage[0] <= {bist_sel, bist_ce, bist_we, bist_addr, bist_data, bist_cmp, bist_expect, bist_clear};
    for (int stage = 1; stage < 4; stage++) begin
      bus_stage[stage] <= bus_stage[stage-1];
    end
  end

  logic       late_sel;
  logic       late_ce;
  logic       late_we;
  logic [7:0] late_addr;
  logic       late_data;
  logic       late_cmp;
  logic       late_expect;
  logic       late_clear;

  assign {late_sel, late_ce, late_we, late_addr, late_data, late_cmp, late_expect, late_clear} = bus_stage[3];

  syrk_sram_sp256 u_bank0 (
    .clk         (clk),
    .ce          (bank_ce),
    .we          (bank_we),
    .address     (bank_address),
    .write_data  (bank_write_data),
    .read_data   (bank_read_data),
    .bist_sel    (late_sel),
    .bist_ce     (late_ce),
    .bist_we     (late_we),
    .bist_addr   (late_addr),
    .bist_data   (late_data),
    .bist_cmp    (late_cmp),
    .bist_expect (late_expect),
    .bist_clear  (late_clear),
    .bist_fail   (wrapper_fail[0])
  );

  // The second bank has a weak cell that only the last read finds
  syrk_sram_sp256 u_bank1 (
    .clk         (clk),
    .ce          (1'b0),
    .we          (1'b0),
    .address     (8'h0),
    .write_data  (64'h0),
    .read_data   (unused_read_data[0]),
    .bist_sel    (late_sel),
    .bist_ce     (late_ce),
    .bist_we     (late_we),
    .bist_addr   (late_addr),
    .bist_data   (late_data),
    .bist_cmp    (late_cmp),
    .bist_expect (late_expect),
    .bist_clear  (late_clear),
    .bist_fail   (wrapper_fail[1])
  );

  syrk_rf_128 u_partial (
    .clk           (clk),
    .read_enable   (1'b0),
    .read_address  (7'h0),
    .read_data     (unused_read_data[1]),
    .write_enable  (1'b0),
    .write_address (7'h0),
    .write_data    (64'h0),
    .bist_sel      (late_sel),
    .bist_ce       (late_ce),
    .bist_we       (late_we),
    .bist_addr     (late_addr),
    .bist_data     (late_data),
    .bist_cmp      (late_cmp),
    .bist_expect   (late_expect),
    .bist_clear    (late_clear),
    .bist_fail     (wrapper_fail[2])
  );

  // The mirror buffer model in this bench has a stuck bit
  syrk_rf_64 u_mirror (
    .clk           (clk),
    .read_enable   (1'b0),
    .read_address  (6'h0),
    .read_data     (unused_read_data[2]),
    .write_enable  (1'b0),
    .write_address (6'h0),
    .write_data    (64'h0),
    .bist_sel      (late_sel),
    .bist_ce       (late_ce),
    .bist_we       (late_we),
    .bist_addr     (late_addr),
    .bist_data     (late_data),
    .bist_cmp      (late_cmp),
    .bist_expect   (late_expect),
    .bist_clear    (late_clear),
    .bist_fail     (wrapper_fail[3])
  );

  assign bist_fail = {25'h0, wrapper_fail};

  int errors = 0;
  int runs_started = 0;
  int operations_seen = 0;
  int operation_errors = 0;
  logic running_q = 1'b0;

  // Generate the clocks; tck can be stopped low
  initial begin
    void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
    fork
      forever #(clk_half_ns) clk = ~clk;
      begin
        #0.3;
        forever #(hclk_half_ns) hclk = ~hclk;
      end
      forever begin
        #(tck_half_ns);
        if (tck_running || tck) begin
          tck = ~tck;
        end
      end
    join
  end

  // Stop a hung run
  initial begin
    #400000;
    $display("watchdog: no finish after 400 us");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endtask

  // Count runs as they start
  always @(negedge clk) begin
    if (bist_running && !running_q) begin
      runs_started++;
      operations_seen = 0;
    end
    running_q <= bist_running;
  end

  // Compare every bus operation with March C-
  always @(negedge clk) begin
    if (bist_ce) begin
      int     element;
      int     offset;
      logic   second;
      logic   write;
      logic [7:0] address;
      if (operations_seen < 256) begin
        element = 0;
        offset = operations_seen;
      end else if (operations_seen < 256 + 4 * 512) begin
        element = 1 + (operations_seen - 256) / 512;
        offset = ((operations_seen - 256) % 512) / 2;
      end else begin
        element = 5;
        offset = operations_seen - 256 - 4 * 512;
      end
      second = (element >= 1 && element <= 4) && (operations_seen % 2 == 1);
      write = (element == 0) || second;
      address = (element == 3 || element == 4) ? 8'(255 - offset) : 8'(offset);
      if (!bist_sel || bist_we !== write || bist_addr !== address || bist_cmp !== !write
          || (write && bist_data !== 1'(element % 2))
          || (!write && bist_expect !== 1'((element + 1) % 2))) begin
        operation_errors++;
        if (operation_errors <= 5) begin
          fail($sformatf("operation %0d: sel %0b we %0b addr %0d data %0b cmp %0b expect %0b",
                         operations_seen, bist_sel, bist_we, bist_addr, bist_data, bist_cmp, bist_expect));
        end
      end
      operations_seen++;
    end
  end

  // Step the TAP: drive on the falling edge, sample tdo on the rising edge
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(input int cycles);
    logic ignored;
    repeat (cycles) tap_step(1'b0, 1'b0, ignored);
  endtask

  // Scan the instruction register from Run-Test/Idle and back
  task automatic scan_instruction(input logic [3:0] instruction, output logic [3:0] captured);
    logic ignored;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, instruction[bit_index], captured[bit_index]);
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  // Scan a data register from Run-Test/Idle and back
  task automatic scan_data(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic ignored;
    data_out = 32'h0;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, data_in[bit_index], data_out[bit_index]);
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [3:0] captured;
    scan_instruction(INSTRUCTION_BIST_STATUS, captured);
    scan_data(32, 32'h0, status);
  endtask

  task automatic start_bist();
    logic [3:0]  captured;
    logic [31:0] ignored;
    scan_instruction(INSTRUCTION_BIST_START, captured);
    scan_data(1, 32'h1, ignored);
  endtask

  // Scan a 1 into BIST_START and stop in Update-DR, where the request rises
  task automatic start_bist_to_update();
    logic [3:0] captured;
    logic       ignored;
    scan_instruction(INSTRUCTION_BIST_START, captured);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b1, 1'b1, ignored);
    tap_step(1'b1, 1'b0, ignored);
  endtask

  task automatic wait_done(input string what);
    logic [31:0] status;
    int          polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[29] && polls < 20);
    if (status !== {3'b001, EXPECTED_FAIL}) begin
      fail($sformatf("%s: BIST_STATUS %h, expected %h", what, status, {3'b001, EXPECTED_FAIL}));
    end
    if (bist_result !== EXPECTED_FAIL || bist_fail_any !== 1'b1) begin
      fail($sformatf("%s: bist_result %h", what, bist_result));
    end
    if (operations_seen != MARCH_OPERATIONS) begin
      fail($sformatf("%s: %0d operations, expected %0d", what, operations_seen, MARCH_OPERATIONS));
    end
  endtask

  // Watch for a run that nobody asked for
  task automatic expect_no_run(input int runs_before, input string what);
    #3000;
    if (runs_started != runs_before || bist_running) begin
      fail($sformatf("%s started a BIST run", what));
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [3:0]  captured;
    int          runs_before;

    // Reset every domain
    #45;
    rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
    #100;

    $display("IDCODE after reset");
    tap_idle(1);
    scan_data(32, 32'h0, value);
    if (value !== IDCODE_VALUE) fail($sformatf("IDCODE %h", value));

    $display("instruction capture and BYPASS");
    scan_instruction(INSTRUCTION_BYPASS, captured);
    if (captured !== 4'b0001) fail($sformatf("instruction capture %b", captured));
    scan_data(8, 32'h0000_00B3, value);
    if (value[7:0] !== 8'h66) fail($sformatf("BYPASS gave %h", value[7:0]));
    scan_instruction(INSTRUCTION_UNUSED, captured);
    scan_data(8, 32'h0000_00C5, value);
    if (value[7:0] !== 8'h8A) fail($sformatf("unused code gave %h, not BYPASS", value[7:0]));
    scan_instruction(INSTRUCTION_IDCODE, captured);
    scan_data(32, 32'h0, value);
    if (value !== IDCODE_VALUE) fail($sformatf("IDCODE by instruction %h", value));

    $display("BIST status before a run");
    read_status(value);
    if (value !== 32'h0) fail($sformatf("BIST_STATUS %h before a run", value));

    $display("BIST run waits for the engine");
    start_bist();
    #200;
    if (!bist_running) fail("bist_running low after a start");
    #1000;
    if (operations_seen != 0) fail("BIST accessed memories before the engine was idle");
    read_status(value);
    if (value[30] !== 1'b1 || value[29] !== 1'b0) fail($sformatf("BIST_STATUS %h while waiting", value));
    engine_idle = 1'b1;
    wait_done("first run");
    $display("  %0d operations, fail bits %h", operations_seen, bist_result);

    $display("functional access after BIST");
    @(negedge clk);
    bank_ce = 1'b1;
    bank_we = 1'b1;
    bank_address = 8'd77;
    bank_write_data = 64'h0123_4567_89AB_CDEF;
    @(negedge clk);
    bank_we = 1'b0;
    @(negedge clk);
    bank_ce = 1'b0;
    if (bank_read_data !== 64'h0123_4567_89AB_CDEF) fail($sformatf("bank read %h", bank_read_data));

    $display("test reset alone after a run");
    runs_before = runs_started;
    trst_n = 1'b0;
    #40;
    trst_n = 1'b1;
    expect_no_run(runs_before, "test reset");
    if (!bist_done) fail("test reset cleared bist_done");
    tap_idle(1);
    scan_data(32, 32'h0, value);
    if (value !== IDCODE_VALUE) fail($sformatf("IDCODE after test reset %h", value));

    $display("core reset alone after a run");
    runs_before = runs_started;
    rst_n = 1'b0;
    #(core_reset_ns);
    rst_n = 1'b1;
    expect_no_run(runs_before, "core reset");
    if (bist_done || bist_result !== 29'h0) fail("core reset left the BIST result");
    read_status(value);
    if (value !== 32'h0) fail($sformatf("BIST_STATUS %h after core reset", value));

    $display("start ignored during a run");
    start_bist();
    #500;
    start_bist();
    wait_done("run with a second start");
    #2000;
    if (runs_started != runs_before + 1) fail($sformatf("%0d runs after two starts", runs_started - runs_before));

    $display("core reset during a run with tck stopped on the request");
    runs_before = runs_started;
    start_bist_to_update();
    tck_running = 1'b0;
    #500;
    if (!bist_start_request) fail("request low with tck stopped after Update-DR");
    if (runs_started != runs_before + 1) fail("no run from the held request");
    rst_n = 1'b0;
    #(core_reset_ns);
    rst_n = 1'b1;
    expect_no_run(runs_before + 1, "core reset with the request held");
    tck_running = 1'b1;
    expect_no_run(runs_before + 1, "tck restarting");

    $display("test reset with tck stopped");
    runs_before = runs_started;
    tck_running = 1'b0;
    #100;
    trst_n = 1'b0;
    #30;
    trst_n = 1'b1;
    #100;
    tck_running = 1'b1;
    expect_no_run(runs_before, "test reset with tck stopped");
    tap_idle(1);
    scan_data(32, 32'h0, value);
    if (value !== IDCODE_VALUE) fail($sformatf("IDCODE after a stopped-clock test reset %h", value));

    $display("test reset right after the Update-DR of a start");
    for (int delay = 0; delay < 8; delay++) begin
      runs_before = runs_started;
      start_bist_to_update();
      #(0.5 + 0.9 * delay);
      trst_n = 1'b0;
      #40;
      trst_n = 1'b1;

      // Leave Test-Logic-Reset after the two edges of the reset release
      tap_idle(3);
      wait_done($sformatf("start %0.1f ns before a test reset", 0.5 + 0.9 * delay));
      if (runs_started != runs_before + 1) begin
        fail($sformatf("%0d runs from a start %0.1f ns before a test reset", runs_started - runs_before,
                       0.5 + 0.9 * delay));
      end
    end

    $display("core reset right after the Update-DR of a start");
    for (int delay = 0; delay < 8; delay++) begin
      start_bist_to_update();
      #(0.5 + 0.9 * delay);
      rst_n = 1'b0;
      #(core_reset_ns);
      rst_n = 1'b1;
      tap_idle(1);
      expect_no_run(runs_started, $sformatf("core reset %0.1f ns after a start", 0.5 + 0.9 * delay));
      if (bist_running || bist_done) begin
        fail($sformatf("BIST state left by a core reset %0.1f ns after a start", 0.5 + 0.9 * delay));
      end
    end

    $display("%0d runs started", runs_started);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

// Mirror buffer model with bit 13 of word 37 stuck at one
module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] memory [0:63];

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in] | ((raddr_in == 6'd37) ? 64'h2000 : 64'h0);
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule

// Bank model in which word 255 of u_bank1 loses a stored 0 in bit 5 after
// 700 cycles without a write, which only the final read of March C- sees
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] memory [0:255];
  integer    idle_cycles = 0;
  string     name;
  bit        weak_cell = 1'b0;

  // Find the weak instance by its name
  initial begin
    name = $sformatf("%m");
    for (int position = 0; position + 7 <= name.len(); position++) begin
      if (name.substr(position, position + 6) == "u_bank1") begin
        weak_cell = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    idle_cycles <= (ce_in && we_in && addr_in == 8'd255) ? 0 : idle_cycles + 1;
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else if (weak_cell && addr_in == 8'd255 && idle_cycles > 700) begin
        rd_out <= memory[addr_in] | 64'h20;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
