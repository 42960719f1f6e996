--- a/tb/syrk_tb.sv
+++ b/tb/syrk_tb.sv
@@ -14,6 +14,9 @@
   localparam logic [7:0] REG_PANELS = 8'h18;
   localparam logic [7:0] REG_BIST_RESULT = 8'h1C;
 
+  // ID[15:8] of engine version 0x02 (ECO 1)
+  localparam logic [7:0] ENGINE_VERSION = 8'h02;
+
   // STATUS bits
   localparam int BUSY = 0;
   localparam int NAN_SEEN = 1;
@@ -181,6 +184,14 @@
     .res_last(res_last)
   );
 
+  syrk_tb_panel_irq u_panel_irq (
+    .clk(clk),
+    .hclk(hclk),
+    .irq(irq),
+    .hreadyout(ahb_hreadyout),
+    .hresp(ahb_hresp)
+  );
+
   // run state
   string test_name;
   string cases_dir;
@@ -394,7 +405,7 @@
 
     // identify the engine
     reg_read(REG_ID, data);
-    if (data[31:8] !== 24'h5359_01) begin
+    if (data[31:8] !== {16'h5359, ENGINE_VERSION}) begin
       fail($sformatf("ID reads 0x%08h", data));
     end
     lanes = int'(data[7:0]);
@@ -733,7 +744,7 @@
 
     // reset values
     phase = "register reset values";
-    reg_expect(REG_ID, 32'hFFFF_FFFF, {16'h5359, 8'h01, 8'(lanes)}, "ID");
+    reg_expect(REG_ID, 32'hFFFF_FFFF, {16'h5359, ENGINE_VERSION, 8'(lanes)}, "ID");
     reg_expect(REG_SIZE, 32'hFFFF_FFFF, 32'h0000_0507, "SIZE after reset");
     reg_expect(REG_TILE_EN, 32'hFFFF_FFFF, 32'h0000_00FF, "TILE_EN after reset");
     reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after reset");
@@ -787,7 +798,7 @@
     reg_write(REG_ID, 32'h0);
     reg_write(REG_PANELS, 32'hFFFF);
     reg_write(REG_BIST_RESULT, 32'hFFFF_FFFF);
-    reg_expect(REG_ID, 32'hFFFF_FFFF, {16'h5359, 8'h01, 8'(lanes)}, "ID after a write");
+    reg_expect(REG_ID, 32'hFFFF_FFFF, {16'h5359, ENGINE_VERSION, 8'(lanes)}, "ID after a write");
     reg_expect(REG_PANELS, 32'hFFFF_FFFF, 32'h0, "PANELS after a write");
     reg_expect(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, "BIST_RESULT after a write");
 
@@ -843,7 +854,7 @@
     end
     reg_expect(REG_SIZE, 32'hFFFF_FFFF, size_word(32, 24), "SIZE after wrong-size writes");
     reg_expect(REG_TILE_EN, 32'hFFFF_FFFF, 32'hFF, "TILE_EN after wrong-size writes");
-    unmapped[0] = 8'h20;
+    unmapped[0] = 8'h3C;
     unmapped[1] = 8'h24;
     unmapped[2] = 8'h80;
     unmapped[3] = 8'hFC;
@@ -1249,7 +1260,7 @@
           fail("STATUS read while the core is in reset got OKAY");
         end
         u_ahb.read(REG_ID, data, error);
-        if (error || data[31:8] !== 24'h5359_01) begin
+        if (error || data[31:8] !== {16'h5359, ENGINE_VERSION}) begin
           fail($sformatf("ID read while the core is in reset: error %b data 0x%08h", error, data));
         end
         u_ahb.write(REG_SIZE, 32'h0, error);
@@ -1266,7 +1277,7 @@
     join
     // access in the first hclk cycle after rst_n ends
     u_ahb.transfer(1'b0, 1'b1, HTRANS_NONSEQ, 1'b0, REG_ID, HSIZE_WORD, 32'h0, data, error);
-    if (error || data[31:8] !== 24'h5359_01) begin
+    if (error || data[31:8] !== {16'h5359, ENGINE_VERSION}) begin
       fail($sformatf("ID read in the first cycle after rst_n: error %b data 0x%08h", error, data));
     end
     wait_results(40000);
@@ -1412,7 +1423,7 @@
         #(HRESET_MIN_NS);
         hresetn = 1'b1;
         u_ahb.transfer(1'b0, 1'b1, HTRANS_NONSEQ, 1'b0, REG_ID, HSIZE_WORD, 32'h0, data, error);
-        if (error || data[31:8] !== 24'h5359_01) begin
+        if (error || data[31:8] !== {16'h5359, ENGINE_VERSION}) begin
           fail($sformatf("ID read in the first cycle after hresetn, inside rst_n: error %b data 0x%08h", error,
                          data));
         end
@@ -1805,10 +1816,16 @@
       "backtoback": watchdog_cycles = 150000;
       "resets": watchdog_cycles = 600000;
       "ahb": watchdog_cycles = 100000;
+      "panel_irq": watchdog_cycles = 0;
+      "panel_ends": watchdog_cycles = 40000;
       "bist": watchdog_cycles = 100000;
       "bist_fault": watchdog_cycles = 20000;
       default: watchdog_cycles = 1000;
     endcase
+    // +panel_irq adds the coalescing checks after the AHB run
+    if (test_name == "panel_irq" || $test$plusargs("panel_irq")) begin
+      watchdog_cycles += u_panel_irq.WATCHDOG_CYCLES;
+    end
     $display("test %s, clk period %0.3f ns, seed %0d, cases from %s", test_name, clk_period, seed, cases_dir);
 
     power_up();
@@ -1825,7 +1842,14 @@
       "special": test_special();
       "backtoback": test_backtoback();
       "resets": test_resets();
-      "ahb": test_ahb();
+      "ahb": begin
+        test_ahb();
+        if ($test$plusargs("panel_irq")) begin
+          u_panel_irq.run();
+        end
+      end
+      "panel_irq": u_panel_irq.run();
+      "panel_ends": u_panel_irq.run_close_ends();
       "bist": test_bist();
       "bist_fault": test_bist_fault();
       default: fail({"unknown test ", test_name});
--- /dev/null
+++ b/tb/syrk_tb_panel_irq.sv
@@ -0,0 +1,873 @@
+// Panel interrupt coalescing checks
+
+`timescale 1ns/1ps
+
+module syrk_tb_panel_irq (
+  input logic clk,
+  input logic hclk,
+  input logic irq,
+  input logic hreadyout,
+  input logic hresp
+);
+
+  // registers and bits
+  localparam logic [7:0] REG_ID = 8'h00;
+  localparam logic [7:0] REG_STATUS = 8'h0C;
+  localparam logic [7:0] REG_IRQ_ENABLE = 8'h10;
+  localparam logic [7:0] REG_IRQ_STATUS = 8'h14;
+  localparam logic [7:0] REG_PANELS = 8'h18;
+  localparam logic [7:0] REG_PANEL_IRQ = 8'h20;
+  localparam int CFG_ERR = 3;
+  localparam int IRQ_PANEL = 0;
+  localparam int IRQ_ERROR = 2;
+  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
+  localparam logic [2:0] HSIZE_WORD = 3'd2;
+
+  // timing
+  localparam real HCLK_NS = 1.428;
+  localparam real STATUS_BOUND_NS = 23.6;
+  localparam int SETTLE_HCLK = 20;
+  localparam real RESET_NS = 100.0;
+  localparam real CORE_RESET_NS = 84.0;
+  localparam real FABRIC_RESET_NS = 150.0;
+  localparam int PANEL_LIMIT = 3000;
+
+  // A count of 0xFFFF needs 65,535 panels. At 387 ns for each 8 x 8 panel
+  // back to back that is 25 ms of simulated time, more than an hour of
+  // simulation, where a bench run has seconds. The run takes a count of
+  // LONG_COUNT to its event instead, and shows that 0xFFFF raises none over
+  // as many panels.
+  localparam int LONG_COUNT = 16;
+  localparam int WATCHDOG_CYCLES = 400000;
+
+  // Panel 0 of the small case is 8 x 8
+  localparam int SMALL_PANEL = 0;
+
+  // ERROR response shape, judged in the middle of each hclk cycle
+  logic shape_checked = 1'b0;
+  logic error_first = 1'b0;
+  int error_responses = 0;
+
+  always @(negedge hclk) begin
+    if (shape_checked) begin
+      if (error_first) begin
+        if (hresp !== 1'b1 || hreadyout !== 1'b1) begin
+          syrk_tb.fail($sformatf("ERROR response: second cycle has hresp %b hreadyout %b", hresp, hreadyout));
+        end
+        error_responses++;
+        error_first = 1'b0;
+      end else if (hresp === 1'b1 && hreadyout === 1'b0) begin
+        error_first = 1'b1;
+      end else if (hresp === 1'b1) begin
+        syrk_tb.fail("ERROR response without its first cycle");
+      end
+    end
+  end
+
+  // irq edges
+  realtime irq_rise_time = 0.0;
+  int irq_falls = 0;
+
+  always @(posedge irq) begin
+    irq_rise_time = $realtime;
+  end
+
+  always @(negedge irq) begin
+    irq_falls++;
+  end
+
+  // Bench requests
+
+  // One process makes every register access, configuration, reset and
+  // panel run of these checks, and a second one runs the trials around
+  // resets, which make requests of the first. The simulator then builds
+  // each of those tasks once, not once for every call, which would double
+  // the bench's build time.
+  typedef enum int {
+    REQUEST_READ,
+    REQUEST_WRITE,
+    REQUEST_EXPECT,
+    REQUEST_TRANSFER,
+    REQUEST_CONFIGURE,
+    REQUEST_WAIT_CONFIG,
+    REQUEST_RESETS,
+    REQUEST_PANELS,
+    REQUEST_TRIAL,
+    REQUEST_ACROSS_RESET
+  } request_kind_t;
+
+  logic request_pending = 1'b0;
+  logic trial_pending = 1'b0;
+  request_kind_t request_kind;
+  logic request_align;
+  logic request_write;
+  logic [7:0] request_address;
+  logic [2:0] request_size;
+  logic [31:0] request_data;
+  logic [31:0] request_mask;
+  string request_what;
+  int request_which;
+  real request_core_ns;
+  real request_fabric_ns;
+  int request_count;
+  logic [31:0] request_limit;
+  logic [31:0] request_clear;
+  logic [31:0] response_data;
+  logic response_error;
+
+  initial begin
+    forever begin
+      wait (request_pending);
+      response_error = 1'b0;
+      case (request_kind)
+        REQUEST_READ: syrk_tb.reg_read(request_address, response_data);
+        REQUEST_WRITE: syrk_tb.reg_write(request_address, request_data);
+        REQUEST_EXPECT: syrk_tb.reg_expect(request_address, request_mask, request_data, request_what);
+        REQUEST_TRANSFER: begin
+          syrk_tb.u_ahb.transfer(request_align, 1'b1, HTRANS_NONSEQ, request_write, request_address, request_size,
+                                 request_data, response_data, response_error);
+        end
+        REQUEST_CONFIGURE: syrk_tb.configure(int'(request_data), int'(request_mask), 8'hFF);
+        REQUEST_WAIT_CONFIG: syrk_tb.wait_config();
+        REQUEST_RESETS: syrk_tb.pulse_resets(request_which, request_core_ns, request_fabric_ns, 0.0);
+        REQUEST_PANELS: serve_panels(request_count);
+        default: syrk_tb.fail("unknown bench request");
+      endcase
+      request_pending = 1'b0;
+    end
+  end
+
+  request_kind_t trial_kind;
+  logic trial_counted;
+
+  initial begin
+    forever begin
+      wait (trial_pending);
+      if (trial_kind == REQUEST_TRIAL) begin
+        serve_trial(request_limit, request_clear, request_address, request_data);
+      end else begin
+        serve_across_reset(request_count, trial_counted);
+      end
+      trial_pending = 1'b0;
+    end
+  end
+
+  task automatic request(input request_kind_t kind);
+    if (kind == REQUEST_TRIAL || kind == REQUEST_ACROSS_RESET) begin
+      trial_kind = kind;
+      trial_pending = 1'b1;
+      wait (!trial_pending);
+    end else begin
+      request_kind = kind;
+      request_pending = 1'b1;
+      wait (!request_pending);
+    end
+  endtask
+
+  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
+    request_address = address;
+    request(REQUEST_READ);
+    data = response_data;
+  endtask
+
+  task automatic expect_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
+                                 input string what);
+    request_address = address;
+    request_mask = mask;
+    request_data = value;
+    request_what = what;
+    request(REQUEST_EXPECT);
+  endtask
+
+  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
+    request_address = address;
+    request_data = data;
+    request(REQUEST_WRITE);
+  endtask
+
+  // A transfer whose address phase is driven at once when align is 0
+  task automatic transfer(input logic align, input logic write, input logic [7:0] address, input logic [2:0] size,
+                          input logic [31:0] data, output logic error);
+    request_align = align;
+    request_write = write;
+    request_address = address;
+    request_size = size;
+    request_data = data;
+    request(REQUEST_TRANSFER);
+    error = response_error;
+  endtask
+
+  task automatic configure(input int rows, input int depth);
+    request_data = rows;
+    request_mask = depth;
+    request(REQUEST_CONFIGURE);
+  endtask
+
+  task automatic wait_config();
+    request(REQUEST_WAIT_CONFIG);
+  endtask
+
+  task automatic pulse_resets(input int which, input real core_ns, input real fabric_ns);
+    request_which = which;
+    request_core_ns = core_ns;
+    request_fabric_ns = fabric_ns;
+    request(REQUEST_RESETS);
+  endtask
+
+  task automatic expect_event(input logic value, input string what);
+    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_PANEL, 32'(value) << IRQ_PANEL, what);
+  endtask
+
+  task automatic clear_event();
+    write_register(REG_IRQ_STATUS, 32'h1 << IRQ_PANEL);
+  endtask
+
+  task automatic set_limit(input logic [31:0] value);
+    write_register(REG_PANEL_IRQ, value);
+  endtask
+
+  // Panels
+
+  // Drop finished panels from the stream queues before they fill up
+  task automatic make_room(input int count);
+    if (syrk_tb.u_source.queued + count <= 60 && syrk_tb.u_sink.expected + count <= 60) begin
+      return;
+    end
+    drop_finished();
+  endtask
+
+  task automatic drop_finished();
+    if (!syrk_tb.u_sink.done() || !syrk_tb.u_source.idle()) begin
+      syrk_tb.fail("stream queues full while panels are still running");
+    end
+    syrk_tb.u_source.abort();
+    syrk_tb.u_sink.flush(1'b0);
+    syrk_tb.sent_panels = 0;
+  endtask
+
+  task automatic queue_panels(input int count, output int first);
+    make_room(count);
+    first = syrk_tb.u_sink.expected;
+    for (int i = 0; i < count; i++) begin
+      syrk_tb.queue_panel(SMALL_PANEL, -1);
+    end
+  endtask
+
+  // Wait for every queued result panel and for its status to reach IRQ_STATUS
+  task automatic wait_panels(input int limit);
+    int waited;
+    waited = 0;
+    while (!syrk_tb.u_sink.done() && waited < limit) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (!syrk_tb.u_sink.done()) begin
+      syrk_tb.fail($sformatf("only %0d of %0d result panels after %0d cycles", syrk_tb.u_sink.current,
+                             syrk_tb.u_sink.expected, limit));
+    end
+    syrk_tb.fabric_clocks(SETTLE_HCLK);
+  endtask
+
+  task automatic run_panels(input int count);
+    request_count = count;
+    request(REQUEST_PANELS);
+  endtask
+
+  task automatic serve_panels(input int count);
+    int first;
+    queue_panels(count, first);
+    wait_panels(count * PANEL_LIMIT);
+  endtask
+
+  // Hold the last result beat of the next panel until release_hold
+  task automatic hold_last_beat();
+    syrk_tb.u_sink.hold_after = syrk_tb.u_sink.received + 15;
+    syrk_tb.u_sink.hold_cycles = 1000000;
+  endtask
+
+  task automatic wait_hold(input int limit);
+    int waited;
+    waited = 0;
+    while (syrk_tb.u_sink.hold_left == 0 && waited < limit) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (syrk_tb.u_sink.hold_left == 0) begin
+      syrk_tb.fail("the last result beat was never held");
+    end
+  endtask
+
+  task automatic release_hold();
+    syrk_tb.u_sink.hold_left = 0;
+    syrk_tb.u_sink.hold_cycles = 0;
+  endtask
+
+  task automatic configure_small();
+    configure(8, 8);
+  endtask
+
+  // Checks
+
+  task automatic check_registers();
+    syrk_tb.phase = "PANEL_IRQ reset value and read-back";
+    expect_register(REG_ID, 32'hFFFF_FF00, 32'h5359_0200, "ID of version 0x02");
+    expect_register(REG_PANEL_IRQ, 32'hFFFF_FFFF, 32'h1, "PANEL_IRQ reset value");
+    set_limit(32'h0000_0002);
+    expect_register(REG_PANEL_IRQ, 32'hFFFF_FFFF, 32'h0000_0002, "PANEL_IRQ read-back");
+    set_limit(32'h0000_FFFF);
+    expect_register(REG_PANEL_IRQ, 32'hFFFF_FFFF, 32'h0000_FFFF, "PANEL_IRQ read-back");
+    set_limit(32'h0000_8000);
+    expect_register(REG_PANEL_IRQ, 32'hFFFF_FFFF, 32'h0000_8000, "PANEL_IRQ read-back");
+    set_limit(32'h0000_5A5A);
+    expect_register(REG_PANEL_IRQ, 32'hFFFF_FFFF, 32'h0000_5A5A, "PANEL_IRQ read-back");
+
+    // bits 31 to 16 of a write are ignored and read 0
+    set_limit(32'hABCD_00A5);
+    expect_register(REG_PANEL_IRQ, 32'hFFFF_FFFF, 32'h0000_00A5, "PANEL_IRQ after a write with upper bits");
+    set_limit(32'h0000_0001);
+    expect_register(REG_PANEL_IRQ, 32'hFFFF_FFFF, 32'h0000_0001, "PANEL_IRQ read-back");
+    expect_register(REG_STATUS, 32'h1 << CFG_ERR, 32'h0, "CFG_ERR after non-zero PANEL_IRQ writes");
+  endtask
+
+  task automatic expect_error(input logic write, input logic [7:0] address, input logic [2:0] size);
+    logic error;
+    int responses_before;
+    responses_before = error_responses;
+    transfer(1'b1, write, address, size, 32'h0000_0005, error);
+    @(negedge hclk);
+    if (!error) begin
+      syrk_tb.fail($sformatf("%s of 0x%02h with size %0d got OKAY", write ? "write" : "read", address, size));
+    end else if (error_responses != responses_before + 1) begin
+      syrk_tb.fail($sformatf("%s of 0x%02h: %0d two-cycle ERROR responses seen", write ? "write" : "read",
+                             address, error_responses - responses_before));
+    end
+  endtask
+
+  task automatic check_decode();
+    logic [7:0] unmapped [0:14];
+    int responses_before;
+
+    syrk_tb.phase = "address decode of version 0x02";
+    shape_checked = 1'b1;
+    unmapped = '{8'h24, 8'h28, 8'h2C, 8'h30, 8'h34, 8'h38, 8'h3C, 8'h40, 8'h44, 8'h7C, 8'h80, 8'hC0, 8'hFC,
+                 8'h21, 8'h23};
+    foreach (unmapped[i]) begin
+      expect_error(1'b0, unmapped[i], HSIZE_WORD);
+      expect_error(1'b1, unmapped[i], HSIZE_WORD);
+    end
+    for (int size = 0; size < 8; size++) begin
+      if (size != 2) begin
+        expect_error(1'b0, REG_PANEL_IRQ, 3'(size));
+        expect_error(1'b1, REG_PANEL_IRQ, 3'(size));
+      end
+    end
+
+    // PANEL_IRQ keeps its value, and 0x20 answers OKAY with no wait state
+    responses_before = error_responses;
+    syrk_tb.u_ahb.wait_states = 0;
+    expect_register(REG_PANEL_IRQ, 32'hFFFF_FFFF, 32'h1, "PANEL_IRQ after ERROR responses");
+    set_limit(32'h0000_0003);
+    expect_register(REG_PANEL_IRQ, 32'hFFFF_FFFF, 32'h3, "PANEL_IRQ read-back");
+    set_limit(32'h0000_0001);
+    if (syrk_tb.u_ahb.wait_states != 0) begin
+      syrk_tb.fail($sformatf("PANEL_IRQ accesses took %0d wait states", syrk_tb.u_ahb.wait_states));
+    end
+    if (error_responses != responses_before) begin
+      syrk_tb.fail("an access to PANEL_IRQ got an ERROR response");
+    end
+    shape_checked = 1'b0;
+    expect_register(REG_STATUS, 32'h0000_000E, 32'h0, "STATUS after ERROR responses");
+  endtask
+
+  task automatic check_counts();
+    logic [31:0] panels_before;
+    logic [31:0] panels_after;
+
+    syrk_tb.phase = "count of 1";
+    read_register(REG_PANELS, panels_before);
+    write_register(REG_IRQ_ENABLE, 32'h1 << IRQ_PANEL);
+    run_panels(1);
+    expect_event(1'b1, "IRQ_STATUS bit 0 after one panel at PANEL_IRQ = 1");
+    if (irq !== 1'b1) begin
+      syrk_tb.fail("irq low after a panel-done event with its interrupt enabled");
+    end
+    clear_event();
+    syrk_tb.fabric_clocks(2);
+    if (irq !== 1'b0) begin
+      syrk_tb.fail("irq high after the panel-done event was cleared");
+    end
+    run_panels(1);
+    expect_event(1'b1, "IRQ_STATUS bit 0 after the next panel at PANEL_IRQ = 1");
+    clear_event();
+    read_register(REG_PANELS, panels_after);
+    if (16'(panels_after - panels_before) != 16'd2) begin
+      syrk_tb.fail($sformatf("PANELS went from %0d to %0d over two panels", panels_before, panels_after));
+    end
+
+    // with the interrupt disabled, and with bit 0 left set
+    syrk_tb.phase = "count of 2";
+    write_register(REG_IRQ_ENABLE, 32'h0);
+    set_limit(32'h2);
+    run_panels(1);
+    expect_event(1'b0, "IRQ_STATUS bit 0 after one panel at PANEL_IRQ = 2");
+    run_panels(1);
+    expect_event(1'b1, "IRQ_STATUS bit 0 after two panels at PANEL_IRQ = 2");
+    if (irq !== 1'b0) begin
+      syrk_tb.fail("irq high with the panel interrupt disabled");
+    end
+    run_panels(1);
+    clear_event();
+    expect_event(1'b0, "IRQ_STATUS bit 0 after W1C");
+    run_panels(1);
+    expect_event(1'b1, "IRQ_STATUS bit 0 after a count of 2 that began while bit 0 was set");
+    clear_event();
+  endtask
+
+  task automatic check_long_count();
+    syrk_tb.phase = "count of 0xFFFF";
+    set_limit(32'hFFFF);
+    run_panels(LONG_COUNT);
+    expect_event(1'b0, $sformatf("IRQ_STATUS bit 0 after %0d panels at PANEL_IRQ = 0xFFFF", LONG_COUNT));
+
+    syrk_tb.phase = $sformatf("count of %0d", LONG_COUNT);
+    set_limit(LONG_COUNT);
+    run_panels(LONG_COUNT - 1);
+    expect_event(1'b0, $sformatf("IRQ_STATUS bit 0 after %0d panels at PANEL_IRQ = %0d", LONG_COUNT - 1,
+                                 LONG_COUNT));
+    run_panels(1);
+    expect_event(1'b1, $sformatf("IRQ_STATUS bit 0 after %0d panels at PANEL_IRQ = %0d", LONG_COUNT,
+                                 LONG_COUNT));
+    clear_event();
+    syrk_tb.note($sformatf("PANEL_IRQ = %0d raised its event on panel %0d, and 0xFFFF none in %0d panels",
+                           LONG_COUNT, LONG_COUNT, LONG_COUNT));
+  endtask
+
+  task automatic check_zero_write();
+    syrk_tb.phase = "write of 0 to PANEL_IRQ";
+    write_register(REG_IRQ_ENABLE, 32'h0);
+    set_limit(32'h2);
+    run_panels(1);
+    expect_event(1'b0, "IRQ_STATUS bit 0 after one panel at PANEL_IRQ = 2");
+    set_limit(32'h0);
+    expect_register(REG_PANEL_IRQ, 32'hFFFF_FFFF, 32'h2, "PANEL_IRQ after a write of 0");
+    expect_register(REG_STATUS, 32'h1 << CFG_ERR, 32'h1 << CFG_ERR, "CFG_ERR after a write of 0 to PANEL_IRQ");
+    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_ERROR, 32'h1 << IRQ_ERROR,
+                    "IRQ_STATUS bit 2 after a write of 0 to PANEL_IRQ");
+    write_register(REG_STATUS, 32'h1 << CFG_ERR);
+    write_register(REG_IRQ_STATUS, 32'h1 << IRQ_ERROR);
+
+    // zero in bits 15 to 0 is a write of 0, whatever the upper bits hold
+    set_limit(32'hFFFF_0000);
+    expect_register(REG_PANEL_IRQ, 32'hFFFF_FFFF, 32'h2, "PANEL_IRQ after a write of 0xFFFF0000");
+    expect_register(REG_STATUS, 32'h1 << CFG_ERR, 32'h1 << CFG_ERR, "CFG_ERR after a write of 0xFFFF0000");
+    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_ERROR, 32'h1 << IRQ_ERROR,
+                    "IRQ_STATUS bit 2 after a write of 0xFFFF0000");
+    write_register(REG_STATUS, 32'h1 << CFG_ERR);
+    write_register(REG_IRQ_STATUS, 32'h1 << IRQ_ERROR);
+
+    // neither write restarted the count
+    run_panels(1);
+    expect_event(1'b1, "IRQ_STATUS bit 0 after a second panel, the writes of 0 between them");
+    clear_event();
+  endtask
+
+  task automatic check_write_during_count();
+    syrk_tb.phase = "write during a count";
+    set_limit(32'h2);
+    run_panels(1);
+    set_limit(32'h2);
+    run_panels(1);
+    expect_event(1'b0, "IRQ_STATUS bit 0 one panel after PANEL_IRQ was written again with 2");
+    run_panels(1);
+    expect_event(1'b1, "IRQ_STATUS bit 0 two panels after PANEL_IRQ was written again with 2");
+    clear_event();
+
+    set_limit(32'h3);
+    run_panels(1);
+    set_limit(32'h2);
+    run_panels(1);
+    expect_event(1'b0, "IRQ_STATUS bit 0 one panel after PANEL_IRQ went from 3 to 2");
+    run_panels(1);
+    expect_event(1'b1, "IRQ_STATUS bit 0 two panels after PANEL_IRQ went from 3 to 2");
+    clear_event();
+  endtask
+
+  // Two res_last beats less than 18 clk cycles apart, which one status
+  // transfer may bring together. From a count of 0 at PANEL_IRQ = 2 the
+  // event is set and the count restarts at 0 however they arrive. The
+  // earlier panel is held at its last beat until the 8 x 8 panel behind it
+  // has been computed.
+  task automatic check_close_ends(input int earlier, output real gap);
+    int first;
+    int unused;
+
+    syrk_tb.phase = $sformatf("two panel ends close together, small panel %0d first", earlier);
+    set_limit(32'h2);
+    syrk_tb.u_sink.hold_after = syrk_tb.u_sink.received + syrk_tb.panel_out_beats[earlier] - 1;
+    syrk_tb.u_sink.hold_cycles = 1000000;
+    make_room(2);
+    first = syrk_tb.u_sink.expected;
+    configure(syrk_tb.panel_rows[earlier], syrk_tb.panel_depth[earlier]);
+    syrk_tb.queue_panel(earlier, -1);
+    while (syrk_tb.u_source.current < syrk_tb.u_source.queued) begin
+      @(posedge clk);
+    end
+    configure_small();
+    queue_panels(1, unused);
+    while (syrk_tb.u_source.current < syrk_tb.u_source.queued) begin
+      @(posedge clk);
+    end
+    syrk_tb.clocks(1000);
+    release_hold();
+    wait_panels(2 * PANEL_LIMIT);
+    gap = (syrk_tb.u_sink.last_time[first + 1] - syrk_tb.u_sink.last_time[first]) / syrk_tb.clk_period;
+    syrk_tb.note($sformatf("two res_last beats %0.0f clk cycles apart", gap));
+    expect_event(1'b1, "IRQ_STATUS bit 0 after two close panel ends at PANEL_IRQ = 2");
+    clear_event();
+    run_panels(1);
+    expect_event(1'b0, "IRQ_STATUS bit 0 one panel after two close ends completed the count");
+    run_panels(1);
+    expect_event(1'b1, "IRQ_STATUS bit 0 two panels after two close ends completed the count");
+    clear_event();
+  endtask
+
+  // rst_n alone keeps PANEL_IRQ and the count. A panel that ended 24 ns
+  // before rst_n falls is counted, and the panel in progress is lost.
+  task automatic check_core_reset();
+    int first;
+    realtime ended;
+
+    syrk_tb.phase = "rst_n in mid-count";
+    set_limit(32'h3);
+    run_panels(1);
+    queue_panels(2, first);
+    while (syrk_tb.u_sink.current <= first) begin
+      @(posedge clk);
+    end
+    ended = syrk_tb.u_sink.last_time[first];
+    #(ended + STATUS_BOUND_NS + 0.4 - $realtime);
+    if (syrk_tb.u_sink.current != first + 1) begin
+      syrk_tb.fail("the second panel ended before rst_n");
+    end
+    pulse_resets(1, CORE_RESET_NS, 0.0);
+    syrk_tb.sent_panels = 0;
+    wait_config();
+    syrk_tb.wait_op_ready(4000);
+    expect_register(REG_PANEL_IRQ, 32'hFFFF_FFFF, 32'h3, "PANEL_IRQ after rst_n");
+    expect_register(REG_PANELS, 32'hFFFF_FFFF, 32'h0, "PANELS after rst_n");
+    expect_event(1'b0, "IRQ_STATUS bit 0 after rst_n took the third panel");
+    run_panels(1);
+    expect_event(1'b1, "IRQ_STATUS bit 0 after the first panel that followed rst_n");
+    expect_register(REG_PANELS, 32'hFFFF_FFFF, 32'h1, "PANELS one panel after rst_n");
+    clear_event();
+  endtask
+
+  // Hold a panel's last result beat across hresetn and release it so that
+  // res_last is taken on clk edge edge_number after hresetn rises, or while
+  // hresetn is low when edge_number is 0. Returns the outcome.
+  task automatic panel_across_fabric_reset(input int edge_number, output logic counted);
+    request_count = edge_number;
+    request(REQUEST_ACROSS_RESET);
+    counted = trial_counted;
+  endtask
+
+  task automatic serve_across_reset(input int edge_number, output logic counted);
+    int first;
+    realtime fall;
+    realtime rise;
+    realtime ended;
+    int edges;
+    logic [31:0] status;
+
+    hold_last_beat();
+    queue_panels(1, first);
+    wait_hold(PANEL_LIMIT);
+    #(0.3);
+    fall = $realtime;
+    if (edge_number == 0) begin
+      fork
+        pulse_resets(2, 0.0, FABRIC_RESET_NS);
+        begin
+          #(FABRIC_RESET_NS / 3.0);
+          release_hold();
+        end
+      join
+      rise = $realtime;
+    end else begin
+      pulse_resets(2, 0.0, FABRIC_RESET_NS);
+      rise = $realtime;
+      repeat (edge_number - 2) @(posedge clk);
+      #0.1;
+      release_hold();
+    end
+    while (syrk_tb.u_sink.current <= first) begin
+      @(posedge clk);
+    end
+    ended = syrk_tb.u_sink.last_time[first];
+
+    // count the clk edges from the rise of hresetn to res_last
+    edges = 0;
+    if (ended > rise) begin
+      edges = int'((ended - rise) / syrk_tb.clk_period + 0.999);
+    end
+    if (edge_number == 0 ? !(ended > fall && ended < rise) : edges != edge_number) begin
+      syrk_tb.fail($sformatf("res_last at %0.3f ns, hresetn low from %0.3f to %0.3f ns: not at edge %0d",
+                             ended, fall, rise, edge_number));
+    end
+    syrk_tb.fabric_clocks(SETTLE_HCLK);
+    read_register(REG_IRQ_STATUS, status);
+    counted = status[IRQ_PANEL];
+  endtask
+
+  task automatic check_fabric_reset();
+    logic counted;
+
+    syrk_tb.phase = "hresetn in mid-count";
+    set_limit(32'h3);
+    run_panels(2);
+    expect_event(1'b0, "IRQ_STATUS bit 0 after two panels at PANEL_IRQ = 3");
+    panel_across_fabric_reset(0, counted);
+    if (counted) begin
+      syrk_tb.fail("a panel whose res_last was taken while hresetn was low set IRQ_STATUS bit 0");
+    end
+    expect_register(REG_PANEL_IRQ, 32'hFFFF_FFFF, 32'h1, "PANEL_IRQ after hresetn");
+    configure_small();
+    run_panels(1);
+    expect_event(1'b1, "IRQ_STATUS bit 0 after the first panel that followed hresetn");
+    clear_event();
+
+    // the eighth clk edge after hresetn rises is counted
+    syrk_tb.phase = "res_last on the eighth clk edge after hresetn";
+    panel_across_fabric_reset(8, counted);
+    if (!counted) begin
+      syrk_tb.fail("a panel whose res_last came on the eighth clk edge after hresetn was not counted");
+    end
+    clear_event();
+    configure_small();
+
+    // earlier than that the outcome is free
+    syrk_tb.phase = "res_last on the third clk edge after hresetn";
+    panel_across_fabric_reset(3, counted);
+    if (counted) begin
+      syrk_tb.note("res_last on the third clk edge after hresetn was counted");
+    end else begin
+      syrk_tb.note("res_last on the third clk edge after hresetn was not counted");
+    end
+    clear_event();
+    configure_small();
+    run_panels(1);
+    expect_event(1'b1, "IRQ_STATUS bit 0 after a panel that followed the free case");
+    clear_event();
+  endtask
+
+  // Meeting cases. Both resets are released at one phase of the clocks, so
+  // that the same stimulus brings the status transfer of panel B on the
+  // same hclk edge in every trial. A calibration trial finds that edge from
+  // the rise of irq, and each later trial ends the data phase of its write
+  // on it.
+  realtime origin;
+  realtime event_offset;
+  int trial_first;
+
+  task automatic restart();
+    @(posedge hclk);
+    origin = $realtime;
+    #0.21;
+    pulse_resets(3, RESET_NS, RESET_NS);
+    syrk_tb.sent_panels = 0;
+    syrk_tb.fabric_clocks(4);
+    wait_config();
+    configure_small();
+    write_register(REG_IRQ_ENABLE, 32'h1 << IRQ_PANEL);
+  endtask
+
+  // Panel A sets bit 0 at PANEL_IRQ = 1, panel A2 counts 1 at limit,
+  // first_clear is written to IRQ_STATUS, and panel B then brings its end.
+  // write_address 0 sends no write, else value meets B's status transfer.
+  task automatic meeting_trial(input logic [31:0] limit, input logic [31:0] first_clear,
+                               input logic [7:0] write_address, input logic [31:0] value);
+    request_limit = limit;
+    request_clear = first_clear;
+    request_address = write_address;
+    request_data = value;
+    request(REQUEST_TRIAL);
+  endtask
+
+  task automatic serve_trial(input logic [31:0] limit, input logic [31:0] first_clear,
+                             input logic [7:0] write_address, input logic [31:0] value);
+    logic error;
+    realtime target;
+
+    restart();
+    set_limit(32'h1);
+    run_panels(1);
+    set_limit(limit);
+    run_panels(1);
+    write_register(REG_IRQ_STATUS, first_clear);
+    irq_falls = 0;
+    queue_panels(1, trial_first);
+    if (write_address != 8'h00) begin
+      target = origin + event_offset;
+      #(target - 2.0 * HCLK_NS + 0.1 - $realtime);
+      transfer(1'b0, 1'b1, write_address, HSIZE_WORD, value, error);
+      if (error) begin
+        syrk_tb.fail($sformatf("write of 0x%08h to 0x%02h got ERROR", value, write_address));
+      end
+      if ($realtime < target - 0.01 || $realtime > target + 0.01) begin
+        syrk_tb.fail($sformatf("data phase ended at %0.3f ns, not on the event edge at %0.3f ns", $realtime,
+                               target));
+      end
+    end
+    wait_panels(PANEL_LIMIT);
+  endtask
+
+  // The event edge of this trial, from the rise of irq, against the calibration
+  task automatic expect_event_edge(input string what);
+    realtime edge_offset;
+    edge_offset = irq_rise_time - HCLK_NS - origin;
+    if (edge_offset < event_offset - 0.01 || edge_offset > event_offset + 0.01) begin
+      syrk_tb.fail($sformatf("%s: bit 0 set %0.3f ns after the restart, calibrated %0.3f ns", what, edge_offset,
+                             event_offset));
+    end
+  endtask
+
+  task automatic check_meetings();
+    realtime ended;
+    logic [31:0] status;
+    logic [31:0] panels;
+    int polls;
+
+    // calibration: PANEL_IRQ = 2, bit 0 clear, B completes the count
+    syrk_tb.phase = "meeting calibration";
+    restart();
+    set_limit(32'h1);
+    run_panels(1);
+    set_limit(32'h2);
+    run_panels(1);
+    write_register(REG_IRQ_STATUS, 32'h1 << IRQ_PANEL);
+    queue_panels(1, trial_first);
+    polls = 0;
+    do begin
+      read_register(REG_IRQ_STATUS, status);
+      polls++;
+    end while (!status[IRQ_PANEL] && polls < 2000);
+    read_register(REG_PANELS, panels);
+    if (panels !== 32'd3) begin
+      syrk_tb.fail($sformatf("PANELS reads %0d right after IRQ_STATUS bit 0 was seen set, expected 3", panels));
+    end
+    wait_panels(PANEL_LIMIT);
+    ended = syrk_tb.u_sink.last_time[trial_first];
+    event_offset = irq_rise_time - HCLK_NS - origin;
+    syrk_tb.note($sformatf("res_last at %0.3f ns, bit 0 set on the hclk edge at %0.3f ns, %0.3f ns later",
+                           ended - origin, event_offset, origin + event_offset - ended));
+    if (origin + event_offset <= ended || origin + event_offset > ended + STATUS_BOUND_NS) begin
+      syrk_tb.fail($sformatf("bit 0 set %0.3f ns after res_last, expected within %0.1f ns",
+                             origin + event_offset - ended, STATUS_BOUND_NS));
+    end
+
+    // W1C of bit 0 meets the end that completes the count: the event wins
+    syrk_tb.phase = "W1C meets a completing panel end";
+    meeting_trial(32'h2, 32'h0, REG_IRQ_STATUS, 32'h1 << IRQ_PANEL);
+    expect_event(1'b1, "IRQ_STATUS bit 0 after a W1C met the completing panel end");
+    if (irq_falls != 0 || irq !== 1'b1) begin
+      syrk_tb.fail($sformatf("irq fell %0d times around a W1C that met the completing panel end", irq_falls));
+    end
+    clear_event();
+    run_panels(1);
+    expect_event(1'b0, "IRQ_STATUS bit 0 one panel after a W1C met the completing end");
+    run_panels(1);
+    expect_event(1'b1, "IRQ_STATUS bit 0 two panels after a W1C met the completing end");
+
+    // W1C of bit 0 meets an end that does not complete the count
+    syrk_tb.phase = "W1C meets a panel end";
+    meeting_trial(32'h3, 32'h0, REG_IRQ_STATUS, 32'h1 << IRQ_PANEL);
+    expect_event(1'b0, "IRQ_STATUS bit 0 after a W1C met a panel end");
+    run_panels(1);
+    expect_event(1'b1, "IRQ_STATUS bit 0 one panel after a W1C met the second end of a count of 3");
+
+    // PANEL_IRQ = 2 written as an end arrives that leaves the old count of 3
+    // short: the end is counted against 3, then the write restarts at 0
+    syrk_tb.phase = "PANEL_IRQ = 2 meets a panel end";
+    meeting_trial(32'h3, 32'h1 << IRQ_PANEL, REG_PANEL_IRQ, 32'h2);
+    expect_event(1'b0, "IRQ_STATUS bit 0 after PANEL_IRQ = 2 met the second end of a count of 3");
+    expect_register(REG_PANEL_IRQ, 32'hFFFF_FFFF, 32'h2, "PANEL_IRQ after its write met a panel end");
+    run_panels(1);
+    expect_event(1'b0, "IRQ_STATUS bit 0 one panel after PANEL_IRQ = 2 met a panel end");
+    run_panels(1);
+    expect_event(1'b1, "IRQ_STATUS bit 0 two panels after PANEL_IRQ = 2 met a panel end");
+
+    // PANEL_IRQ = 3 written as the end arrives that completes the old count of 2
+    syrk_tb.phase = "PANEL_IRQ = 3 meets a completing panel end";
+    meeting_trial(32'h2, 32'h1 << IRQ_PANEL, REG_PANEL_IRQ, 32'h3);
+    expect_event(1'b1, "IRQ_STATUS bit 0 after PANEL_IRQ = 3 met the end that completed the old count");
+    expect_event_edge("PANEL_IRQ = 3 meeting a completing panel end");
+    expect_register(REG_PANEL_IRQ, 32'hFFFF_FFFF, 32'h3, "PANEL_IRQ after its write met a panel end");
+    clear_event();
+    run_panels(2);
+    expect_event(1'b0, "IRQ_STATUS bit 0 two panels after PANEL_IRQ = 3 met a completing end");
+    run_panels(1);
+    expect_event(1'b1, "IRQ_STATUS bit 0 three panels after PANEL_IRQ = 3 met a completing end");
+
+    // a write of 0 meets the completing end: ignored, the old count completes
+    syrk_tb.phase = "PANEL_IRQ = 0 meets a completing panel end";
+    meeting_trial(32'h2, 32'h1 << IRQ_PANEL, REG_PANEL_IRQ, 32'h0);
+    expect_event(1'b1, "IRQ_STATUS bit 0 after a write of 0 met the completing panel end");
+    expect_event_edge("write of 0 meeting a completing panel end");
+    expect_register(REG_PANEL_IRQ, 32'hFFFF_FFFF, 32'h2, "PANEL_IRQ after a write of 0 met a panel end");
+    expect_register(REG_STATUS, 32'h1 << CFG_ERR, 32'h1 << CFG_ERR, "CFG_ERR after a write of 0 met a panel end");
+    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_ERROR, 32'h1 << IRQ_ERROR,
+                    "IRQ_STATUS bit 2 after a write of 0 met a panel end");
+    write_register(REG_STATUS, 32'h1 << CFG_ERR);
+    write_register(REG_IRQ_STATUS, 32'hF);
+    run_panels(1);
+    expect_event(1'b0, "IRQ_STATUS bit 0 one panel after the count completed under a write of 0");
+  endtask
+
+  task automatic prepare();
+    syrk_tb.phase = "panel interrupt coalescing";
+    wait_panels(100000);
+    drop_finished();
+    syrk_tb.load_case("small");
+    if (syrk_tb.panel_rows[SMALL_PANEL] != 8 || syrk_tb.panel_depth[SMALL_PANEL] != 8) begin
+      syrk_tb.fail("panel 0 of the small case is not 8 x 8");
+    end
+    configure_small();
+  endtask
+
+  task automatic run();
+    prepare();
+
+    check_registers();
+    check_decode();
+    check_counts();
+    check_zero_write();
+    check_write_during_count();
+    check_long_count();
+    check_core_reset();
+    check_fabric_reset();
+    check_meetings();
+
+    write_register(REG_IRQ_ENABLE, 32'h0);
+    write_register(REG_IRQ_STATUS, 32'hF);
+    expect_register(REG_STATUS, 32'h0000_001F, 32'h0, "STATUS at the end of the coalescing checks");
+  endtask
+
+  // Several panel ends in one status transfer need two res_last beats less
+  // than 18 clk cycles apart. This run fails while no order of panels that
+  // it tries brings them that close.
+  task automatic run_close_ends();
+    real gap;
+    real closest;
+    prepare();
+    closest = 1.0e9;
+    for (int earlier = 0; earlier < 2; earlier++) begin
+      check_close_ends(earlier, gap);
+      closest = gap < closest ? gap : closest;
+    end
+    if (closest >= 18.0) begin
+      syrk_tb.fail($sformatf("closest res_last beats %0.0f clk cycles apart: several panel ends in one transfer not reached",
+                             closest));
+    end
+  endtask
+
+endmodule
--- a/tb/unit/syrk_regs_tb.sv
+++ b/tb/unit/syrk_regs_tb.sv
@@ -14,7 +14,7 @@
   localparam logic [7:0] ADDRESS_PANELS      = 8'h18;
   localparam logic [7:0] ADDRESS_BIST_RESULT = 8'h1C;
 
-  localparam logic [31:0] ID_VALUE      = 32'h5359_0106;
+  localparam logic [31:0] ID_VALUE      = 32'h5359_0206;
   localparam logic [13:0] DEFAULT_CONFIG = {3'd7, 3'd5, 8'hFF};
 
   localparam int WAIT_LIMIT    = 200;
@@ -396,7 +396,7 @@
     $display("access errors");
     expect_error(1'b0, ADDRESS_SIZE, 3'b000, "byte read");
     expect_error(1'b1, ADDRESS_SIZE, 3'b001, "halfword write");
-    expect_error(1'b0, 8'h20, 3'b010, "unmapped read");
+    expect_error(1'b0, 8'h24, 3'b010, "unmapped read");
     expect_error(1'b1, 8'hFC, 3'b010, "unmapped write");
     expect_error(1'b0, 8'h06, 3'b010, "unaligned read");
     read_expect(ADDRESS_SIZE, 32'h0000_0203, "SIZE after refused accesses");
