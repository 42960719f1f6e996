--- a/rtl/syrk_ahb.sv
+++ b/rtl/syrk_ahb.sv
@@ -26,7 +26,7 @@
   input  logic        config_busy,
 
   input  logic        status_fresh,
-  input  logic [3:0]  status_events,
+  input  logic [3:1]  status_events,
   input  logic        core_busy,
   input  logic        bist_done,
   input  logic        bist_fail,
@@ -35,16 +35,17 @@
   input  logic [15:0] panel_count
 );
 
-  localparam logic [2:0] INDEX_ID          = 3'd0;
-  localparam logic [2:0] INDEX_SIZE        = 3'd1;
-  localparam logic [2:0] INDEX_TILE_EN     = 3'd2;
-  localparam logic [2:0] INDEX_STATUS      = 3'd3;
-  localparam logic [2:0] INDEX_IRQ_ENABLE  = 3'd4;
-  localparam logic [2:0] INDEX_IRQ_STATUS  = 3'd5;
-  localparam logic [2:0] INDEX_PANELS      = 3'd6;
-  localparam logic [2:0] INDEX_BIST_RESULT = 3'd7;
+  localparam logic [3:0] INDEX_ID          = 4'd0;
+  localparam logic [3:0] INDEX_SIZE        = 4'd1;
+  localparam logic [3:0] INDEX_TILE_EN     = 4'd2;
+  localparam logic [3:0] INDEX_STATUS      = 4'd3;
+  localparam logic [3:0] INDEX_IRQ_ENABLE  = 4'd4;
+  localparam logic [3:0] INDEX_IRQ_STATUS  = 4'd5;
+  localparam logic [3:0] INDEX_PANELS      = 4'd6;
+  localparam logic [3:0] INDEX_BIST_RESULT = 4'd7;
+  localparam logic [3:0] INDEX_PANEL_IRQ   = 4'd8;
 
