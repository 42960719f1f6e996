// FP64 scale-and-accumulate unit

module syrk_fpacc
  import syrk_pkg::*;
  import syrk_jobs_pkg::*;
#(
  parameter int C = 6
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               seg_push,
  input  logic [2:0]         seg_sigma,
  input  logic               seg_panel,
  input  logic [2:0]         seg_ng,
  input  logic [7:0]         seg_tiles,
  input  logic [7:0][6:0]    seg_job,
  input  logic               seg_last,
  output logic               seg_drained,

  input  logic [7:0]         drn_valid,
  output logic [7:0]         drn_ready,
  input  logic [7:0][95:0]   drn_data,

  input  logic               exp_we,
  input  logic               exp_panel,
  input  logic [5:0]         exp_row,
  input  logic [10:0]        exp_value,
  input  logic               exp_nan,

  output logic               final_push,
  output logic [2:0]         final_ng,
  output logic [7:0]         final_tiles,
  output logic [7:0][6:0]    final_job,
  output logic               final_last,
  input  logic               final_done,
  input  logic               final_read_enable,
  input  logic [6:0]         final_read_address,
  output logic [2:0][63:0]   final_read_data,

  input  logic               bist_sel,
  input  logic               bist_ce,
  input  logic               bist_we,
  input  logic [7:0]         bist_addr,
  input  logic               bist_data,
  input  logic               bist_cmp,
  input  logic               bist_expect,
  input  logic               bist_clear,
  output logic [2:0]         bist_fail
);

  localparam int VALUES = 8 * C;
  localparam int BEATS = (VALUES + 2) / 3;
  localparam int BEAT_BITS = 4;

  // Edges after the drain transfer at which a beat reads its partial, has
  // its sum, and writes the partial back
  localparam int CONVERT_LATENCY = 3;
  localparam int ADD_LATENCY = 8;
  localparam int SCALE_LATENCY = 5;
  localparam int READ_EDGE = CONVERT_LATENCY - 1;
  localparam int SUM_EDGE = CONVERT_LATENCY + ADD_LATENCY;
  localparam int WRITE_EDGE = SUM_EDGE + SCALE_LATENCY + 1;
  localparam int HISTORY = WRITE_EDGE - READ_EDGE - 1;
  localparam int STAGES = WRITE_EDGE;
  localparam int LOOKUP = SUM_EDGE - 4;

  typedef struct packed {
    logic [2:0]      sigma;
    logic            panel;
    logic [2:0]      ng;
    logic [7:0]      tiles;
    logic [7:0][6:0] job;
    logic            last;
  } descriptor_t;

  // Queue the segment descriptors
  descriptor_t queue [2];
  logic [1:0]  queue_count;
  logic        queue_pop;
  descriptor_t head;

  assign head = queue[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(seg_push) - 2'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop)
      queue[0] <= queue[1];
    if (seg_push) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop))
        queue[0] <= '{seg_sigma, seg_panel, seg_ng, seg_tiles, seg_job, seg_last};
      else
        queue[1] <= '{seg_sigma, seg_panel, seg_ng, seg_tiles, seg_job, seg_last};
    end
  end

  // Pass state
  logic            pass_active;
  logic            pass_setup;
  descriptor_t     pass;
  logic [2:0]      tile;
  logic [7:0]      tile_select;
  logic [BEAT_BITS-1:0] beat;
  logic [7:0]      remaining;
  logic            finals_pending;
  logic            transfer;
  logic            last_beat;
  logic            pass_end;
  logic [2:0]      next_tile;
  logic [2:0]      first_tile;
  logic [6:0]      stay_address;
  logic [6:0]      advance_address;
  logic [2:0]      advance_tile;
  logic            stay_hazard;
  logic            advance_hazard;
  logic            pass_start;

  // Pick the lowest tile of a set
  function automatic logic [2:0] lowest(input logic [7:0] tiles);
    lowest = 3'd0;
    for (int t = 7; t >= 0; t--) begin
      if (tiles[t])
        lowest = 3'(t);
    end
  endfunction

  assign transfer = |(drn_ready & drn_valid);
  assign last_beat = beat == BEAT_BITS'(BEATS - 1);
  assign pass_end = transfer && last_beat && remaining == 8'd0;
  assign next_tile = lowest(remaining);
  assign first_tile = lowest(pass.tiles);
  assign pass_start = !pass_active && !pass_setup && queue_count != 2'd0 && (head.sigma != 3'd0 || !finals_pending);
  assign queue_pop = pass_start;

  assign stay_address = {tile, 4'(beat)};
  assign advance_tile = last_beat ? next_tile : tile;
  assign advance_address = last_beat ? {next_tile, 4'd0} : {tile, 4'(beat + 1'b1)};

  // Track the pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_setup <= 1'b0;
      finals_pending <= 1'b0;
      seg_drained <= 1'b0;
      drn_ready <= 8'd0;
    end else begin
      seg_drained <= pass_end;

      pass_setup <= pass_start;
      if (pass_start && head.sigma == 3'd6)
        finals_pending <= 1'b1;

      if (pass_setup)
        pass_active <= 1'b1;
      else if (pass_end)
        pass_active <= 1'b0;

      if (final_done)
        finals_pending <= 1'b0;

      if (!pass_active || pass_end)
        drn_ready <= 8'd0;
      else if (transfer)
        drn_ready <= advance_hazard ? 8'd0 : 8'(1) << advance_tile;
      else
        drn_ready <= stay_hazard ? 8'd0 : 8'(1) << tile;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start)
      pass <= head;

    if (pass_setup) begin
      tile <= first_tile;
      tile_select <= 8'(1) << first_tile;
      remaining <= pass.tiles & ~(8'(1) << first_tile);
      beat <= '0;
    end else if (transfer) begin
      if (last_beat) begin
        tile <= next_tile;
        tile_select <= 8'(1) << next_tile;
        remaining <= remaining & ~(8'(1) << next_tile);
        beat <= '0;
      end else begin
        beat <= beat + 1'b1;
      end
    end
  end

  // Hold the descriptor of the last pass for the mirror
  always_ff @(posedge clk) begin
    if (pass_start && head.sigma == 3'd6) begin
      final_ng <= head.ng;
      final_tiles <= head.tiles;
      final_job <= head.job;
      final_last <= head.last;
    end
  end

  // Carry each beat down the pipeline
  logic [STAGES-1:0]        stage_valid;
  logic [STAGES-1:0][6:0]   stage_address;
  logic [STAGES-1:0][2:0]   stage_sigma;
  logic [STAGES-1:0]        stage_last;
  logic [LOOKUP:0][6:0]     stage_job;
  logic [LOOKUP:0][2:0]     stage_ng;
  logic [LOOKUP+2:0]        stage_panel;
  logic [2:0][31:0]         stage_value;
  logic [95:0]              drain_value;

  // Pick the drained tile's values with the one-hot copy of the tile number
  // The select runs out to the drain ports of all eight tiles, so it leaves
  // the register already decoded.
  always_comb begin
    drain_value = '0;
    for (int t = 0; t < 8; t++)
      drain_value = drain_value | (drn_data[t] & {96{tile_select[t]}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], transfer};
    end
  end

  // Load each position only when a beat enters it. Position 0 loads on any
  // ready bit, which covers every transfer and keeps the tiles' drain valid
  // away from the gate enable. When no beat came, position 0 is not read,
  // because its valid bit stays low.
  logic [STAGES-1:0]      stage_load;
  logic [STAGES-1:0][6:0] address_next;
  logic [STAGES-1:0][2:0] sigma_next;
  logic [STAGES-1:0]      last_next;
  logic [LOOKUP:0][6:0]   job_next;
  logic [LOOKUP:0][2:0]   ng_next;
  logic [LOOKUP+2:0]      panel_next;

  assign stage_load = {stage_valid[STAGES-2:0], |drn_ready};
  assign address_next = {stage_address[STAGES-2:0], stay_address};
  assign sigma_next = {stage_sigma[STAGES-2:0], pass.sigma};
  assign last_next = {stage_last[STAGES-2:0], pass_end};
  assign job_next = {stage_job[LOOKUP-1:0], pass.job[tile]};
  assign ng_next = {stage_ng[LOOKUP-1:0], pass.ng};
  assign panel_next = {stage_panel[LOOKUP+1:0], pass.panel};

  always_ff @(posedge clk) begin
    for (int k = 0; k < STAGES; k++) begin
      if (stage_load[k]) begin
        stage_address[k] <= address_next[k];
        stage_sigma[k] <= sigma_next[k];
        stage_last[k] <= last_next[k];
        if (k <= LOOKUP) begin
          stage_job[k] <= job_next[k];
          stage_ng[k] <= ng_next[k];
        end
        if (k <= LOOKUP + 2)
          stage_panel[k] <= panel_next[k];
      end
    end
    if (stage_load[0])
      stage_value <= drain_value;
  end

  // Check the write-back interlock
  // A beat reads its partial at READ_EDGE and writes it at WRITE_EDGE, so a
  // beat to the same address is held back until the earlier write has landed.
  always_comb begin
    stay_hazard = 1'b0;
    advance_hazard = 1'b0;
    for (int k = 0; k < HISTORY; k++) begin
      if (stage_valid[k] && stage_address[k] == stay_address)
        stay_hazard = 1'b1;
      if (stage_valid[k] && stage_address[k] == advance_address)
        advance_hazard = 1'b1;
    end
  end

  // Look up the row and column of each lane's value
  function automatic logic [5:0] lane_column(input job_t job, input logic [2:0] lane);
    case (lane)
      3'd0: lane_column = job.column[0];
      3'd1: lane_column = job.column[1];
      3'd2: lane_column = job.column[2];
      3'd3: lane_column = job.column[3];
      3'd4: lane_column = job.column[4];
      3'd5: lane_column = job.column[5];
      default: lane_column = 6'd0;
    endcase
  endfunction

  job_t                    entry;
  logic [2:0][2:0]         value_row;
  logic [2:0][2:0]         value_lane;
  logic [2:0][63:0]        row_select;
  logic [2:0][63:0]        column_select;
  logic [5:0][63:0]        exp_read_select;
  logic [1:0][5:0][10:0]   exp_read_exponent;
  logic [1:0][5:0]         exp_read_flag;
  logic [2:0]              scale_apply;
  logic [2:0][12:0]        scale_exponent;
  logic [2:0]              scale_invalid;

  always_ff @(posedge clk) begin
    if (stage_valid[LOOKUP]) begin
      entry <= job_entry(C, stage_ng[LOOKUP], stage_job[LOOKUP]);
      for (int l = 0; l < 3; l++) begin
        value_row[l] <= 3'((3 * int'(stage_address[LOOKUP][3:0]) + l) / C);
        value_lane[l] <= 3'((3 * int'(stage_address[LOOKUP][3:0]) + l) % C);
      end
    end
  end

  // Decode each lane's row and column to a one-hot table select
  always_ff @(posedge clk) begin
    if (stage_valid[LOOKUP+1]) begin
      for (int l = 0; l < 3; l++) begin
        row_select[l] <= 64'(1) << {entry.group, value_row[l]};
        column_select[l] <= 64'(1) << lane_column(entry, value_lane[l]);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      exp_read_select[2*l] = row_select[l];
      exp_read_select[2*l+1] = column_select[l];
    end
  end

  syrk_exp_table #(
    .PORTS (6)
  ) u_exp_table (
    .clk            (clk),
    .write_enable   (exp_we),
    .write_panel    (exp_panel),
    .write_row      (exp_row),
    .write_exponent (exp_value),
    .write_flag     (exp_nan),
    .read_enable    (stage_valid[LOOKUP+2]),
    .read_select    (exp_read_select),
    .read_exponent  (exp_read_exponent),
    .read_flag      (exp_read_flag)
  );

  // Pick the beat's panel and form the scale E_i + E_j - 2152
  // The panel bit is registered once for each read port, in step with the
  // table's read, so that each copy drives twelve multiplexers and no buffer
  // tree stands in front of the adders.
  logic [5:0] panel_pick;

  always_ff @(posedge clk) begin
    if (stage_valid[LOOKUP+2])
      panel_pick <= {6{stage_panel[LOOKUP+2]}};
  end

  always_ff @(posedge clk) begin
    if (stage_valid[LOOKUP+3]) begin
      for (int l = 0; l < 3; l++) begin
        scale_apply[l] <= stage_sigma[LOOKUP+3] == 3'd6;
        scale_exponent[l] <= 13'({2'd0, exp_read_exponent[panel_pick[2*l]][2*l]}
                                 + {2'd0, exp_read_exponent[panel_pick[2*l+1]][2*l+1]} - 13'd2152);
        scale_invalid[l] <= exp_read_flag[panel_pick[2*l]][2*l] || exp_read_flag[panel_pick[2*l+1]][2*l+1];
      end
    end
  end

  // Read the partials, shared with the mirror once the finals are complete
  logic             fp_read_enable;
  logic [6:0]       read_address;
  logic [2:0][63:0] read_data;

  assign fp_read_enable = stage_valid[READ_EDGE-1] && stage_sigma[READ_EDGE-1] != 3'd0;
  assign read_address = final_read_enable ? final_read_address : stage_address[READ_EDGE-1];
  assign final_read_data = read_data;

  // Accumulate three values a cycle
  logic [2:0][63:0] lane_result;
  logic [2:0]       write_enable;

  // Skip the missing values of the last beat
  always_comb begin
    for (int l = 0; l < 3; l++)
      write_enable[l] = stage_valid[STAGES-1] && (3 * int'(stage_address[STAGES-1][3:0]) + l) < VALUES;
  end

  for (genvar l = 0; l < 3; l++) begin : g_lane
    syrk_fp_lane u_lane (
      .clk           (clk),
      .value         (stage_value[l]),
      .weight        (segment_weight(stage_sigma[0])),
      .first         (stage_sigma[0] == 3'd0),
      .partial       (read_data[l]),
      .final_apply   (scale_apply[l]),
      .final_scale   (scale_exponent[l]),
      .final_invalid (scale_invalid[l]),
      .load          (stage_valid[STAGES-2:0]),
      .result        (lane_result[l])
    );

    syrk_rf_128 u_partial (
      .clk           (clk),
      .read_enable   (fp_read_enable || final_read_enable),
      .read_address  (read_address),
      .read_data     (read_data[l]),
      .write_enable  (write_enable[l]),
      .write_address (stage_address[STAGES-1]),
      .write_data    (lane_result[l]),
      .bist_sel      (bist_sel),
      .bist_ce       (bist_ce),
      .bist_we       (bist_we),
      .bist_addr     (bist_addr),
      .bist_data     (bist_data),
      .bist_cmp      (bist_cmp),
      .bist_expect   (bist_expect),
      .bist_clear    (bist_clear),
      .bist_fail     (bist_fail[l])
    );
  end

  // Hand the finished sub-round to the mirror after its last write
  always_ff @(posedge clk) begin
    if (!rst_n)
      final_push <= 1'b0;
    else
      final_push <= stage_valid[STAGES-1] && stage_last[STAGES-1] && stage_sigma[STAGES-1] == 3'd6;
  end

  // Check the protocol
  assert property (@(posedge clk) disable iff (!rst_n)
    !(final_read_enable && fp_read_enable))
    else $error("partial memories read by the mirror and the lanes in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n)
    seg_push |-> queue_count != 2'd2 || queue_pop)
    else $error("segment descriptor pushed into a full queue");

  assert property (@(posedge clk) disable iff (!rst_n)
    seg_push |-> seg_tiles != 8'd0)
    else $error("segment descriptor without tiles");

endmodule
