`timescale 1ns / 1ps
// Register block unit testbench

module syrk_regs_tb;

  localparam int C = 6;

  localparam logic [7:0] ADDRESS_ID          = 8'h00;
  localparam logic [7:0] ADDRESS_SIZE        = 8'h04;
  localparam logic [7:0] ADDRESS_TILE_EN     = 8'h08;
  localparam logic [7:0] ADDRESS_STATUS      = 8'h0C;
  localparam logic [7:0] ADDRESS_IRQ_ENABLE  = 8'h10;
  localparam logic [7:0] ADDRESS_IRQ_STATUS  = 8'h14;
  localparam logic [7:0] ADDRESS_PANELS      = 8'h18;
  localparam logic [7:0] ADDRESS_BIST_RESULT = 8'h1C;

  localparam logic [31:0] ID_VALUE      = 32'h5359_0106;
  localparam logic [13:0] DEFAULT_CONFIG = {3'd7, 3'd5, 8'hFF};

  localparam int WAIT_LIMIT    = 200;
  localparam int SETTLE_CYCLES = 60;
  localparam int SWEEP_STEPS   = 60;

  // The fabric clock runs 2 ps slow so that its phase drifts against clk
  real clk_half_ns  = 0.357;
  real hclk_half_ns = 0.715;
  real tck_half_ns  = 10.0;

  // Reset lengths under test, the specified minimums by default
  real core_reset_ns   = 5.72;
  real fabric_reset_ns = 7.2;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        trst_n = 1'b0;

  logic        core_rst_n;
  logic        core_from_fabric_rst_n;
  logic        core_from_test_rst_n;
  logic        fabric_rst_n;
  logic        fabric_from_core_rst_n;
  logic        fabric_from_test_rst_n;
  logic        test_rst_n;
  logic        test_from_core_rst_n;
  logic        test_from_fabric_rst_n;
  logic [7:0]  tile_clk;

  logic        cfg_valid;
  logic [2:0]  cfg_ng;
  logic [2:0]  cfg_kg;
  logic [7:0]  cfg_tile_en;
  logic        busy = 1'b0;
  logic        ev_panel_done = 1'b0;
  logic        ev_nan = 1'b0;
  logic        ev_frame_err = 1'b0;
  logic        bist_done = 1'b0;
  logic        bist_fail_any = 1'b0;
  logic        bist_running = 1'b0;
  logic [28:0] bist_result = 29'h0;

  logic        ahb_hsel = 1'b0;
  logic [7:0]  ahb_haddr = 8'h0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = 32'h0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;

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
    .fabric_from_core_rst_n (fabric_from_core_rst_n),
    .fabric_from_test_rst_n (fabric_from_test_rst_n),
    .test_rst_n             (test_rst_n),
    .test_from_core_rst_n   (test_from_core_rst_n),
    .test_from_fabric_rst_n (test_from_fabric_rst_n),
    .tile_clk               (tile_clk)
  );

  syrk_regs #(.C(C)) dut (
    .clk                    (clk),
    .core_rst_n             (core_rst_n),
    .core_from_fabric_rst_n (core_from_fabric_rst_n),
    .hclk                   (hclk),
    .fabric_rst_n           (fabric_rst_n),
    .fabric_from_core_rst_n (fabric_from_core_rst_n),
    .cfg_valid              (cfg_valid),
    .cfg_ng                 (cfg_ng),
    .cfg_kg                 (cfg_kg),
    .cfg_tile_en            (cfg_tile_en),
    .busy                   (busy),
    .ev_panel_done          (ev_panel_done),
    .ev_nan                 (ev_nan),
    .ev_frame_err           (ev_frame_err),
    .bist_done              (bist_done),
    .bist_fail_any          (bist_fail_any),
    .bist_running           (bist_running),
    .bist_result            (bist_result),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hreadyout),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hrdata             (ahb_hrdata),
    .ahb_hresp              (ahb_hresp),
    .irq                    (irq)
  );

  int          errors = 0;
  int          panels_sent = 0;
  logic [13:0] config_now = DEFAULT_CONFIG;
  logic [13:0] config_before = DEFAULT_CONFIG;
  logic        tracking_seen = 1'b0;

  // Generate the clocks
  initial begin
    void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
    void'($value$plusargs("fabric_reset_ns=%f", fabric_reset_ns));
    fork
      forever #(clk_half_ns) clk = ~clk;
      begin
        #0.2;
        forever #(hclk_half_ns) hclk = ~hclk;
      end
      forever #(tck_half_ns) tck = ~tck;
    join
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("watchdog: no finish after 200 us");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endtask

  // Check the core configuration against the fabric registers
  always @(negedge clk) begin
    if (tracking_seen && cfg_valid) begin
      fail("cfg_valid high one cycle into a reset");
    end
    tracking_seen <= !core_rst_n || !core_from_fabric_rst_n;
    if (core_rst_n && core_from_fabric_rst_n && cfg_valid) begin
      if ({cfg_ng, cfg_kg, cfg_tile_en} != config_now && {cfg_ng, cfg_kg, cfg_tile_en} != config_before) begin
        fail($sformatf("core configuration %h is neither %h nor %h",
                       {cfg_ng, cfg_kg, cfg_tile_en}, config_now, config_before));
      end
    end
  end

  // Check the two-cycle error response
  logic error_first_q = 1'b0;
  always @(posedge hclk) begin
    if (ahb_hresp && ahb_hreadyout && !error_first_q) begin
      fail("error response without its first cycle");
    end
    error_first_q <= ahb_hresp && !ahb_hreadyout;
  end

  // Run one AHB transfer, driving at the falling edge of hclk
  task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] read_value,
                          output logic error, output int waits);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = size;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'hDEAD_BEEF;
    waits = 0;
    while (!ahb_hreadyout) begin
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("transfer to %h stuck in wait states", address));
        break;
      end
      @(negedge hclk);
    end
    error = ahb_hresp;
    read_value = ahb_hrdata;
    if (error && waits != 1) begin
      fail($sformatf("error response to %h took %0d wait states", address, waits));
    end
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    logic        error;
    int          waits;
    transfer(1'b0, address, 32'h0, 3'b010, value, error, waits);
    if (error || waits != 0 || value !== expected) begin
      fail($sformatf("%s: read %h gave %h (error %0b, %0d waits), expected %h",
                     what, address, value, error, waits, expected));
    end
  endtask

  task automatic write_okay(input logic [7:0] address, input logic [31:0] data, output int waits);
    logic [31:0] value;
    logic        error;
    transfer(1'b1, address, data, 3'b010, value, error, waits);
    if (error) begin
      fail($sformatf("write %h to %h gave an error", data, address));
    end
  endtask

  task automatic expect_error(input logic write, input logic [7:0] address, input logic [2:0] size,
                              input string what);
    logic [31:0] value;
    logic        error;
    int          waits;
    transfer(write, address, 32'h0000_0001, size, value, error, waits);
    if (!error) begin
      fail($sformatf("%s: access to %h size %0d was not refused", what, address, size));
    end
  endtask

  // Write SIZE or TILE_EN and follow the value the core should receive
  task automatic write_config(input logic [7:0] address, input logic [31:0] data, output int waits);
    write_okay(address, data, waits);
    config_before = config_now;
    if (address == ADDRESS_SIZE && data[10:8] <= 3'd5) begin
      config_now = {data[2:0], data[10:8], config_now[7:0]};
    end
    if (address == ADDRESS_TILE_EN && data[7:0] != 8'h00) begin
      config_now = {config_now[13:8], data[7:0]};
    end
  endtask

  task automatic wait_config(input string what);
    int cycles = 0;
    while (!(cfg_valid && {cfg_ng, cfg_kg, cfg_tile_en} == config_now)) begin
      @(negedge clk);
      cycles++;
      if (cycles > WAIT_LIMIT) begin
        fail($sformatf("%s: core configuration %h valid %0b, expected %h",
                       what, {cfg_ng, cfg_kg, cfg_tile_en}, cfg_valid, config_now));
        break;
      end
    end
  endtask

  task automatic core_event(input int which);
    @(negedge clk);
    case (which)
      0: ev_panel_done = 1'b1;
      1: ev_nan = 1'b1;
      default: ev_frame_err = 1'b1;
    endcase
    if (which == 0) begin
      panels_sent++;
    end
    @(negedge clk);
    ev_panel_done = 1'b0;
    ev_nan = 1'b0;
    ev_frame_err = 1'b0;
  endtask

  task automatic settle();
    repeat (SETTLE_CYCLES) @(negedge hclk);
  endtask

  task automatic pulse_core_reset(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // A fabric reset returns the registers to their defaults at once
  task automatic pulse_fabric_reset(input real length_ns);
    hresetn = 1'b0;
    config_now = DEFAULT_CONFIG;
    config_before = DEFAULT_CONFIG;
    #(length_ns);
    hresetn = 1'b1;
  endtask

  // Drive an address phase at once, so that the next rising hclk edge takes it
  task automatic transfer_now(input logic write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_value, output logic error, output int waits);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = 3'b010;
    @(posedge hclk);
    #0.1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'hDEAD_BEEF;
    @(negedge hclk);
    waits = 0;
    while (!ahb_hreadyout) begin
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("transfer to %h stuck in wait states", address));
        break;
      end
      @(negedge hclk);
    end
    error = ahb_hresp;
    read_value = ahb_hrdata;
  endtask

  // Release hresetn phase ns after a rising hclk edge
  task automatic fabric_reset_at(input real phase);
    hresetn = 1'b0;
    config_now = DEFAULT_CONFIG;
    config_before = DEFAULT_CONFIG;
    #(fabric_reset_ns);
    @(posedge hclk);
    #(phase);
    hresetn = 1'b1;
  endtask

  task automatic clear_interrupts();
    int waits;
    write_okay(ADDRESS_STATUS, 32'h0000_000E, waits);
    write_okay(ADDRESS_IRQ_STATUS, 32'h0000_000F, waits);
  endtask

  initial begin
    logic [31:0] value;
    logic        error;
    int          waits;
    int          most_waits;

    // Reset every domain
    #30;
    trst_n = 1'b1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait_config("first configuration");

    $display("register map after reset");
    read_expect(ADDRESS_ID, ID_VALUE, "ID");
    read_expect(ADDRESS_SIZE, 32'h0000_0507, "SIZE reset");
    read_expect(ADDRESS_TILE_EN, 32'h0000_00FF, "TILE_EN reset");
    read_expect(ADDRESS_STATUS, 32'h0000_0000, "STATUS reset");
    read_expect(ADDRESS_IRQ_ENABLE, 32'h0000_0000, "IRQ_ENABLE reset");
    read_expect(ADDRESS_IRQ_STATUS, 32'h0000_0000, "IRQ_STATUS reset");
    read_expect(ADDRESS_PANELS, 32'h0000_0000, "PANELS reset");
    read_expect(ADDRESS_BIST_RESULT, 32'h0000_0000, "BIST_RESULT reset");

    $display("configuration writes and wait states");
    write_config(ADDRESS_SIZE, 32'h0000_0203, waits);
    if (waits != 0) fail("first SIZE write waited");
    write_config(ADDRESS_TILE_EN, 32'h0000_0081, waits);
    if (waits == 0) fail("TILE_EN write during a pending transfer did not wait");
    $display("  TILE_EN write waited %0d cycles", waits);
    wait_config("SIZE and TILE_EN");
    read_expect(ADDRESS_SIZE, 32'h0000_0203, "SIZE written");
    read_expect(ADDRESS_TILE_EN, 32'h0000_0081, "TILE_EN written");
    write_okay(ADDRESS_ID, 32'h0000_0000, waits);
    read_expect(ADDRESS_ID, ID_VALUE, "ID after a write");

    $display("configuration errors");
    write_config(ADDRESS_SIZE, 32'h0000_0601, waits);
    write_config(ADDRESS_TILE_EN, 32'h0000_0000, waits);
    settle();
    read_expect(ADDRESS_SIZE, 32'h0000_0203, "SIZE after KG = 6");
    read_expect(ADDRESS_TILE_EN, 32'h0000_0081, "TILE_EN after 0");
    read_expect(ADDRESS_STATUS, 32'h0000_0008, "STATUS.CFG_ERR");
    read_expect(ADDRESS_IRQ_STATUS, 32'h0000_0004, "IRQ_STATUS error");
    write_okay(ADDRESS_STATUS, 32'h0000_0008, waits);
    read_expect(ADDRESS_STATUS, 32'h0000_0000, "STATUS.CFG_ERR cleared");

    $display("access errors");
    expect_error(1'b0, ADDRESS_SIZE, 3'b000, "byte read");
    expect_error(1'b1, ADDRESS_SIZE, 3'b001, "halfword write");
    expect_error(1'b0, 8'h20, 3'b010, "unmapped read");
    expect_error(1'b1, 8'hFC, 3'b010, "unmapped write");
    expect_error(1'b0, 8'h06, 3'b010, "unaligned read");
    read_expect(ADDRESS_SIZE, 32'h0000_0203, "SIZE after refused accesses");

    $display("status values and events");
    write_okay(ADDRESS_IRQ_ENABLE, 32'h0000_000F, waits);
    read_expect(ADDRESS_IRQ_ENABLE, 32'h0000_000F, "IRQ_ENABLE");
    write_okay(ADDRESS_IRQ_STATUS, 32'h0000_000F, waits);
    read_expect(ADDRESS_IRQ_STATUS, 32'h0000_0000, "IRQ_STATUS cleared");
    if (irq) fail("irq high with IRQ_STATUS clear");
    busy = 1'b1;
    bist_running = 1'b1;
    settle();
    read_expect(ADDRESS_STATUS, 32'h0000_0401, "STATUS busy and running");
    core_event(0);
    core_event(0);
    core_event(0);
    settle();
    read_expect(ADDRESS_PANELS, 32'h0000_0003, "PANELS after three");
    read_expect(ADDRESS_IRQ_STATUS, 32'h0000_0001, "IRQ_STATUS panel done");
    if (!irq) fail("irq low with a panel done pending");
    write_okay(ADDRESS_IRQ_STATUS, 32'h0000_0001, waits);
    settle();
    if (irq) fail("irq high after the clear");
    core_event(1);
    settle();
    read_expect(ADDRESS_STATUS, 32'h0000_0403, "STATUS.NAN_SEEN");
    read_expect(ADDRESS_IRQ_STATUS, 32'h0000_0002, "IRQ_STATUS nan");
    core_event(2);
    settle();
    read_expect(ADDRESS_STATUS, 32'h0000_0407, "STATUS.FRAME_ERR");
    read_expect(ADDRESS_IRQ_STATUS, 32'h0000_0006, "IRQ_STATUS frame error");
    write_okay(ADDRESS_IRQ_ENABLE, 32'h0000_0008, waits);
    settle();
    if (irq) fail("irq high with only disabled bits set");
    bist_result = 29'h1000_0005;
    bist_fail_any = 1'b1;
    @(negedge clk);
    bist_running = 1'b0;
    bist_done = 1'b1;
    busy = 1'b0;
    settle();
    read_expect(ADDRESS_STATUS, 32'h0000_0306, "STATUS BIST done and failed");
    read_expect(ADDRESS_BIST_RESULT, 32'h1000_0005, "BIST_RESULT");
    read_expect(ADDRESS_IRQ_STATUS, 32'h0000_000E, "IRQ_STATUS BIST done");
    if (!irq) fail("irq low with BIST done enabled");
    write_okay(ADDRESS_STATUS, 32'h0000_0006, waits);
    write_okay(ADDRESS_IRQ_STATUS, 32'h0000_000F, waits);
    read_expect(ADDRESS_STATUS, 32'h0000_0300, "STATUS after clearing");
    settle();
    if (irq) fail("irq high after clearing everything");

    $display("core reset: errors while in reset, resend after");
    write_config(ADDRESS_SIZE, 32'h0000_0402, waits);
    wait_config("before core reset");
    rst_n = 1'b0;

    // Follow the BIST controller, which a core reset clears
    bist_done = 1'b0;
    bist_fail_any = 1'b0;
    bist_result = 29'h0;
    settle();
    if (cfg_valid) fail("cfg_valid high during core reset");
    read_expect(ADDRESS_ID, ID_VALUE, "ID during core reset");
    expect_error(1'b0, ADDRESS_SIZE, 3'b010, "SIZE read in core reset");
    expect_error(1'b1, ADDRESS_SIZE, 3'b010, "SIZE write in core reset");
    expect_error(1'b0, ADDRESS_STATUS, 3'b010, "STATUS read in core reset");
    expect_error(1'b1, ADDRESS_IRQ_ENABLE, 3'b010, "IRQ_ENABLE write in core reset");
    rst_n = 1'b1;
    @(posedge fabric_from_core_rst_n);
    read_expect(ADDRESS_SIZE, 32'h0000_0402, "SIZE in the first cycle after core reset");
    wait_config("resend after core reset");
    panels_sent = 0;
    settle();
    read_expect(ADDRESS_PANELS, 32'h0000_0000, "PANELS after core reset");
    read_expect(ADDRESS_IRQ_STATUS, 32'h0000_0000, "IRQ_STATUS after core reset");

    $display("core reset: write in the first cycle after");
    pulse_core_reset(core_reset_ns);
    @(posedge fabric_from_core_rst_n);
    write_config(ADDRESS_TILE_EN, 32'h0000_0042, waits);
    $display("  TILE_EN write waited %0d cycles for the resend", waits);
    wait_config("write after core reset");

    $display("fabric reset: defaults resent");
    write_config(ADDRESS_SIZE, 32'h0000_0101, waits);
    wait_config("before fabric reset");
    core_event(0);
    settle();
    pulse_fabric_reset(fabric_reset_ns);
    @(posedge fabric_rst_n);
    read_expect(ADDRESS_SIZE, 32'h0000_0507, "SIZE in the first cycle after fabric reset");
    write_config(ADDRESS_TILE_EN, 32'h0000_0003, waits);
    $display("  TILE_EN write waited %0d cycles for the resend", waits);
    wait_config("write after fabric reset");
    settle();
    read_expect(ADDRESS_PANELS, panels_sent, "PANELS after fabric reset");
    read_expect(ADDRESS_IRQ_STATUS, 32'h0000_0000, "IRQ_STATUS after fabric reset");

    $display("fabric reset: access in the first cycle after hresetn");
    for (int step = 0; step < 4; step++) begin
      fabric_reset_at(0.1 + 0.35 * step);
      transfer_now(1'b0, ADDRESS_SIZE, 32'h0, value, error, waits);
      if (error || value !== 32'h0000_0507) begin
        fail($sformatf("SIZE read in the first cycle after hresetn, phase step %0d: error %0b data %h",
                       step, error, value));
      end
      most_waits = waits;

      fabric_reset_at(0.1 + 0.35 * step);
      transfer_now(1'b1, ADDRESS_SIZE, {21'h0, 3'(step), 5'h0, 3'(step + 1)}, value, error, waits);
      if (error) begin
        fail($sformatf("SIZE write in the first cycle after hresetn, phase step %0d: error", step));
      end
      config_now = {3'(step + 1), 3'(step), config_now[7:0]};
      wait_config($sformatf("write in the first cycle after hresetn, phase step %0d", step));
      read_expect(ADDRESS_SIZE, {21'h0, 3'(step), 5'h0, 3'(step + 1)},
                  $sformatf("SIZE written in the first cycle after hresetn, phase step %0d", step));
      $display("  phase step %0d: read waited %0d cycles, write %0d", step, most_waits, waits);
    end

    $display("core reset swept over a configuration transfer");
    most_waits = 0;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      write_config(ADDRESS_SIZE, {21'h0, 3'(step % 6), 5'h0, 3'(step % 8)}, waits);
      #(0.113 * step);
      pulse_core_reset(core_reset_ns);
      wait_config($sformatf("core reset sweep step %0d", step));
      write_config(ADDRESS_TILE_EN, {24'h0, 8'(step + 1)}, waits);
      most_waits = waits > most_waits ? waits : most_waits;
      wait_config($sformatf("core reset sweep step %0d after", step));
    end
    settle();
    read_expect(ADDRESS_IRQ_STATUS, 32'h0000_0000, "IRQ_STATUS after core reset sweep");
    $display("  %0d steps, longest wait %0d cycles", SWEEP_STEPS, most_waits);

    $display("fabric reset swept over a configuration transfer and an event");
    panels_sent = 0;
    pulse_core_reset(core_reset_ns);
    wait_config("before fabric sweep");
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      write_config(ADDRESS_SIZE, {21'h0, 3'(step % 6), 5'h0, 3'(7 - step % 8)}, waits);
      core_event(0);
      #(0.211 * step);
      pulse_fabric_reset(fabric_reset_ns);
      wait_config($sformatf("fabric reset sweep step %0d", step));
      settle();
      read_expect(ADDRESS_PANELS, panels_sent, $sformatf("PANELS in fabric sweep step %0d", step));
      read_expect(ADDRESS_IRQ_STATUS, 32'h0000_0000, $sformatf("IRQ_STATUS in fabric sweep step %0d", step));
    end
    $display("  %0d steps", SWEEP_STEPS);

    $display("pipelined write and read");
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = ADDRESS_IRQ_ENABLE;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    ahb_hwdata = 32'h0000_0005;
    ahb_haddr = ADDRESS_IRQ_ENABLE;
    ahb_hwrite = 1'b0;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    if (!ahb_hreadyout || ahb_hresp || ahb_hrdata !== 32'h0000_0005) begin
      fail($sformatf("read after write gave %h", ahb_hrdata));
    end

    $display("idle and busy transfers");
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b01;
    ahb_haddr = 8'hFC;
    @(negedge hclk);
    ahb_htrans = 2'b00;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    if (!ahb_hreadyout || ahb_hresp) fail("idle or busy transfer was answered");

    settle();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