-  localparam logic [31:0] ID_VALUE = {16'h5359, 8'h01, 8'(C)};
+  localparam logic [31:0] ID_VALUE = {16'h5359, 8'h02, 8'(C)};
 
   typedef enum logic [2:0] {
     RESPONSE_OKAY,
@@ -57,13 +58,13 @@
   response_t   response;
   logic        data_valid;
   logic        data_write;
-  logic [2:0]  data_index;
+  logic [3:0]  data_index;
   logic        data_error;
   logic [1:0]  hold_history;
   logic        reset_ready;
 
   logic        address_phase;
-  logic [2:0]  address_index;
+  logic [3:0]  address_index;
   logic        address_error;
   logic        address_config;
   logic        write_now;
@@ -72,6 +73,9 @@
   logic        tile_write_bad;
   logic        status_clear;
   logic        irq_clear;
+  logic        panel_irq_write;
+  logic        panel_irq_write_bad;
+  logic        panel_irq_written;
 
   logic        nan_seen;
   logic        frame_error;
@@ -84,11 +88,20 @@
   logic        event_bist;
   logic        event_config_error;
 
+  logic [15:0] panel_irq;
+  logic [15:0] panel_irq_count;
+  logic [15:0] panel_reference;
+  logic        reference_valid;
+  logic [15:0] panels_new;
+  logic [16:0] count_sum;
+  logic        count_reached;
+
   // Decode the address phase
   assign address_phase  = ahb_hsel && ahb_htrans[1] && ahb_hready;
-  assign address_index  = ahb_haddr[4:2];
+  assign address_index  = ahb_haddr[5:2];
   assign address_config = ahb_hwrite && ((address_index == INDEX_SIZE) || (address_index == INDEX_TILE_EN));
-  assign address_error  = (ahb_haddr[7:5] != 3'b000)
+  assign address_error  = (ahb_haddr[7:6] != 2'b00)
+                        || (ahb_haddr[5] && (ahb_haddr[4:2] != 3'b000))
                         || (ahb_haddr[1:0] != 2'b00)
                         || (ahb_hsize != 3'b010)
                         || (core_in_reset && (address_index != INDEX_ID));
@@ -101,6 +114,11 @@
   assign status_clear     = write_now && (data_index == INDEX_STATUS);
   assign irq_clear        = write_now && (data_index == INDEX_IRQ_STATUS);
 
+  // A write of 0 to PANEL_IRQ is refused as one to TILE_EN is
+  assign panel_irq_write     = write_now && (data_index == INDEX_PANEL_IRQ);
+  assign panel_irq_write_bad = ahb_hwdata[15:0] == 16'h0;
+  assign panel_irq_written   = panel_irq_write && !panel_irq_write_bad;
+
   // Step the response state
   always_ff @(posedge hclk) begin
     if (!fabric_rst_n) begin
@@ -124,7 +142,7 @@
       end else if (hold_history == 2'b00) begin
         response   <= RESPONSE_OKAY;
         data_write <= 1'b0;
-        data_index <= 3'd0;
+        data_index <= 4'd0;
         data_error <= 1'b0;
       end
     end else begin
@@ -188,6 +206,7 @@
       size_kg     <= 3'd5;
       tile_enable <= 8'hFF;
       irq_enable  <= 4'h0;
+      panel_irq   <= 16'h1;
     end else if (write_now) begin
       if ((data_index == INDEX_SIZE) && !size_write_bad) begin
         size_ng <= ahb_hwdata[2:0];
@@ -199,6 +218,9 @@
       if (data_index == INDEX_IRQ_ENABLE) begin
         irq_enable <= ahb_hwdata[3:0];
       end
+      if (panel_irq_written) begin
+        panel_irq <= ahb_hwdata[15:0];
+      end
     end
   end
 
@@ -206,12 +228,42 @@
                         && !((data_index == INDEX_SIZE) && size_write_bad)
                         && !((data_index == INDEX_TILE_EN) && tile_write_bad);
 
+  // Follow the core's panel count. It restarts from 0 in a core reset. After
+  // a fabric reset alone its value is unknown, so the first status transfer
+  // only takes it and counts nothing.
+  always_ff @(posedge hclk) begin
+    if (core_in_reset || !fabric_rst_n) begin
+      panel_reference <= 16'h0;
+      reference_valid <= core_in_reset;
+    end else if (status_fresh) begin
+      panel_reference <= panel_count;
+      reference_valid <= 1'b1;
+    end
+  end
+
+  // Count the panels that each status transfer brings
+  assign panels_new    = (status_fresh && reference_valid) ? panel_count - panel_reference : 16'h0;
+  assign count_sum     = {1'b0, panel_irq_count} + {1'b0, panels_new};
+  assign count_reached = status_fresh && (count_sum >= {1'b0, panel_irq});
+
+  // Restart the count once it reaches PANEL_IRQ, dropping the panels past it
+  // in the same transfer. A write of PANEL_IRQ also restarts it, after the
+  // panels of its own cycle have been counted against the old value, so that
+  // the write data stays out of the compare.
+  always_ff @(posedge hclk) begin
+    if (!fabric_rst_n || panel_irq_written || count_reached) begin
+      panel_irq_count <= 16'h0;
+    end else if (status_fresh) begin
+      panel_irq_count <= count_sum[15:0];
+    end
+  end
+
   // Collect the events
-  assign event_panel        = status_fresh && status_events[0];
+  assign event_panel        = count_reached;
   assign event_nan          = status_fresh && status_events[1];
   assign event_frame        = status_fresh && status_events[2];
   assign event_bist         = status_fresh && status_events[3];
-  assign event_config_error = config_write_now && !config_written;
+  assign event_config_error = (config_write_now && !config_written) || (panel_irq_write && panel_irq_write_bad);
 
   // Keep the sticky status bits. An event in the same cycle as a
   // write-one-to-clear wins, so that no event is lost.
@@ -253,6 +305,7 @@
         INDEX_IRQ_STATUS:  ahb_hrdata = {28'h0, irq_status};
         INDEX_PANELS:      ahb_hrdata = {16'h0, panel_count};
         INDEX_BIST_RESULT: ahb_hrdata = {3'h0, bist_result};
+        INDEX_PANEL_IRQ:   ahb_hrdata = {16'h0, panel_irq};
         default:           ahb_hrdata = 32'h0;
       endcase
     end
--- a/rtl/syrk_regs.sv
+++ b/rtl/syrk_regs.sv
@@ -36,7 +36,7 @@
   output logic        irq
 );
 
-  localparam int STATUS_WIDTH = 53;
+  localparam int STATUS_WIDTH = 52;
 
   logic [2:0]              size_ng;
   logic [2:0]              size_kg;
@@ -54,8 +54,8 @@
 
   logic [15:0]             panel_count;
   logic                    bist_done_q;
-  logic [3:0]              events_now;
-  logic [3:0]              events_held;
+  logic [3:1]              events_now;
+  logic [3:1]              events_held;
   logic                    status_request;
   logic                    status_request_sync;
   logic                    status_acknowledge;
@@ -155,13 +155,14 @@
     end
   end
 
-  assign events_now     = {bist_done && !bist_done_q, ev_frame_err, ev_nan, ev_panel_done};
+  // The panel count carries the panel ends, so they need no event bit
+  assign events_now     = {bist_done && !bist_done_q, ev_frame_err, ev_nan};
   assign status_pending = status_request ^ status_acknowledge_sync;
 
   // Hold events until the next snapshot leaves
   always_ff @(posedge clk) begin
     if (!core_rst_n || !status_pending) begin
-      events_held <= 4'h0;
+      events_held <= 3'h0;
     end else begin
       events_held <= events_held | events_now;
     end
@@ -242,7 +243,7 @@
     .config_written (config_written),
     .config_busy    (config_busy),
     .status_fresh   (status_fresh),
-    .status_events  (status_copy[52:49]),
+    .status_events  (status_copy[51:49]),
     .panel_count    (status_copy[48:33]),
     .bist_result    (status_copy[32:4]),
     .bist_running   (status_copy[3]),
