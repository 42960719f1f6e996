// SYRK multiply-accumulate tile

module syrk_tile #(
  parameter int C = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] row_data,

  input  logic        col_valid,
  input  logic [2:0]  col_lane,
  input  logic        col_half,
  input  logic [63:0] col_data,

  input  logic        ctl_valid,
  input  logic [2:0]  ctl_kbyte,
  input  logic        ctl_half,
  input  logic        ctl_first,
  input  logic        ctl_shift,
  input  logic        ctl_copy,

  output logic        drn_valid,
  input  logic        drn_ready,
  output logic [95:0] drn_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // Control stage
  logic        valid_q;
  logic [2:0]  kbyte_q;
  logic        half_q;
  logic        first_q;
  logic        shift_q;
  logic        copy_q;
  logic [C-1:0][1:0] lane_write;

  // Operand stage
  logic [7:0]  row_operand [8];
  logic [7:0]  column_operand [C];
  logic [7:0]  lane_byte [C];
  logic        valid_operand;
  logic        first_operand;
  logic        shift_operand;
  logic        copy_operand;
  logic        operand_clock;

  // Product and accumulate stages
  logic        valid_product;
  logic        copy_product;
  logic        copy_accumulate;
  logic [15:0] product [8][C];
  logic [31:0] accumulator [8][C];
  logic [8*C-1:0][31:0] drain_values;

  // Capture the control word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      copy_q <= 1'b0;
    end else begin
      valid_q <= ctl_valid;
      copy_q <= ctl_valid && ctl_copy;
    end
  end

  // Hold selects and flags without reset, since every use is qualified by valid
  always_ff @(posedge clk) begin
    kbyte_q <= ctl_kbyte;
    half_q <= ctl_half;
    first_q <= ctl_first;
    shift_q <= ctl_shift;
  end

  // Decode the lane write one edge ahead of its word
  // Every lane and half gate then takes its enable straight from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_write <= '0;
    end else begin
      for (int c = 0; c < C; c++) begin
        lane_write[c][0] <= col_valid && (col_lane == 3'(c)) && !col_half;
        lane_write[c][1] <= col_valid && (col_lane == 3'(c)) && col_half;
      end
    end
  end

  // Capture column words in the lane buffers
  for (genvar c = 0; c < C; c++) begin : g_lane
    syrk_lane_buffer u_buffer (
      .clk         (clk),
      .test_enable (scan_en),
      .write       (lane_write[c]),
      .write_data  (col_data),
      .read_half   (half_q),
      .read_byte   (kbyte_q),
      .read_data   (lane_byte[c])
    );
  end

  // Load the operand registers
  // The row operand register is the input register of the row port.
  syrk_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (valid_q),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    for (int r = 0; r < 8; r++) begin
      row_operand[r] <= row_data[8*r +: 8];
    end
    for (int c = 0; c < C; c++) begin
      column_operand[c] <= lane_byte[c];
    end
  end

  // Move control down the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_operand <= 1'b0;
      copy_operand <= 1'b0;
      valid_product <= 1'b0;
      copy_product <= 1'b0;
      copy_accumulate <= 1'b0;
    end else begin
      valid_operand <= valid_q;
      copy_operand <= copy_q;
      valid_product <= valid_operand;
      copy_product <= copy_operand;
      copy_accumulate <= copy_product;
    end
  end

  always_ff @(posedge clk) begin
    first_operand <= first_q;
    shift_operand <= shift_q;
  end

  // Build the array, one clock gate per row and stage
  for (genvar r = 0; r < 8; r++) begin : g_row
    logic product_clock;
    logic accumulate_clock;

    syrk_clock_gate u_product_gate (
      .clk         (clk),
      .enable      (valid_operand),
      .test_enable (scan_en),
      .gated_clk   (product_clock)
    );

    syrk_clock_gate u_accumulate_gate (
      .clk         (clk),
      .enable      (valid_product),
      .test_enable (scan_en),
      .gated_clk   (accumulate_clock)
    );

    for (genvar c = 0; c < C; c++) begin : g_column
      syrk_mac u_mac (
        .product_clock    (product_clock),
        .accumulate_clock (accumulate_clock),
        .row_operand      (row_operand[r]),
        .column_operand   (column_operand[c]),
        .first            (first_operand),
        .shift            (shift_operand),
        .product          (product[r][c]),
        .accumulator      (accumulator[r][c])
      );

      assign drain_values[r*C + c] = accumulator[r][c];
    end
  end

  // Drain the accumulators after the segment's last product
  syrk_tile_drain #(
    .C (C)
  ) u_drain (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .copy         (copy_accumulate),
    .accumulators (drain_values),
    .drn_valid    (drn_valid),
    .drn_ready    (drn_ready),
    .drn_data     (drn_data)
  );

  // Tie scan outputs until the chains are stitched
  assign scan_out = '0;

  // Check the fixed latencies
  // Control sampled at a port edge is in the control register after it, so a
  // product is seen three samples after its control and two after its row word.
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) |-> valid_product == $past(ctl_valid, 3))
    else $error("product valid does not follow ctl_valid by three edges");

  for (genvar r = 0; r < 8; r++) begin : g_check_row
    for (genvar c = 0; c < C; c++) begin : g_check_column
      // Check the row port against the product register
      // Skip lanes whose buffer was never written, which hold unknown
      // operands in a four-state simulation
      assert property (@(posedge clk) disable iff (!rst_n)
        valid_product && !$isunknown($past(column_operand[c], 1)) |-> $signed(product[r][c]) == $signed($past(row_data[8*r +: 8], 2)) * $signed($past(column_operand[c], 1)))
        else $error("row %0d lane %0d: product is not the row word two edges after the port", r, c);

      // Check the lane port for a word written one issue cycle before its use
      // Its write control is at the port one edge ahead of the product's.
      assert property (@(posedge clk) disable iff (!rst_n)
        valid_product && $past(col_valid && col_lane == 3'(c), 4) && $past(col_half, 4) == $past(ctl_half, 3)
        |-> $signed(product[r][c]) == $signed($past(row_data[8*r +: 8], 2)) * $signed($past(8'(col_data >> {ctl_kbyte, 3'b000}), 3)))
        else $error("row %0d lane %0d: product is not the lane word written in the previous cycle", r, c);

      // Check that each valid product is accumulated in one cycle
      // The selects are taken from the ports, four samples before the result.
      assert property (@(posedge clk) disable iff (!rst_n)
        valid_product && !$isunknown({product[r][c], accumulator[r][c]}) |=> accumulator[r][c] == ($past(ctl_first, 4) ? 32'($signed($past(product[r][c])))
                                             : $past(ctl_shift, 4) ? ($past(accumulator[r][c]) << 8) + 32'($signed($past(product[r][c])))
                                             : $past(accumulator[r][c]) + 32'($signed($past(product[r][c])))))
        else $error("row %0d lane %0d: accumulator does not follow the product in one cycle", r, c);
    end
  end

endmodule
