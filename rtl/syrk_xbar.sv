// SYRK operand crossbar

module syrk_xbar
  import syrk_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [7:0]              tile_product,
  input  logic [2:0]              ctl_kbyte,
  input  logic                    ctl_half,
  input  logic                    ctl_first,
  input  logic                    ctl_shift,
  input  logic                    ctl_copy,
  input  logic [7:0][3:0]         row_bank,
  input  logic [7:0]              lane_read,
  input  logic [7:0][3:0]         lane_bank,
  input  logic [7:0][2:0]         lane_index,
  input  logic                    lane_half,

  input  logic [BANKS-1:0][63:0]  a_data,
  input  logic [BANKS-1:0][63:0]  t_data,

  output logic [7:0][63:0]        tile_row_data,
  output logic [7:0]              tile_col_valid,
  output logic [7:0][2:0]         tile_col_lane,
  output logic [7:0]              tile_col_half,
  output logic [7:0][63:0]        tile_col_data,
  output logic [7:0]              tile_ctl_valid,
  output logic [7:0][2:0]         tile_ctl_kbyte,
  output logic [7:0]              tile_ctl_half,
  output logic [7:0]              tile_ctl_first,
  output logic [7:0]              tile_ctl_shift,
  output logic [7:0]              tile_ctl_copy
);

  // Select a bank word in the stage that sees the bank output registers, then
  // register it again at the tile edge. One stage cannot cover the distance
  // from the far banks to the far tiles in one core cycle.
  // The tile control leaves one stage ahead of the words, because the tile
  // registers its control and captures the words straight into its operand
  // register and lane buffers.
  localparam int SELECT = 3;
  localparam int DELAY = SELECT + 1;
  localparam int CONTROL = DELAY - 1;

  function automatic logic [BANKS-1:0] one_hot(input logic [3:0] bank);
    logic [BANKS-1:0] result;
    result = '0;
    for (int index = 0; index < BANKS; index++) begin
      result[index] = (bank == 4'(index));
    end
    return result;
  endfunction

  logic [DELAY:1][7:0]        product_pipe;
  logic [CONTROL:1]           first_pipe;
  logic [CONTROL:1]           shift_pipe;
  logic [CONTROL:1]           copy_pipe;
  logic [DELAY:1][7:0]        lane_read_pipe;
  logic [CONTROL:1][2:0]      kbyte_pipe;
  logic [CONTROL:1]           half_pipe;
  logic [CONTROL:1][7:0][2:0] lane_index_pipe;
  logic [CONTROL:1]           lane_half_pipe;
  logic [SELECT-1:1][7:0][3:0] row_bank_pipe;
  logic [SELECT-1:1][7:0][3:0] lane_bank_pipe;
  logic [7:0][BANKS-1:0]      row_select;
  logic [7:0][BANKS-1:0]      lane_select;

  // Load a stage only when a read or product enters it, and clear its flags
  // only while it holds one, so that synthesis can gate the pipeline clocks
  logic [DELAY:1] stage_load;
  logic [DELAY:1] stage_busy;

  always_comb begin
    for (int stage = 1; stage <= DELAY; stage++) begin
      stage_busy[stage] = (product_pipe[stage] != 8'd0) || (lane_read_pipe[stage] != 8'd0);
    end
    stage_load[1] = (tile_product != 8'd0) || (lane_read != 8'd0);
    for (int stage = 2; stage <= DELAY; stage++) begin
      stage_load[stage] = stage_busy[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_pipe <= '0;
      first_pipe <= '0;
      shift_pipe <= '0;
      copy_pipe <= '0;
      lane_read_pipe <= '0;
    end else begin
      if (stage_load[1] || stage_busy[1]) begin
        product_pipe[1] <= tile_product;
        first_pipe[1] <= ctl_first;
        shift_pipe[1] <= ctl_shift;
        copy_pipe[1] <= ctl_copy;
        lane_read_pipe[1] <= lane_read;
      end
      for (int stage = 2; stage <= DELAY; stage++) begin
        if (stage_load[stage] || stage_busy[stage]) begin
          product_pipe[stage] <= product_pipe[stage - 1];
          lane_read_pipe[stage] <= lane_read_pipe[stage - 1];
        end
      end
      for (int stage = 2; stage <= CONTROL; stage++) begin
        if (stage_load[stage] || stage_busy[stage]) begin
          first_pipe[stage] <= first_pipe[stage - 1];
          shift_pipe[stage] <= shift_pipe[stage - 1];
          copy_pipe[stage] <= copy_pipe[stage - 1];
        end
      end
    end
  end

  // Carry the bank numbers, decoded one-hot in the last stage so that the
  // selects of the wide bank multiplexers come straight from flops
  always_ff @(posedge clk) begin
    if (stage_load[1]) begin
      kbyte_pipe[1] <= ctl_kbyte;
      half_pipe[1] <= ctl_half;
      lane_index_pipe[1] <= lane_index;
      lane_half_pipe[1] <= lane_half;
      row_bank_pipe[1] <= row_bank;
      lane_bank_pipe[1] <= lane_bank;
    end
    for (int stage = 2; stage <= CONTROL; stage++) begin
      if (stage_load[stage]) begin
        kbyte_pipe[stage] <= kbyte_pipe[stage - 1];
        half_pipe[stage] <= half_pipe[stage - 1];
        lane_index_pipe[stage] <= lane_index_pipe[stage - 1];
        lane_half_pipe[stage] <= lane_half_pipe[stage - 1];
      end
    end
    for (int stage = 2; stage < SELECT; stage++) begin
      if (stage_load[stage]) begin
        row_bank_pipe[stage] <= row_bank_pipe[stage - 1];
        lane_bank_pipe[stage] <= lane_bank_pipe[stage - 1];
      end
    end
    if (stage_load[SELECT]) begin
      for (int tile = 0; tile < TILES; tile++) begin
        row_select[tile] <= one_hot(row_bank_pipe[SELECT-1][tile]);
        lane_select[tile] <= one_hot(lane_bank_pipe[SELECT-1][tile]);
      end
    end
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic        row_pick_clock;
    logic        col_pick_clock;
    logic        row_clock;
    logic        col_clock;
    logic [63:0] row_pick;
    logic [63:0] col_pick;
    logic [63:0] row_word;
    logic [63:0] col_word;

    // Register the control of each tile on its own, one stage ahead of the words
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_ctl_valid[tile] <= 1'b0;
        tile_ctl_first[tile] <= 1'b0;
        tile_ctl_shift[tile] <= 1'b0;
        tile_ctl_copy[tile] <= 1'b0;
        tile_col_valid[tile] <= 1'b0;
      end else if (stage_busy[CONTROL] || tile_ctl_valid[tile] || tile_col_valid[tile]) begin
        tile_ctl_valid[tile] <= product_pipe[CONTROL][tile];
        tile_ctl_first[tile] <= first_pipe[CONTROL] && product_pipe[CONTROL][tile];
        tile_ctl_shift[tile] <= shift_pipe[CONTROL] && product_pipe[CONTROL][tile];
        tile_ctl_copy[tile] <= copy_pipe[CONTROL] && product_pipe[CONTROL][tile];
        tile_col_valid[tile] <= lane_read_pipe[CONTROL][tile];
      end
    end

    always_ff @(posedge clk) begin
      if (product_pipe[CONTROL][tile]) begin
        tile_ctl_kbyte[tile] <= kbyte_pipe[CONTROL];
        tile_ctl_half[tile] <= half_pipe[CONTROL];
      end
      if (lane_read_pipe[CONTROL][tile]) begin
        tile_col_lane[tile] <= lane_index_pipe[CONTROL][tile];
        tile_col_half[tile] <= lane_half_pipe[CONTROL];
      end
    end

    // Select the T bank of the tile's row group
    syrk_clock_gate u_row_pick_gate (
      .clk         (clk),
      .enable      (product_pipe[SELECT][tile]),
      .test_enable (scan_en),
      .gated_clk   (row_pick_clock)
    );

    always_ff @(posedge row_pick_clock) begin
      logic [63:0] word;
      word = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        word = word | (t_data[bank] & {64{row_select[tile][bank]}});
      end
      row_pick <= word;
    end

    syrk_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (product_pipe[DELAY][tile]),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_word <= row_pick;
    end

    assign tile_row_data[tile] = row_word;

    // Select the A bank of the lane read
    syrk_clock_gate u_col_pick_gate (
      .clk         (clk),
      .enable      (lane_read_pipe[SELECT][tile]),
      .test_enable (scan_en),
      .gated_clk   (col_pick_clock)
    );

    always_ff @(posedge col_pick_clock) begin
      logic [63:0] word;
      word = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        word = word | (a_data[bank] & {64{lane_select[tile][bank]}});
      end
      col_pick <= word;
    end

    syrk_clock_gate u_col_gate (
      .clk         (clk),
      .enable      (lane_read_pipe[DELAY][tile]),
      .test_enable (scan_en),
      .gated_clk   (col_clock)
    );

    always_ff @(posedge col_clock) begin
      col_word <= col_pick;
    end

    assign tile_col_data[tile] = col_word;
  end

`ifndef SYNTHESIS
  // Edges from the issue register, written out rather than taken from the
  // pipeline above so that a change there shows. The bank output registers
  // hold the words of edge 3 (address at edge 1, SRAM access at edge 2).
  localparam int BANK_EDGE = 3;
  localparam int CONTROL_EDGE = 4;
  localparam int WORD_EDGE = 5;

  // Count each tile's products and lane reads in flight, so that no control
  // reaches a tile that the scheduler did not issue
  int products_in_flight [TILES];
  int reads_in_flight [TILES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int tile = 0; tile < TILES; tile++) begin
        products_in_flight[tile] <= 0;
        reads_in_flight[tile] <= 0;
      end
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        products_in_flight[tile] <= products_in_flight[tile] + int'(tile_product[tile]) - int'(tile_ctl_valid[tile]);
        reads_in_flight[tile] <= reads_in_flight[tile] + int'(lane_read[tile]) - int'(tile_col_valid[tile]);
        assert (products_in_flight[tile] >= int'(tile_ctl_valid[tile]) && products_in_flight[tile] <= CONTROL_EDGE)
          else $error("xbar: tile %0d control without an issued product", tile);
        assert (reads_in_flight[tile] >= int'(tile_col_valid[tile]) && reads_in_flight[tile] <= CONTROL_EDGE)
          else $error("xbar: tile %0d lane write without an issued read", tile);
      end
    end
  end

  // Follow every issue cycle to the tile edge in plain shift registers
  // Stage s holds what the issue register held s edges earlier.
  localparam int TRACE = WORD_EDGE;

  logic [TRACE:1][7:0]      trace_product;
  logic [TRACE:1][7:0]      trace_read;
  logic [TRACE:1][7:0][3:0] trace_row_bank;
  logic [TRACE:1][7:0][3:0] trace_lane_bank;
  logic [TRACE:1][7:0][2:0] trace_lane_index;
  logic [TRACE:1]           trace_lane_half;
  logic [TRACE:1][2:0]      trace_kbyte;
  logic [TRACE:1]           trace_half;
  logic [TRACE:1]           trace_first;
  logic [TRACE:1]           trace_shift;
  logic [TRACE:1]           trace_copy;
  logic [7:0][63:0]         trace_row_word [BANK_EDGE+1:TRACE];
  logic [7:0][63:0]         trace_col_word [BANK_EDGE+1:TRACE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trace_product <= '0;
      trace_read <= '0;
    end else begin
      trace_product <= {trace_product[TRACE-1:1], tile_product};
      trace_read <= {trace_read[TRACE-1:1], lane_read};
    end
    trace_row_bank <= {trace_row_bank[TRACE-1:1], row_bank};
    trace_lane_bank <= {trace_lane_bank[TRACE-1:1], lane_bank};
    trace_lane_index <= {trace_lane_index[TRACE-1:1], lane_index};
    trace_lane_half <= {trace_lane_half[TRACE-1:1], lane_half};
    trace_kbyte <= {trace_kbyte[TRACE-1:1], ctl_kbyte};
    trace_half <= {trace_half[TRACE-1:1], ctl_half};
    trace_first <= {trace_first[TRACE-1:1], ctl_first};
    trace_shift <= {trace_shift[TRACE-1:1], ctl_shift};
    trace_copy <= {trace_copy[TRACE-1:1], ctl_copy};
    for (int tile = 0; tile < TILES; tile++) begin
      trace_row_word[BANK_EDGE+1][tile] <= t_data[trace_row_bank[BANK_EDGE][tile]];
      trace_col_word[BANK_EDGE+1][tile] <= a_data[trace_lane_bank[BANK_EDGE][tile]];
    end
    for (int stage = BANK_EDGE + 2; stage <= TRACE; stage++) begin
      trace_row_word[stage] <= trace_row_word[stage - 1];
      trace_col_word[stage] <= trace_col_word[stage - 1];
    end
  end

  // Check the tile ports against the trace
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int tile = 0; tile < TILES; tile++) begin
        assert (tile_ctl_valid[tile] == trace_product[CONTROL_EDGE][tile] && tile_col_valid[tile] == trace_read[CONTROL_EDGE][tile])
          else $error("xbar: tile %0d control not at the port %0d edges after issue", tile, CONTROL_EDGE);
        if (tile_ctl_valid[tile]) begin
          assert (tile_ctl_kbyte[tile] == trace_kbyte[CONTROL_EDGE] && tile_ctl_half[tile] == trace_half[CONTROL_EDGE]
                  && tile_ctl_first[tile] == trace_first[CONTROL_EDGE] && tile_ctl_shift[tile] == trace_shift[CONTROL_EDGE]
                  && tile_ctl_copy[tile] == trace_copy[CONTROL_EDGE])
            else $error("xbar: tile %0d control fields differ from the issue cycle", tile);
        end
        if (tile_col_valid[tile]) begin
          assert (tile_col_lane[tile] == trace_lane_index[CONTROL_EDGE][tile] && tile_col_half[tile] == trace_lane_half[CONTROL_EDGE])
            else $error("xbar: tile %0d lane write fields differ from the issue cycle", tile);
        end
        if (trace_product[TRACE][tile]) begin
          assert (tile_row_data[tile] == trace_row_word[TRACE][tile])
            else $error("xbar: tile %0d row word is not the T bank word of the output register two edges earlier", tile);
        end
        if (trace_read[TRACE][tile]) begin
          assert (tile_col_data[tile] == trace_col_word[TRACE][tile])
            else $error("xbar: tile %0d lane word is not the A bank word of the output register two edges earlier", tile);
        end
      end
    end
  end
`endif

endmodule
