// Register block with its clock-domain crossings

module syrk_regs #(
  parameter int C = 6
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_from_fabric_rst_n,
  input  logic        hclk,
  input  logic        fabric_rst_n,
  input  logic        fabric_from_core_rst_n,

  output logic        cfg_valid,
  output logic [2:0]  cfg_ng,
  output logic [2:0]  cfg_kg,
  output logic [7:0]  cfg_tile_en,
  input  logic        busy,
  input  logic        ev_panel_done,
  input  logic        ev_nan,
  input  logic        ev_frame_err,
  input  logic        bist_done,
  input  logic        bist_fail_any,
  input  logic        bist_running,
  input  logic [28:0] bist_result,

  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq
);

  localparam int STATUS_WIDTH = 53;

  logic [2:0]              size_ng;
  logic [2:0]              size_kg;
  logic [7:0]              tile_enable;
  logic                    config_written;
  logic                    config_busy;
  logic                    config_request;
  logic                    config_request_sync;
  logic                    config_acknowledge;
  logic                    config_acknowledge_sync;
  logic                    config_pending;
  logic                    config_send_needed;
  logic                    config_tracking;
  logic                    config_arrived;

  logic [15:0]             panel_count;
  logic                    bist_done_q;
  logic [3:0]              events_now;
  logic [3:0]              events_held;
  logic                    status_request;
  logic                    status_request_sync;
  logic                    status_acknowledge;
  logic                    status_acknowledge_sync;
  logic                    status_pending;
  logic                    status_tracking;
  logic                    status_arrived;
  logic                    status_fresh;
  logic [STATUS_WIDTH-1:0] status_snapshot;
  logic [STATUS_WIDTH-1:0] status_copy;

  // Configuration: fabric side

  assign config_pending = config_request ^ config_acknowledge_sync;
  assign config_busy    = config_pending || config_send_needed;

  // Send after each reset and after each accepted write
  always_ff @(posedge hclk) begin
    if (!fabric_rst_n || !fabric_from_core_rst_n) begin
      config_send_needed <= 1'b1;
    end else if (config_written) begin
      config_send_needed <= 1'b1;
    end else if (!config_pending) begin
      config_send_needed <= 1'b0;
    end
  end

  // Toggle the request. It is cleared only while the core is in reset, when
  // the core side ignores it, and is held through a fabric reset, so that a
  // fabric reset alone cannot make a request.
  always_ff @(posedge hclk) begin
    if (!fabric_from_core_rst_n) begin
      config_request <= 1'b0;
    end else if (fabric_rst_n && config_send_needed && !config_pending) begin
      config_request <= ~config_request;
    end
  end

  syrk_sync #(.STAGES(4)) u_config_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (config_acknowledge),
    .data_out (config_acknowledge_sync)
  );

  // Configuration: core side

  syrk_sync #(.STAGES(4)) u_config_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (config_request),
    .data_out (config_request_sync)
  );

  // Follow the request in every cycle. While either domain is in reset the
  // change is absorbed, which clears the core end of the handshake without
  // acting on it.
  always_ff @(posedge clk) begin
    config_acknowledge <= config_request_sync;
  end

  assign config_tracking = !core_rst_n || !core_from_fabric_rst_n;
  assign config_arrived  = !config_tracking && (config_request_sync != config_acknowledge);

  // Capture the configuration bundle
  always_ff @(posedge clk) begin
    if (config_tracking) begin
      cfg_valid   <= 1'b0;
      cfg_ng      <= 3'd7;
      cfg_kg      <= 3'd5;
      cfg_tile_en <= 8'hFF;
    end else if (config_arrived) begin
      cfg_valid   <= 1'b1;
      cfg_ng      <= size_ng;
      cfg_kg      <= size_kg;
      cfg_tile_en <= tile_enable;
    end
  end

  // Status: core side

  // Count finished panels
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      panel_count <= 16'h0;
    end else if (ev_panel_done) begin
      panel_count <= panel_count + 16'h1;
    end
  end

  // Find the end of a BIST run
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_done_q <= 1'b0;
    end else begin
      bist_done_q <= bist_done;
    end
  end

  assign events_now     = {bist_done && !bist_done_q, ev_frame_err, ev_nan, ev_panel_done};
  assign status_pending = status_request ^ status_acknowledge_sync;

  // Hold events until the next snapshot leaves
  always_ff @(posedge clk) begin
    if (!core_rst_n || !status_pending) begin
      events_held <= 4'h0;
    end else begin
      events_held <= events_held | events_now;
    end
  end

  // Take a snapshot whenever the last one has been acknowledged
  always_ff @(posedge clk) begin
    if (!status_pending) begin
      status_snapshot <= {events_held | events_now, panel_count, bist_result,
                          bist_running, bist_fail_any, bist_done, busy};
    end
  end

  // Toggle the request. It is cleared only while the fabric is in reset and
  // held through a core reset.
  always_ff @(posedge clk) begin
    if (!core_from_fabric_rst_n) begin
      status_request <= 1'b0;
    end else if (core_rst_n && !status_pending) begin
      status_request <= ~status_request;
    end
  end

  syrk_sync #(.STAGES(4)) u_status_acknowledge_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_sync)
  );

  // Status: fabric side

  syrk_sync #(.STAGES(4)) u_status_request_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (status_request),
    .data_out (status_request_sync)
  );

  always_ff @(posedge hclk) begin
    status_acknowledge <= status_request_sync;
  end

  assign status_tracking = !fabric_rst_n || !fabric_from_core_rst_n;
  assign status_arrived  = !status_tracking && (status_request_sync != status_acknowledge);

  // Capture the snapshot
  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      status_copy  <= '0;
      status_fresh <= 1'b0;
    end else begin
      status_fresh <= status_arrived;
      if (status_arrived) begin
        status_copy <= status_snapshot;
      end
    end
  end

  syrk_ahb #(.C(C)) u_ahb (
    .hclk           (hclk),
    .fabric_rst_n   (fabric_rst_n),
    .core_in_reset  (!fabric_from_core_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .size_ng        (size_ng),
    .size_kg        (size_kg),
    .tile_enable    (tile_enable),
    .config_written (config_written),
    .config_busy    (config_busy),
    .status_fresh   (status_fresh),
    .status_events  (status_copy[52:49]),
    .panel_count    (status_copy[48:33]),
    .bist_result    (status_copy[32:4]),
    .bist_running   (status_copy[3]),
    .bist_fail      (status_copy[2]),
    .bist_done      (status_copy[1]),
    .core_busy      (status_copy[0])
  );

endmodule
