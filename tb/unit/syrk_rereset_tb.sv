`timescale 1ns / 1ps
// AHB slave unit testbench: hresetn falls again while the slave holds an
// access taken in the first cycles after a release
//
// Surcova-SYRK Interface, section Resets during a transfer: an access whose
// address phase is sampled on the first or second rising edge of hclk after
// a release is held while the slave leaves its reset. If hresetn falls again
// while it is held, ahb_hreadyout stays 0 for up to three rising edges of
// hclk of the new reset, until the slave drops the access. ahb_hresp stays
// OKAY, and the slave answers normally after the new reset.
//
// Three cases, each at every pair of a release point and a re-assertion
// point across the hclk period:
//   A  access on edge 1, hresetn falls between edges 1 and 2: 3 edges low
//   B  access on edge 1, hresetn falls between edges 2 and 3: 2 edges low
//   C  access on edge 2 only, hresetn falls between edges 2 and 3: 3 edges low
// The bench checks the exact count, that the low edges come first, that
// every other edge of the new reset has ahb_hreadyout 1, and ahb_hresp 0 on
// every edge of it. The synchronizers here resolve without metastability.

module syrk_rereset_tb;

  localparam int C = 6;

  localparam logic [7:0] ADDRESS_ID         = 8'h00;
  localparam logic [7:0] ADDRESS_SIZE       = 8'h04;
  localparam logic [7:0] ADDRESS_IRQ_ENABLE = 8'h10;

  localparam logic [31:0] ID_VALUE   = 32'h5359_0106;
  localparam logic [31:0] SIZE_RESET = 32'h0000_0507;

  localparam real HCLK_HALF_NS  = 0.715;
  localparam real PRE_EDGE_NS   = 0.02;
  localparam real HRESET_MIN_NS = 10.0;
  localparam int  POINTS        = 5;
  localparam int  WAIT_LIMIT    = 200;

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
    .ahb_hsize              (ahb_hsize),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hreadyout),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hrdata             (ahb_hrdata),
    .ahb_hresp              (ahb_hresp),
    .irq                    (irq)
  );

  int errors = 0;
  int trials = 0;

  // The clocks. pre_rise fires PRE_EDGE_NS before each rising edge of hclk,
  // where the bench reads what that edge samples.
  event pre_rise;

  initial begin
    fork
      forever #(0.357) clk = ~clk;
      begin
        #0.2;
        forever begin
          #(HCLK_HALF_NS);
          hclk = 1'b0;
          #(HCLK_HALF_NS - PRE_EDGE_NS);
          ->pre_rise;
          #(PRE_EDGE_NS);
          hclk = 1'b1;
        end
      end
      forever #(10.0) tck = ~tck;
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

  // Count the edges of the new reset that see ahb_hreadyout 0
  logic watch = 1'b0;
  int   edges_seen = 0;
  int   low_edges = 0;
  int   late_low = 0;
  int   error_edges = 0;

  always @(pre_rise) begin
    if (watch && hresetn === 1'b0) begin
      edges_seen++;
      if (ahb_hreadyout !== 1'b1) begin
        if (low_edges == edges_seen - 1) begin
          low_edges++;
        end else begin
          late_low++;
        end
      end
      if (ahb_hresp !== 1'b0) begin
        error_edges++;
      end
    end
  end

  // Drive an address phase now, and end it SKEW after the next edge
  localparam real SKEW = 0.05;

  task automatic address_phase(input logic write, input logic [7:0] address);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = address;
    ahb_hsize  = 3'b010;
    @(posedge hclk);
    #(SKEW);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? 32'h0000_0001 : 32'hDEAD_BEEF;
  endtask

  // One transfer after the resets, driven at the falling edge of hclk
  task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] read_value, output logic error);
    int waits;
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = 3'b010;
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
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    logic        error;
    transfer(1'b0, address, 32'h0, value, error);
    if (error || value !== expected) begin
      fail($sformatf("%s: read %h gave %h (error %0b), expected %h", what, address, value, error, expected));
    end
  endtask

  // One trial: release hresetn at release_ns after an edge, take the held
  // access, assert hresetn again at assert_ns after edge assert_edge
  task automatic trial(input string name, input int access_edge, input int assert_edge, input int expected,
                       input real release_ns, input real assert_ns, input logic write,
                       input logic [7:0] address);
    string where;
    where = $sformatf("case %s, release %0.3f ns and assertion %0.3f ns after an edge", name, release_ns,
                      assert_ns);

    // Release from a reset of the specified length, idle on the bus
    @(posedge hclk);
    #(release_ns);
    hresetn = 1'b1;

    // Address phase on the chosen edge after the release (edge 1 or 2)
    if (access_edge == 2) begin
      @(posedge hclk);
      #(SKEW);
    end
    address_phase(write, address);

    // Assert hresetn again after the chosen edge
    if (assert_edge > access_edge) begin
      @(posedge hclk);
      #(assert_ns);
    end else begin
      #(assert_ns - SKEW);
    end
    if (ahb_hreadyout !== 1'b0) begin
      fail($sformatf("%s: the access is not held when hresetn falls again", where));
    end
    edges_seen = 0;
    low_edges = 0;
    late_low = 0;
    error_edges = 0;
    watch = 1'b1;
    hresetn = 1'b0;
    #(HRESET_MIN_NS);
    watch = 1'b0;
    trials++;

    if (low_edges != expected || late_low != 0 || error_edges != 0 || edges_seen < 6) begin
      fail($sformatf("%s: ahb_hreadyout 0 on the first %0d edges of the new reset (expected %0d), on %0d later edges; ahb_hresp 1 on %0d of %0d edges",
                     where, low_edges, expected, late_low, error_edges, edges_seen));
    end

    // The slave answers normally after the new reset
    @(posedge hclk);
    #(0.3);
    hresetn = 1'b1;
    repeat (8) @(negedge hclk);
    read_expect(ADDRESS_ID, ID_VALUE, {where, ", ID after the new reset"});
    read_expect(ADDRESS_IRQ_ENABLE, 32'h0, {where, ", IRQ_ENABLE after the new reset"});
    read_expect(ADDRESS_SIZE, SIZE_RESET, {where, ", SIZE after the new reset"});

    // Back into reset for the next trial
    @(negedge hclk);
    hresetn = 1'b0;
    #(HRESET_MIN_NS);
  endtask

  real release_ns;
  real assert_ns;
  int  case_trials;

  initial begin
    // The core and test domains stay out of reset
    #20.0;
    rst_n = 1'b1;
    trst_n = 1'b1;
    #20.0;

    for (int which = 0; which < 3; which++) begin
      case_trials = 0;
      for (int r = 0; r < POINTS; r++) begin
        for (int a = 0; a < POINTS; a++) begin
          // Points across the hclk period, off the edges
          release_ns = 0.1 + real'(r) * 1.2 / real'(POINTS - 1);
          assert_ns = 0.1 + real'(a) * 1.2 / real'(POINTS - 1);
          case (which)
            0: trial("A", 1, 1, 3, release_ns, assert_ns, (r + a) % 2 == 1,
                     (r + a) % 2 == 1 ? ADDRESS_IRQ_ENABLE : ((a % 2 == 0) ? ADDRESS_ID : ADDRESS_SIZE));
            1: trial("B", 1, 2, 2, release_ns, assert_ns, (r + a) % 2 == 1,
                     (r + a) % 2 == 1 ? ADDRESS_IRQ_ENABLE : ((a % 2 == 0) ? ADDRESS_ID : ADDRESS_SIZE));
            default: trial("C", 2, 2, 3, release_ns, assert_ns, (r + a) % 2 == 1,
                           (r + a) % 2 == 1 ? ADDRESS_IRQ_ENABLE : ((a % 2 == 0) ? ADDRESS_ID : ADDRESS_SIZE));
          endcase
          case_trials++;
        end
      end
      $display("case %s: %0d trials", which == 0 ? "A" : (which == 1 ? "B" : "C"), case_trials);
    end

    $display("%0d trials, %0d errors", trials, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
