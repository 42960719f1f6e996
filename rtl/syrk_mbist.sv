// March C- memory BIST controller

module syrk_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_request,
  input  logic        engine_idle,
  input  logic [28:0] bist_fail,

  output logic        bist_running,
  output logic        bist_done,
  output logic        bist_fail_any,
  output logic [28:0] bist_result,

  output logic        bist_sel,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_cmp,
  output logic        bist_expect,
  output logic        bist_clear
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [3:0] SETTLE_CYCLES = 4'd4;
  localparam logic [3:0] DRAIN_CYCLES  = 4'd8;

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_WAIT,
    BIST_CLEAR,
    BIST_MARCH,
    BIST_DRAIN
  } bist_state_t;

  bist_state_t state;
  logic        start_sync;
  logic        start_seen;
  logic        start_event;
  logic [3:0]  wait_count;
  logic [2:0]  element;
  logic [7:0]  address_count;
  logic        second_operation;
  logic        single_operation;
  logic        write_operation;
  logic        last_operation;

  // Receive the start request from the TAP
  syrk_sync #(.STAGES(4)) u_start_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (start_request),
    .data_out (start_sync)
  );

  // Follow the request in every cycle and start on its rising edge. An edge
  // seen during a core reset is absorbed. A test reset is not checked here:
  // the TAP holds the request through it, so an edge that arrives then was
  // sent before trst_n and goes ahead.
  always_ff @(posedge clk) begin
    start_seen <= start_sync;
  end

  assign start_event = rst_n && start_sync && !start_seen;

  // Describe the current March operation. Elements 0 and 5 have one
  // operation; 1 to 4 read and then write. Writes take the element parity and
  // reads expect its inverse, which gives w0, r0 w1, r1 w0, r0 w1, r1 w0, r0.
  assign single_operation = (element == 3'd0) || (element == LAST_ELEMENT);
  assign write_operation  = (element == 3'd0) || second_operation;
  assign last_operation   = (element == LAST_ELEMENT) && (address_count == 8'hFF);

  // Step the controller
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= BIST_IDLE;
      wait_count       <= 4'd0;
      element          <= 3'd0;
      address_count    <= 8'd0;
      second_operation <= 1'b0;
      bist_running     <= 1'b0;
      bist_done        <= 1'b0;
      bist_result      <= 29'h0;
    end else begin
      case (state)
        BIST_IDLE: begin
          if (start_event) begin
            state        <= BIST_WAIT;
            wait_count   <= 4'd0;
            bist_running <= 1'b1;
            bist_done    <= 1'b0;
            bist_result  <= 29'h0;
          end
        end

        // Let op_ready fall before trusting engine_idle
        BIST_WAIT: begin
          if (wait_count != SETTLE_CYCLES) begin
            wait_count <= wait_count + 4'd1;
          end else if (engine_idle) begin
            state <= BIST_CLEAR;
          end
        end

        BIST_CLEAR: begin
          state            <= BIST_MARCH;
          element          <= 3'd0;
          address_count    <= 8'd0;
          second_operation <= 1'b0;
        end

        BIST_MARCH: begin
          if (single_operation || second_operation) begin
            second_operation <= 1'b0;
            address_count    <= address_count + 8'd1;
            if (last_operation) begin
              state      <= BIST_DRAIN;
              wait_count <= 4'd0;
            end else if (address_count == 8'hFF) begin
              element <= element + 3'd1;
            end
          end else begin
            second_operation <= 1'b1;
          end
        end

        // Wait for the last compare to land in the wrapper fail flags. Eight
        // cycles cover four bus stages in the top and the four edges inside
        // a wrapper, with no cycle to spare.
        BIST_DRAIN: begin
          if (wait_count != DRAIN_CYCLES) begin
            wait_count <= wait_count + 4'd1;
          end else begin
            state        <= BIST_IDLE;
            bist_running <= 1'b0;
            bist_done    <= 1'b1;
            bist_result  <= bist_fail;
          end
        end

        default: begin
          state <= BIST_IDLE;
        end
      endcase
    end
  end

  assign bist_fail_any = |bist_result;

  // Drive the broadcast bus from flops. Clear is held during reset so that
  // every wrapper starts with its fail flag low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_sel    <= 1'b0;
      bist_ce     <= 1'b0;
      bist_we     <= 1'b0;
      bist_addr   <= 8'h0;
      bist_data   <= 1'b0;
      bist_cmp    <= 1'b0;
      bist_expect <= 1'b0;
      bist_clear  <= 1'b1;
    end else begin
      bist_sel    <= (state == BIST_CLEAR) || (state == BIST_MARCH);
      bist_ce     <= state == BIST_MARCH;
      bist_we     <= (state == BIST_MARCH) && write_operation;
      bist_addr   <= ((element == 3'd3) || (element == 3'd4)) ? ~address_count : address_count;
      bist_data   <= element[0];
      bist_cmp    <= (state == BIST_MARCH) && !write_operation;
      bist_expect <= ~element[0];
      bist_clear  <= state == BIST_CLEAR;
    end
  end

endmodule
