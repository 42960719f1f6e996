// Operand interface and slicer

module syrk_slicer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 op_valid,
  output logic                 op_ready,
  input  logic [255:0]         op_data,
  input  logic                 op_last,
  input  logic                 cfg_valid,
  input  logic [2:0]           cfg_ng,
  input  logic [2:0]           cfg_kg,
  input  logic [7:0]           cfg_tile_en,
  input  logic                 load_allow,
  output logic                 panel_begin,
  output logic                 panel_start,
  output logic [2:0]           panel_ng,
  output logic [2:0]           panel_kg,
  output logic [7:0]           panel_tile_en,
  output logic                 panel_id,
  output logic                 word_we,
  output logic [5:0]           word_row,
  output logic [2:0]           word_kgroup,
  output logic [6:0][63:0]     word_data,
  output logic                 exp_we,
  output logic                 exp_panel,
  output logic [5:0]           exp_row,
  output logic [10:0]          exp_value,
  output logic                 exp_nan,
  output logic                 load_done,
  output logic                 nan_seen,
  output logic                 frame_err,
  input  logic                 scan_en
);

  localparam int SLOTS = 12;

  // Port stage
  logic         ready_q;
  logic         offered_q;
  logic         valid_q;
  logic [255:0] beat_q;
  logic         last_q;
  logic         input_clock;
  logic         arrived;

  // Beat accounting
  logic [2:0]   held_ng;
  logic [2:0]   held_kg;
  logic [7:0]   held_tile_en;
  logic [9:0]   beats_left;
  logic [5:0]   panel_groups;
  logic [9:0]   panel_beats;
  logic         loading;
  logic         starting;
  logic         final_beat;
  logic [3:0]   beat_index;
  logic [3:0]   next_beat_index;
  logic [SLOTS-1:0] slot_select;
  logic [5:0]   row_index;
  logic [3:0]   row_last_beat;
  logic         row_end;
  logic         flushing;
  logic         flush_end;

  // Row exponent
  logic [10:0]  element_exponent [4];
  logic [3:0]   element_special;
  logic [10:0]  candidate [5];
  logic [4:0]   candidate_valid;
  logic [4:0]   winner;
  logic [10:0]  row_exponent;
  logic         row_special;
  logic [10:0]  exponent_q;
  logic         special_q;

  // Delay line
  logic [255:0] delay_line [SLOTS];
  logic [255:0] delayed_beat;

  // Conversion
  logic         convert_valid;
  logic [5:0]   convert_row;
  logic         convert_last;
  logic [6:0][7:0] slices [4];
  logic         valid_input;
  logic [5:0]   row_input;
  logic [3:0]   beat_input;
  logic         last_input;
  logic         valid_decode;
  logic [5:0]   row_decode;
  logic [3:0]   beat_decode;
  logic         last_decode;
  logic         valid_round;
  logic [5:0]   row_round;
  logic [3:0]   beat_round;
  logic         last_round;
  logic         low_clock;
  logic         high_clock;
  logic [6:0][31:0] low_half;
  logic [6:0][31:0] high_half;

  // Capture the port
  // op_data and op_last go straight into flops. The register is loaded whenever ready
  // is offered, and valid_q qualifies it one cycle later.
  syrk_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    beat_q <= op_data;
    last_q <= op_last;
  end

  always_ff @(posedge clk) begin
    valid_q <= op_valid;
  end

  assign arrived = valid_q && offered_q;

  // Force ready low during reset
  assign op_ready = ready_q && rst_n;

  // Hold the last valid configuration
  // Ready is decided a cycle ahead, so cfg_valid may already be low when the first beat
  // arrives. The panel then takes the last configuration seen with cfg_valid high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_ng <= 3'd0;
      held_kg <= 3'd0;
      held_tile_en <= 8'd0;
    end else if (cfg_valid) begin
      held_ng <= cfg_ng;
      held_kg <= cfg_kg;
      held_tile_en <= cfg_tile_en;
    end
  end

  // Count the panel's beats
  assign panel_groups = (6'(held_ng) + 6'd1) * (6'(held_kg) + 6'd1);
  assign panel_beats = {panel_groups, 4'b0000};
  assign loading = beats_left != 10'd0;
  assign starting = arrived && !loading;
  assign panel_begin = starting;
  assign final_beat = arrived && (beats_left == 10'd1);

  // Decide ready one cycle ahead
  // A beat may still be on the port in this cycle, so ready falls as soon as the beats
  // that may have been taken cover the rest of the panel. No beat is taken that the
  // delay line cannot store in the next cycle, so no skid register is needed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      offered_q <= 1'b0;
    end else begin
      offered_q <= ready_q;
      if (!cfg_valid) begin
        ready_q <= 1'b0;
      end else if (starting) begin
        ready_q <= 1'b1;
      end else if (loading) begin
        ready_q <= beats_left > 10'(arrived) + 10'(ready_q);
      end else begin
        ready_q <= load_allow && !flushing;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= 10'd0;
    end else if (starting) begin
      beats_left <= panel_beats - 10'd1;
    end else if (arrived) begin
      beats_left <= beats_left - 10'd1;
    end
  end

  // Capture the panel's configuration with its first beat
  // panel_id resets to 1, so the first panel after reset has id 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      panel_start <= 1'b0;
      panel_ng <= 3'd0;
      panel_kg <= 3'd0;
      panel_tile_en <= 8'd0;
      panel_id <= 1'b1;
    end else begin
      panel_start <= starting;
      if (starting) begin
        panel_ng <= held_ng;
        panel_kg <= held_kg;
        panel_tile_en <= held_tile_en;
        panel_id <= !panel_id;
      end
    end
  end

  // Check op_last against the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_err <= 1'b0;
    end else begin
      frame_err <= arrived && (last_q != (beats_left == 10'd1));
    end
  end

  // Step through rows and the flush
  // The delay line slot is the beat's position in its row. After the last beat the same
  // counter walks the slots again to flush the last row.
  assign row_last_beat = {panel_kg, 1'b1};
  assign row_end = beat_index == row_last_beat;
  assign flush_end = flushing && row_end;

  always_comb begin
    next_beat_index = beat_index;
    if (flush_end || (arrived && row_end)) begin
      next_beat_index = 4'd0;
    end else if (flushing || arrived) begin
      next_beat_index = beat_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 4'd0;
      row_index <= 6'd0;
      flushing <= 1'b0;
    end else begin
      beat_index <= next_beat_index;
      if (flush_end) begin
        row_index <= 6'd0;
        flushing <= 1'b0;
      end else if (arrived) begin
        if (row_end) begin
          row_index <= row_index + 6'd1;
        end
        flushing <= final_beat;
      end
    end
  end

  // Keep a one-hot copy of the slot for the delay line selects
  // The read multiplexer is 256 bits wide, so decoding the slot ahead of the register keeps
  // the decode and its buffer tree out of the conversion's first stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_select <= SLOTS'(1);
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        slot_select[k] <= next_beat_index == 4'(k);
      end
    end
  end

  // Find the beat's largest exponent and any infinity or NaN
  for (genvar q = 0; q < 4; q++) begin : g_element
    logic [10:0] field;

    assign field = beat_q[64*q+52 +: 11];
    assign element_exponent[q] = (field == 11'd0) ? 11'd1 : field;
    assign element_special[q] = field == 11'h7FF;
  end

  // Merge the beat into its row
  // Every pair of candidates is compared at once and the winner is picked one-hot, so only
  // one comparator lies on the path. Ties go to the lower index.
  assign candidate[0] = exponent_q;
  assign candidate_valid[0] = beat_index != 4'd0;

  for (genvar q = 0; q < 4; q++) begin : g_candidate
    assign candidate[q + 1] = element_exponent[q];
    assign candidate_valid[q + 1] = 1'b1;
  end

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      winner[j] = candidate_valid[j];
      for (int k = 0; k < 5; k++) begin
        if (k < j) begin
          winner[j] = winner[j] && (!candidate_valid[k] || candidate[j] > candidate[k]);
        end else if (k > j) begin
          winner[j] = winner[j] && (!candidate_valid[k] || candidate[j] >= candidate[k]);
        end
      end
    end
  end

  always_comb begin
    row_exponent = 11'd0;
    for (int j = 0; j < 5; j++) begin
      row_exponent = row_exponent | (candidate[j] & {11{winner[j]}});
    end
  end

  assign row_special = (candidate_valid[0] && special_q) || (|element_special);

  always_ff @(posedge clk) begin
    if (arrived) begin
      exponent_q <= row_exponent;
      special_q <= row_special;
    end
  end

  // Publish the row exponent when the row is complete
  // exp_value also holds the previous row's exponent for the conversion of its delayed beats.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_we <= 1'b0;
      nan_seen <= 1'b0;
      exp_row <= 6'd0;
      exp_value <= 11'd0;
      exp_nan <= 1'b0;
    end else begin
      exp_we <= arrived && row_end;
      nan_seen <= arrived && row_end && row_special;
      if (arrived && row_end) begin
        exp_row <= row_index;
        exp_value <= row_exponent;
        exp_nan <= row_special;
      end
    end
  end

  assign exp_panel = panel_id;

  // Store each beat in its row slot
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic slot_clock;

    syrk_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (arrived && slot_select[k]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    logic [255:0] slot_q;

    always_ff @(posedge slot_clock) begin
      slot_q <= beat_q;
    end

    assign delay_line[k] = slot_q;
  end

  // Read the previous row's beat from the slot about to be written
  always_comb begin
    delayed_beat = '0;
    for (int k = 0; k < SLOTS; k++) begin
      delayed_beat = delayed_beat | (delay_line[k] & {256{slot_select[k]}});
    end
  end

  assign convert_valid = flushing || (arrived && (row_index != 6'd0));
  assign convert_row = row_index - 6'd1;
  assign convert_last = flush_end;

  // Convert four elements a cycle
  for (genvar q = 0; q < 4; q++) begin : g_convert
    syrk_convert u_convert (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (scan_en),
      .valid        (convert_valid),
      .element      (delayed_beat[64*q +: 64]),
      .row_exponent (exp_value),
      .slices       (slices[q])
    );
  end

  // Follow the conversion with its row and beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_input <= 1'b0;
      last_input <= 1'b0;
      valid_decode <= 1'b0;
      last_decode <= 1'b0;
      valid_round <= 1'b0;
      last_round <= 1'b0;
    end else begin
      valid_input <= convert_valid;
      last_input <= convert_valid && convert_last;
      valid_decode <= valid_input;
      last_decode <= last_input;
      valid_round <= valid_decode;
      last_round <= last_decode;
    end
  end

  always_ff @(posedge clk) begin
    row_input <= convert_row;
    beat_input <= beat_index;
    row_decode <= row_input;
    beat_decode <= beat_input;
    row_round <= row_decode;
    beat_round <= beat_decode;
  end

  // Pair two beats into seven words
  // The even beat fills bytes 0 to 3 and the odd beat bytes 4 to 7. The low half stays
  // in place until the next even beat, which comes after the odd beat's write.
  syrk_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (valid_round && !beat_round[0]),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  syrk_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (valid_round && beat_round[0]),
    .test_enable (scan_en),
    .gated_clk   (high_clock)
  );

  always_ff @(posedge low_clock) begin
    for (int s = 0; s < 7; s++) begin
      for (int q = 0; q < 4; q++) begin
        low_half[s][8*q +: 8] <= slices[q][s];
      end
    end
  end

  always_ff @(posedge high_clock) begin
    for (int s = 0; s < 7; s++) begin
      for (int q = 0; q < 4; q++) begin
        high_half[s][8*q +: 8] <= slices[q][s];
      end
    end
  end

  for (genvar s = 0; s < 7; s++) begin : g_word
    assign word_data[s] = {high_half[s], low_half[s]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_we <= 1'b0;
      word_row <= 6'd0;
      word_kgroup <= 3'd0;
      load_done <= 1'b0;
    end else begin
      word_we <= valid_round && beat_round[0];
      load_done <= last_round;
      if (valid_round && beat_round[0]) begin
        word_row <= row_round;
        word_kgroup <= beat_round[3:1];
      end
    end
  end

  // Check that the release of rst_n never reaches op_ready
  // ready_q is still low in the cycle in which rst_n rises, so the path from rst_n to
  // op_ready needs no timing at the release. The check waits for two edges in reset,
  // because a simulation from a random start has ready_q high before reset acts.
`ifndef SYNTHESIS
  int reset_edges = 0;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_edges < 2) begin
      reset_edges <= reset_edges + 1;
    end
  end

  assert property (@(posedge clk) reset_edges == 2 && !$past(rst_n) |-> !ready_q)
    else $error("ready_q high in the cycle after reset");
`endif

  // Check the configuration range
  assert property (@(posedge clk) disable iff (!rst_n)
    starting |-> held_kg <= 3'd5)
    else $error("panel started with reserved KG %0d", held_kg);

endmodule
