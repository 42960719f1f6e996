// Behavioural tile for spine benches

module syrk_tile_model #(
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
  output logic [95:0] drn_data
);

  localparam int VALUES = 8 * C;
  localparam int BEATS = (VALUES + 2) / 3;

  typedef struct packed {
    logic       valid;
    logic [2:0] kbyte;
    logic       half;
    logic       first;
    logic       shift;
    logic       copy;
  } control_t;

  control_t                input_control;
  logic                    lane_write;
  logic [2:0]              lane_write_index;
  logic                    lane_write_half;
  logic [C-1:0][1:0][63:0] lane_buffer;
  logic [7:0][7:0]         operand_row;
  logic [C-1:0][7:0]       operand_column;
  control_t                operand_control;
  int                      product [8][C];
  control_t                product_control;
  int                      accumulator [8][C];
  logic                    copy_pending;
  int                      drain [3*BEATS];
  int                      beat;

  // Control register, one edge ahead of the words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_control <= '0;
      lane_write <= 1'b0;
    end else begin
      input_control <= '{ctl_valid, ctl_kbyte, ctl_half, ctl_first, ctl_shift, ctl_copy};
      lane_write <= col_valid;
      lane_write_index <= col_lane;
      lane_write_half <= col_half;
      if (col_valid) begin
        assert (int'(col_lane) < C) else $error("tile model: lane %0d out of range", col_lane);
      end
    end
  end

  // Lane buffer
  always_ff @(posedge clk) begin
    if (lane_write) begin
      lane_buffer[lane_write_index][lane_write_half] <= col_data;
    end
  end

  // Operand register, which reads the lane buffer before this edge's write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_control <= '0;
    end else begin
      operand_control <= input_control;
      operand_row <= row_data;
      for (int lane = 0; lane < C; lane++) begin
        operand_column[lane] <= lane_buffer[lane][input_control.half][8*input_control.kbyte +: 8];
      end
    end
  end

  // Product register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_control <= '0;
    end else begin
      product_control <= operand_control;
      for (int row = 0; row < 8; row++) begin
        for (int lane = 0; lane < C; lane++) begin
          product[row][lane] <= $signed(operand_row[row]) * $signed(operand_column[lane]);
        end
      end
    end
  end

  // Accumulate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_pending <= 1'b0;
    end else begin
      copy_pending <= product_control.valid && product_control.copy;
      if (product_control.valid) begin
        for (int row = 0; row < 8; row++) begin
          for (int lane = 0; lane < C; lane++) begin
            if (product_control.first) begin
              accumulator[row][lane] <= product[row][lane];
            end else if (product_control.shift) begin
              accumulator[row][lane] <= (accumulator[row][lane] <<< 8) + product[row][lane];
            end else begin
              accumulator[row][lane] <= accumulator[row][lane] + product[row][lane];
            end
          end
        end
      end
    end
  end

  // Copy to the drain registers and shift out three values a beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drn_valid <= 1'b0;
      beat <= 0;
    end else if (copy_pending) begin
      assert (!drn_valid) else $error("tile model: copy over an undrained segment");
      for (int value = 0; value < 3 * BEATS; value++) begin
        drain[value] <= (value < VALUES) ? accumulator[value / C][value % C] : 0;
      end
      drn_valid <= 1'b1;
      beat <= 0;
    end else if (drn_valid && drn_ready) begin
      beat <= beat + 1;
      drn_valid <= (beat + 1 < BEATS);
    end
  end

  always_comb begin
    drn_data = '0;
    if (beat < BEATS) begin
      drn_data = {drain[3*beat + 2], drain[3*beat + 1], drain[3*beat]};
    end
  end

endmodule
