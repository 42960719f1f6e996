// Core reset during a waiting configuration write

`timescale 1ns / 1ps

module syrk_regs_wait_tb;

  localparam logic [7:0] ADDRESS_SIZE   = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0C;
  localparam int CFG_PENDING = 4;
  localparam int WAIT_LIMIT = 400;
  localparam real RST_MIN_NS = 84.0;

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
  logic        ahb_hsel = 1'b0;
  logic [7:0]  ahb_haddr = 8'h0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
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

  syrk_regs #(.C(6)) dut (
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
    .busy                   (1'b0),
    .ev_panel_done          (1'b0),
    .ev_nan                 (1'b0),
    .ev_frame_err           (1'b0),
    .bist_done              (1'b0),
    .bist_fail_any          (1'b0),
    .bist_running           (1'b0),
    .bist_result            (29'h0),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (3'b010),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hreadyout),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hrdata             (ahb_hrdata),
    .ahb_hresp              (ahb_hresp),
    .irq                    (irq)
  );

  initial begin
    fork
      forever #0.357 clk = ~clk;
      begin
        #0.2;
        forever #0.714 hclk = ~hclk;
      end
      forever #10.0 tck = ~tck;
    join
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // Drive the address phase of a word transfer
  task automatic address_phase(input logic write, input logic [7:0] address);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
  endtask

  // Finish the data phase and return the response of each of its cycles
  task automatic data_phase(input logic [31:0] data, output logic [31:0] read_value, output logic error,
                            output int waits, output logic error_before_end);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    waits = 0;
    error_before_end = 1'b0;
    while (!ahb_hreadyout && waits < WAIT_LIMIT) begin
      error_before_end = ahb_hresp;
      waits++;
      @(negedge hclk);
    end
    error = ahb_hresp;
    read_value = ahb_hrdata;
    if (waits >= WAIT_LIMIT)
      fail("transfer stuck in wait states");
  endtask

  task automatic read_status(output logic [31:0] value, output logic error);
    int waits;
    logic error_before_end;
    address_phase(1'b0, ADDRESS_STATUS);
    data_phase(32'h0, value, error, waits, error_before_end);
  endtask

  // Poll STATUS until it answers OKAY with CFG_PENDING clear
  task automatic wait_configured(input string what);
    logic [31:0] value;
    logic error;
    int polls = 0;
    do begin
      read_status(value, error);
      polls++;
    end while ((error || value[CFG_PENDING]) && polls < WAIT_LIMIT);
    if (error || value[CFG_PENDING])
      fail($sformatf("%s: STATUS still %h (error %0b) after %0d polls", what, value, error, polls));
    else
      $display("%0.3f ns: %s, configured after %0d polls", $realtime, what, polls);
  endtask

  initial begin
    logic [31:0] value;
    logic error;
    logic error_before_end;
    int waits;

    // Release the resets and wait for the configuration
    #30.0;
    hresetn = 1'b1;
    trst_n = 1'b1;
    rst_n = 1'b1;
    wait_configured("after power-up");

    // Write SIZE, then write it again so that the second write waits
    address_phase(1'b1, ADDRESS_SIZE);
    data_phase(32'h0000_0300, value, error, waits, error_before_end);
    if (error)
      fail("first SIZE write was refused");
    address_phase(1'b1, ADDRESS_SIZE);

    // Assert the core reset once the second write waits with hreadyout low
    fork
      data_phase(32'h0000_0201, value, error, waits, error_before_end);
      begin
        @(negedge hclk);
        @(negedge hclk);
        if (ahb_hreadyout)
          fail("second SIZE write did not wait for the first");
        $display("%0.3f ns: rst_n asserted while the second SIZE write waits", $realtime);
        rst_n = 1'b0;
        #(RST_MIN_NS) rst_n = 1'b1;
      end
    join
    $display("second SIZE write: %0d wait states, hresp %0b at the end and %0b in the cycle before",
             waits, error, error_before_end);
    if (!error || !error_before_end)
      fail("the write that waited into the core reset was not given a two-cycle ERROR response");

    // The engine must come back and take a new configuration
    wait_configured("after the core reset");
    address_phase(1'b1, ADDRESS_SIZE);
    data_phase(32'h0000_0502, value, error, waits, error_before_end);
    if (error)
      fail("SIZE write after the core reset was refused");
    wait_configured("after the last SIZE write");
    if (!cfg_valid || cfg_ng !== 3'd2 || cfg_kg !== 3'd5)
      fail($sformatf("core holds NG %0d KG %0d valid %0b, expected NG 2 KG 5", cfg_ng, cfg_kg, cfg_valid));

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50000.0;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
