// AHB-Lite register slave

module syrk_ahb #(
  parameter int C = 6
) (
  input  logic        hclk,
  input  logic        fabric_rst_n,
  input  logic        core_in_reset,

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
  output logic        irq,

  output logic [2:0]  size_ng,
  output logic [2:0]  size_kg,
  output logic [7:0]  tile_enable,
  output logic        config_written,
  input  logic        config_busy,

  input  logic        status_fresh,
  input  logic [3:0]  status_events,
  input  logic        core_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic        bist_running,
  input  logic [28:0] bist_result,
  input  logic [15:0] panel_count
);

  localparam logic [2:0] INDEX_ID          = 3'd0;
  localparam logic [2:0] INDEX_SIZE        = 3'd1;
  localparam logic [2:0] INDEX_TILE_EN     = 3'd2;
  localparam logic [2:0] INDEX_STATUS      = 3'd3;
  localparam logic [2:0] INDEX_IRQ_ENABLE  = 3'd4;
  localparam logic [2:0] INDEX_IRQ_STATUS  = 3'd5;
  localparam logic [2:0] INDEX_PANELS      = 3'd6;
  localparam logic [2:0] INDEX_BIST_RESULT = 3'd7;

  localparam logic [31:0] ID_VALUE = {16'h5359, 8'h01, 8'(C)};

  typedef enum logic [2:0] {
    RESPONSE_OKAY,
    RESPONSE_WAIT,
    RESPONSE_ERROR_FIRST,
    RESPONSE_ERROR_LAST,
    RESPONSE_HOLD
  } response_t;

  response_t   response;
  logic        data_valid;
  logic        data_write;
  logic [2:0]  data_index;
  logic        data_error;
  logic [1:0]  hold_history;
  logic        reset_ready;

  logic        address_phase;
  logic [2:0]  address_index;
  logic        address_error;
  logic        address_config;
  logic        write_now;
  logic        config_write_now;
  logic        size_write_bad;
  logic        tile_write_bad;
  logic        status_clear;
  logic        irq_clear;

  logic        nan_seen;
  logic        frame_error;
  logic        config_error;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_status;
  logic        event_panel;
  logic        event_nan;
  logic        event_frame;
  logic        event_bist;
  logic        event_config_error;

  // Decode the address phase
  assign address_phase  = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign address_index  = ahb_haddr[4:2];
  assign address_config = ahb_hwrite && ((address_index == INDEX_SIZE) || (address_index == INDEX_TILE_EN));
  assign address_error  = (ahb_haddr[7:5] != 3'b000)
                        || (ahb_haddr[1:0] != 2'b00)
                        || (ahb_hsize != 3'b010)
                        || (core_in_reset && (address_index != INDEX_ID));

  // Decode the data phase
  assign write_now        = data_valid && data_write && (response == RESPONSE_OKAY);
  assign config_write_now = write_now && ((data_index == INDEX_SIZE) || (data_index == INDEX_TILE_EN));
  assign size_write_bad   = ahb_hwdata[10:8] > 3'd5;
  assign tile_write_bad   = ahb_hwdata[7:0] == 8'h00;
  assign status_clear     = write_now && (data_index == INDEX_STATUS);
  assign irq_clear        = write_now && (data_index == INDEX_IRQ_STATUS);

  // Step the response state
  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      data_valid <= 1'b0;

      // Hold an address phase taken while the reset synchronizer releases.
      // The master idles while hresetn is low, so a transfer seen here was
      // started in the first cycles after hresetn rose. It is answered with
      // wait states once the slave is out of reset. A hold that outlasts the
      // release (two edges, three with a metastable first stage) means that
      // hresetn fell again, and the transfer is dropped. The hold is timed
      // by a history of the last two address phases, not by a count, so
      // that the reset sets the register from any start value, unknown
      // included, within three edges.
      hold_history <= {hold_history[0], address_phase};
      if (address_phase) begin
        response   <= RESPONSE_HOLD;
        data_write <= ahb_hwrite;
        data_index <= address_index;
        data_error <= address_error;
      end else if (hold_history == 2'b00) begin
        response   <= RESPONSE_OKAY;
        data_write <= 1'b0;
        data_index <= 3'd0;
        data_error <= 1'b0;
      end
    end else begin
      hold_history <= 2'b00;
      case (response)
        RESPONSE_HOLD: begin
          if (data_error || (core_in_reset && (data_index != INDEX_ID))) begin
            response <= RESPONSE_ERROR_FIRST;
          end else if (data_write && ((data_index == INDEX_SIZE) || (data_index == INDEX_TILE_EN))
                       && config_busy) begin
            data_valid <= 1'b1;
            response   <= RESPONSE_WAIT;
          end else begin
            data_valid <= 1'b1;
            response   <= RESPONSE_OKAY;
          end
        end
        RESPONSE_WAIT: begin
          if (core_in_reset) begin
            response   <= RESPONSE_ERROR_FIRST;
            data_valid <= 1'b0;
          end else if (!config_busy) begin
            response <= RESPONSE_OKAY;
          end
        end
        RESPONSE_ERROR_FIRST: begin
          response <= RESPONSE_ERROR_LAST;
        end
        default: begin
          data_valid <= 1'b0;
          response   <= RESPONSE_OKAY;
          if (address_phase) begin
            data_write <= ahb_hwrite;
            data_index <= address_index;
            if (address_error) begin
              response <= RESPONSE_ERROR_FIRST;
            end else if (address_config && (config_busy || config_write_now)) begin
              data_valid <= 1'b1;
              response   <= RESPONSE_WAIT;
            end else begin
              data_valid <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // Answer OKAY in a fabric reset from its assertion on, because the
  // response register clears only on an edge. The synchronized reset
  // clears at once and releases on the second edge, so a transfer held on
  // the first edge after the release keeps HREADYOUT low.
  assign reset_ready   = !fabric_rst_n && (response != RESPONSE_HOLD);
  assign ahb_hreadyout = reset_ready || (response == RESPONSE_OKAY) || (response == RESPONSE_ERROR_LAST);
  assign ahb_hresp     = !reset_ready && ((response == RESPONSE_ERROR_FIRST) || (response == RESPONSE_ERROR_LAST));

  // Write the configuration registers
  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      size_ng     <= 3'd7;
      size_kg     <= 3'd5;
      tile_enable <= 8'hFF;
      irq_enable  <= 4'h0;
    end else if (write_now) begin
      if ((data_index == INDEX_SIZE) && !size_write_bad) begin
        size_ng <= ahb_hwdata[2:0];
        size_kg <= ahb_hwdata[10:8];
      end
      if ((data_index == INDEX_TILE_EN) && !tile_write_bad) begin
        tile_enable <= ahb_hwdata[7:0];
      end
      if (data_index == INDEX_IRQ_ENABLE) begin
        irq_enable <= ahb_hwdata[3:0];
      end
    end
  end

  assign config_written = config_write_now
                        && !((data_index == INDEX_SIZE) && size_write_bad)
                        && !((data_index == INDEX_TILE_EN) && tile_write_bad);

  // Collect the events
  assign event_panel        = status_fresh && status_events[0];
  assign event_nan          = status_fresh && status_events[1];
  assign event_frame        = status_fresh && status_events[2];
  assign event_bist         = status_fresh && status_events[3];
  assign event_config_error = config_write_now && !config_written;

  // Keep the sticky status bits. An event in the same cycle as a
  // write-one-to-clear wins, so that no event is lost.
  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      nan_seen     <= 1'b0;
      frame_error  <= 1'b0;
      config_error <= 1'b0;
      irq_status   <= 4'h0;
    end else begin
      nan_seen     <= (nan_seen && !(status_clear && ahb_hwdata[1])) || event_nan;
      frame_error  <= (frame_error && !(status_clear && ahb_hwdata[2])) || event_frame;
      config_error <= (config_error && !(status_clear && ahb_hwdata[3])) || event_config_error;
      irq_status   <= (irq_status & ~(irq_clear ? ahb_hwdata[3:0] : 4'h0))
                    | {event_bist, event_frame || event_config_error, event_nan, event_panel};
    end
  end

  // Drive the interrupt from a flop
  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // Select the read data
  always_comb begin
    ahb_hrdata = 32'h0;
    if (data_valid && !data_write && (response == RESPONSE_OKAY)) begin
      case (data_index)
        INDEX_ID:          ahb_hrdata = ID_VALUE;
        INDEX_SIZE:        ahb_hrdata = {21'h0, size_kg, 5'h0, size_ng};
        INDEX_TILE_EN:     ahb_hrdata = {24'h0, tile_enable};
        INDEX_STATUS:      ahb_hrdata = {21'h0, bist_running, bist_fail, bist_done, 3'h0,
                                         config_busy, config_error, frame_error, nan_seen, core_busy};
        INDEX_IRQ_ENABLE:  ahb_hrdata = {28'h0, irq_enable};
        INDEX_IRQ_STATUS:  ahb_hrdata = {28'h0, irq_status};
        INDEX_PANELS:      ahb_hrdata = {16'h0, panel_count};
        INDEX_BIST_RESULT: ahb_hrdata = {3'h0, bist_result};
        default:           ahb_hrdata = 32'h0;
      endcase
    end
  end

endmodule
