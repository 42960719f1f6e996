// Mirror writer

module syrk_mirror
  import syrk_jobs_pkg::*;
#(
  parameter int C = 6
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               final_push,
  input  logic [2:0]         final_ng,
  input  logic [7:0]         final_tiles,
  input  logic [7:0][6:0]    final_job,
  input  logic               final_last,
  output logic               final_done,
  output logic               final_read_enable,
  output logic [6:0]         final_read_address,
  input  logic [2:0][63:0]   final_read_data,

  output logic               res_valid,
  input  logic               res_ready,
  output logic [255:0]       res_data,
  output logic               res_last,
  output logic               panel_done,

  input  logic               bist_sel,
  input  logic               bist_ce,
  input  logic               bist_we,
  input  logic [7:0]         bist_addr,
  input  logic               bist_data,
  input  logic               bist_cmp,
  input  logic               bist_expect,
  input  logic               bist_clear,
  output logic [1:0]         bist_fail
);

  localparam int VALUES = 8 * C;
  localparam int BEATS = (VALUES + 2) / 3;
  localparam int CAPACITY = 16;

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_SELECT,
    READ_LOOKUP,
    READ_PREPARE,
    READ_FILL,
    READ_WAIT,
    READ_ROWS
  } read_state_t;

  typedef enum logic [1:0] {
    SOURCE_NONE,
    SOURCE_ROWS,
    SOURCE_COLUMNS
  } source_t;

  // Pick the lowest set bit
  function automatic logic [2:0] lowest(input logic [7:0] bits);
    lowest = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i])
        lowest = 3'(i);
    end
  endfunction

  // Gearbox credit, updated below
  logic [4:0] base_count;
  logic [4:0] flight_count;
  logic       rows_credit;
  logic       columns_credit;

  assign rows_credit = base_count + flight_count + 5'd3 <= 5'(CAPACITY);
  assign columns_credit = base_count + flight_count + 5'd1 <= 5'(CAPACITY);

  // Walk the sub-blocks of each final descriptor
  read_state_t     read_state;
  logic [2:0]      desc_ng;
  logic [7:0][6:0] desc_job;
  logic            desc_last;
  logic [7:0]      remaining;
  logic [2:0]      tile;
  logic            tile_last;
  job_t            entry;
  logic [7:0]      lane_valid;
  logic [5:0]      lane_outside;
  logic [5:0]      last_value;
  logic [5:0]      fill_lanes;
  logic [2:0]      fill_row;
  logic [3:0]      row_beat;
  logic            fill_buffer;

  logic            columns_pending;
  logic [5:0]      columns_lanes;
  logic [2:0]      columns_row;
  logic            columns_buffer;
  logic            columns_last;

  logic            issue_fill;
  logic            issue_rows;
  logic            issue_columns;
  logic [2:0]      fill_lane;
  logic [5:0]      fill_value;
  logic [2:0]      columns_lane;
  logic            rows_done;
  logic            fill_done;
  logic            columns_done;
  logic [2:0]      rows_mask;
  logic [2:0]      rows_last;
  logic [5:0]      entry_valid;
  logic [5:0]      entry_outside;

  // Find the valid lanes and those outside the row group
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      entry_valid[c] = c < C && entry.valid[c];
      entry_outside[c] = entry_valid[c] && entry.column[c][5:3] != entry.group;
    end
  end

  assign fill_lane = lowest({2'd0, fill_lanes});
  assign fill_value = 6'(int'(fill_row) * C + int'(fill_lane));
  assign fill_done = fill_row == 3'd7 && (fill_lanes & ~(6'(1) << fill_lane)) == 6'd0;
  assign rows_done = row_beat == 4'(BEATS - 1);
  assign columns_lane = lowest({2'd0, columns_lanes});
  assign columns_done = columns_row == 3'd7 && (columns_lanes & ~(6'(1) << columns_lane)) == 6'd0;

  assign issue_fill = read_state == READ_FILL;
  assign issue_rows = read_state == READ_ROWS && rows_credit;
  assign issue_columns = columns_pending && columns_credit;

  // Mark the valid values of a row beat and the stream's last value
  logic [5:0] row_value;
  logic [5:0] row_lane;

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      row_value = 6'd3 * {2'd0, row_beat} + 6'(l);
      row_lane = row_value % 6'(C);
      rows_mask[l] = row_value < 6'(VALUES) && lane_valid[row_lane[2:0]];
      rows_last[l] = row_value < 6'(VALUES) && desc_last && tile_last && lane_outside == 6'd0
                     && row_value == last_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      final_done <= 1'b0;
      fill_buffer <= 1'b0;
      columns_pending <= 1'b0;
    end else begin
      final_done <= 1'b0;

      case (read_state)
        READ_IDLE: begin
          if (final_push)
            read_state <= READ_SELECT;
        end
        READ_SELECT: begin
          read_state <= READ_LOOKUP;
        end
        READ_LOOKUP: begin
          read_state <= READ_PREPARE;
        end
        READ_PREPARE: begin
          read_state <= (entry_outside != 6'd0) ? READ_FILL : READ_WAIT;
        end
        READ_FILL: begin
          if (fill_done)
            read_state <= READ_WAIT;
        end
        READ_WAIT: begin
          if (!columns_pending)
            read_state <= READ_ROWS;
        end
        READ_ROWS: begin
          if (issue_rows && rows_done) begin
            fill_buffer <= !fill_buffer;
            if (remaining == 8'd0) begin
              read_state <= READ_IDLE;
              final_done <= 1'b1;
            end else begin
              read_state <= READ_SELECT;
            end
          end
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase

      // Hand the sub-block's outside columns to the column reader
      if (issue_rows && rows_done && lane_outside != 6'd0)
        columns_pending <= 1'b1;
      else if (issue_columns && columns_done)
        columns_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_state == READ_IDLE && final_push) begin
      desc_ng <= final_ng;
      desc_job <= final_job;
      desc_last <= final_last;
      remaining <= final_tiles;
    end

    if (read_state == READ_SELECT) begin
      tile <= lowest(remaining);
      remaining <= remaining & ~(8'(1) << lowest(remaining));
      tile_last <= (remaining & ~(8'(1) << lowest(remaining))) == 8'd0;
    end

    if (read_state == READ_LOOKUP)
      entry <= job_entry(C, desc_ng, desc_job[tile]);

    if (read_state == READ_PREPARE) begin
      lane_valid <= {2'b00, entry_valid};
      lane_outside <= entry_outside;
      fill_lanes <= entry_outside;
      for (int c = 0; c < C; c++) begin
        if (entry_valid[c])
          last_value <= 6'(7 * C + c);
      end
      fill_row <= 3'd0;
      row_beat <= 4'd0;
    end

    if (issue_fill) begin
      fill_row <= fill_row + 1'b1;
      if (fill_row == 3'd7)
        fill_lanes <= fill_lanes & ~(6'(1) << fill_lane);
    end

    if (issue_rows)
      row_beat <= row_beat + 1'b1;

    if (issue_rows && rows_done && lane_outside != 6'd0) begin
      columns_lanes <= lane_outside;
      columns_row <= 3'd0;
      columns_buffer <= fill_buffer;
      columns_last <= desc_last && tile_last;
    end else if (issue_columns) begin
      columns_row <= columns_row + 1'b1;
      if (columns_row == 3'd7)
        columns_lanes <= columns_lanes & ~(6'(1) << columns_lane);
    end
  end

  // Issue the reads and tag them for the gearbox or the column buffers
  typedef struct packed {
    source_t    source;
    logic [2:0] mask;
    logic [2:0] last;
    logic       buffer;
  } tag_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] select;
    logic       buffer;
    logic [5:0] address;
  } fill_tag_t;

  tag_t            issue_tag;
  tag_t [2:0]      tag;
  fill_tag_t [2:0] fill_tag;
  logic [1:0]      buffer_read_enable;
  logic [5:0]      buffer_read_address;

  always_comb begin
    issue_tag = '0;
    if (issue_rows) begin
      issue_tag.source = SOURCE_ROWS;
      issue_tag.mask = rows_mask;
      issue_tag.last = rows_last;
    end else if (issue_columns) begin
      issue_tag.source = SOURCE_COLUMNS;
      issue_tag.mask = 3'b001;
      issue_tag.last = {2'b00, columns_last && columns_done};
      issue_tag.buffer = columns_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_read_enable <= 1'b0;
      buffer_read_enable <= 2'b00;
      tag <= '0;
      fill_tag <= '0;
    end else begin
      final_read_enable <= issue_rows || issue_fill;
      buffer_read_enable <= issue_columns ? (columns_buffer ? 2'b10 : 2'b01) : 2'b00;
      tag <= {tag[1:0], issue_tag};
      fill_tag <= {fill_tag[1:0], fill_tag_t'{issue_fill, 2'(int'(fill_value) % 3), fill_buffer, {fill_lane, fill_row}}};
    end
  end

  // Load the read addresses only with their read enables
  always_ff @(posedge clk) begin
    if (issue_rows || issue_fill)
      final_read_address <= issue_rows ? {tile, row_beat} : {tile, 4'(int'(fill_value) / 3)};
    if (issue_columns)
      buffer_read_address <= {columns_lane, columns_row};
  end

  // Count the values still on their way to the gearbox
  function automatic logic [4:0] tag_count(input tag_t t);
    tag_count = 5'(t.mask[0]) + 5'(t.mask[1]) + 5'(t.mask[2]);
  endfunction

  assign flight_count = tag_count(tag[0]) + tag_count(tag[1]) + tag_count(tag[2]);

  // Capture the read data
  logic [2:0][63:0] rows_data;
  logic [1:0][63:0] buffer_data;
  logic [63:0]      columns_data;

  // Capture only the reads issued two cycles before, which tags and fill
  // tags mark. Every reader of these registers checks the same tags.
  always_ff @(posedge clk) begin
    if (tag[1].source == SOURCE_ROWS || fill_tag[1].valid)
      rows_data <= final_read_data;
    if (tag[1].source == SOURCE_COLUMNS)
      columns_data <= buffer_data[tag[1].buffer];
  end

  // Fill the column buffers
  logic        fill_write_enable;
  logic        fill_write_buffer;
  logic [5:0]  fill_write_address;
  logic [63:0] fill_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_write_enable <= 1'b0;
    else
      fill_write_enable <= fill_tag[2].valid;
  end

  always_ff @(posedge clk) begin
    if (fill_tag[2].valid) begin
      fill_write_buffer <= fill_tag[2].buffer;
      fill_write_address <= fill_tag[2].address;
      fill_write_data <= final_read_data_select(rows_data, fill_tag[2].select);
    end
  end

  function automatic logic [63:0] final_read_data_select(input logic [2:0][63:0] data, input logic [1:0] select);
    final_read_data_select = (select == 2'd2) ? data[2] : (select == 2'd1) ? data[1] : data[0];
  endfunction

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    syrk_rf_64 u_buffer (
      .clk           (clk),
      .read_enable   (buffer_read_enable[b]),
      .read_address  (buffer_read_address),
      .read_data     (buffer_data[b]),
      .write_enable  (fill_write_enable && fill_write_buffer == 1'(b)),
      .write_address (fill_write_address),
      .write_data    (fill_write_data),
      .bist_sel      (bist_sel),
      .bist_ce       (bist_ce),
      .bist_we       (bist_we),
      .bist_addr     (bist_addr),
      .bist_data     (bist_data),
      .bist_cmp      (bist_cmp),
      .bist_expect   (bist_expect),
      .bist_clear    (bist_clear),
      .bist_fail     (bist_fail[b])
    );
  end

  // Compact the arriving values
  logic [3:0][64:0] arrive_value;
  logic [1:0]       arrive_count;

  always_comb begin
    arrive_value = '0;
    arrive_count = 2'd0;
    if (tag[2].source == SOURCE_COLUMNS) begin
      arrive_value[0] = {tag[2].last[0], columns_data};
      arrive_count = 2'd1;
    end else if (tag[2].source == SOURCE_ROWS) begin
      for (int l = 0; l < 3; l++) begin
        if (tag[2].mask[l]) begin
          arrive_value[arrive_count] = {tag[2].last[l], rows_data[l]};
          arrive_count = arrive_count + 1'b1;
        end
      end
    end
  end

  // Gather four values a beat
  logic [CAPACITY-1:0][64:0] gear_value;
  logic [4:0]                gear_count;
  logic                      gear_pop;
  logic                      out_ready;

  assign gear_pop = gear_count >= 5'd4 && out_ready;
  assign base_count = gear_pop ? gear_count - 5'd4 : gear_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      gear_count <= 5'd0;
    else
      gear_count <= base_count + 5'(arrive_count);
  end

  logic [CAPACITY-1:0][64:0] gear_kept;

  assign gear_kept = gear_pop ? gear_value >> (4 * 65) : gear_value;

  always_ff @(posedge clk) begin
    for (int i = 0; i < CAPACITY; i++) begin
      if (5'(i) < base_count)
        gear_value[i] <= gear_kept[i];
      else if (5'(i) - base_count < 5'(arrive_count))
        gear_value[i] <= arrive_value[2'(5'(i) - base_count)];
    end
  end

  // Send through the skid buffer
  logic [255:0] out_data;

  always_comb begin
    for (int q = 0; q < 4; q++)
      out_data[64*q +: 64] = gear_value[q][63:0];
  end

  syrk_result_skid u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (gear_count >= 5'd4),
    .in_ready  (out_ready),
    .in_data   (out_data),
    .in_last   (gear_value[3][64]),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .res_last  (res_last)
  );

  // Report each panel's last accepted beat
  always_ff @(posedge clk) begin
    if (!rst_n)
      panel_done <= 1'b0;
    else
      panel_done <= res_valid && res_ready && res_last;
  end

  // Check the protocol
  assert property (@(posedge clk) disable iff (!rst_n)
    final_push |-> read_state == READ_IDLE)
    else $error("final descriptor pushed while the mirror still reads the previous one");

  assert property (@(posedge clk) disable iff (!rst_n)
    !(issue_rows && issue_columns))
    else $error("row and column reads issued in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n)
    gear_count <= 5'(CAPACITY))
    else $error("gearbox overflow");

  assert property (@(posedge clk) disable iff (!rst_n)
    gear_count >= 5'd4 |-> !gear_value[0][64] && !gear_value[1][64] && !gear_value[2][64])
    else $error("last value not at the end of a beat");

endmodule
