// SYRK block scheduler

module syrk_sched
  import syrk_pkg::*;
  import syrk_jobs_pkg::*;
#(
  parameter int C = 6
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            panel_begin,
  input  logic            panel_start,
  input  logic [2:0]      panel_ng,
  input  logic [2:0]      panel_kg,
  input  logic [7:0]      panel_tile_en,
  input  logic            panel_id,
  input  logic            load_complete,
  input  logic            panel_done,
  output logic            load_allow,

  input  logic            bist_hold,
  output logic            engine_idle,
  output logic            busy,

  output logic [7:0]      tile_product,
  output logic [2:0]      ctl_kbyte,
  output logic            ctl_half,
  output logic            ctl_first,
  output logic            ctl_shift,
  output logic            ctl_copy,
  output logic [7:0]      row_tiles,
  output logic [7:0]      row_read,
  output logic [7:0][3:0] row_bank,
  output logic [7:0][7:0] row_addr,
  output logic [7:0]      lane_tiles,
  output logic [7:0]      lane_read,
  output logic [7:0][3:0] lane_bank,
  output logic [7:0][7:0] lane_addr,
  output logic [7:0][2:0] lane_index,
  output logic            lane_half,

  output logic            seg_push,
  output logic [2:0]      seg_sigma,
  output logic            seg_panel,
  output logic [2:0]      seg_ng,
  output logic [7:0]      seg_tiles,
  output logic [7:0][6:0] seg_job,
  output logic            seg_last,
  input  logic            seg_drained,

  output logic [7:0]      tile_clk_en
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    SETUP,
    RUN,
    FLUSH
  } state_t;

  typedef struct packed {
    logic [2:0] sigma;
    logic [3:0] diagonal;
    logic [2:0] slice;
    logic [2:0] kgroup;
  } window_t;

  // Edges from the issue register to the tile's drain copy: bank address,
  // access, bank output, two crossbar stages, then five in the tile
  localparam int COPY_DELAY = 10;
  localparam int FLUSH_CYCLES = 8;
  localparam int CLOCK_HOLD = 15;

  // Step a window through kgroup, pair, diagonal and segment
  function automatic window_t window_next(input window_t current, input logic [2:0] kg_last);
    window_t result;
    result = current;
    if (current.kgroup != kg_last) begin
      result.kgroup = current.kgroup + 3'd1;
    end else begin
      result.kgroup = 3'd0;
      if (current.slice != slice_high(current.diagonal)) begin
        result.slice = current.slice + 3'd1;
      end else if (segment_paired(current.sigma) && current.diagonal == segment_diagonal(current.sigma)) begin
        result.diagonal = current.diagonal + 4'd1;
        result.slice = slice_low(current.diagonal + 4'd1);
      end else begin
        result.sigma = (current.sigma == 3'd6) ? 3'd0 : current.sigma + 3'd1;
        result.diagonal = segment_diagonal(result.sigma);
        result.slice = slice_low(result.diagonal);
      end
    end
    return result;
  endfunction

  function automatic window_t window_first();
    window_t result;
    result.sigma = 3'd0;
    result.diagonal = segment_diagonal(3'd0);
    result.slice = slice_low(segment_diagonal(3'd0));
    result.kgroup = 3'd0;
    return result;
  endfunction

  // Panel parameters
  state_t     state;
  logic [2:0] ng;
  logic [2:0] kg_last;
  logic [7:0] tile_en;
  logic       panel;
  logic [6:0] jobs_total;
  logic [5:0] depth;

  assign depth = {kg_last + 3'd1, 3'd0};

  // Job sets for the running and the following sub-round
  logic [7:0]                 current_active;
  logic [7:0][2:0]            current_group;
  logic [7:0][6:0]            current_job;
  logic [7:0][7:0]            current_row_base;
  logic [7:0][7:0]            current_slot_valid;
  logic [7:0][7:0][2:0]       current_slot_lane;
  logic [7:0][7:0][5:0]       current_slot_column;
  logic [7:0][7:0][3:0]       current_slot_base;

  logic [7:0]                 next_active;
  logic [7:0][2:0]            next_group;
  logic [7:0][6:0]            next_job;
  logic [7:0][7:0]            next_row_base;
  logic [7:0][7:0]            next_slot_valid;
  logic [7:0][7:0][2:0]       next_slot_lane;
  logic [7:0][7:0][5:0]       next_slot_column;
  logic [7:0][7:0][3:0]       next_slot_base;
  logic                       next_valid;

  assign next_valid = |next_active;

  // Job loader: table address, table read, slot decode, then the write into the next set
  logic       loader_start;
  logic       loader_busy;
  logic [3:0] loader_tile;
  logic [6:0] job_pointer;
  logic [6:0] round_end;
  logic       loader_assign;
  logic       address_valid;
  logic [2:0] address_tile;
  logic [6:0] address_index;
  logic       rom_valid;
  logic [2:0] rom_tile;
  logic [6:0] rom_index;
  job_t       rom_entry;
  logic       decode_valid;
  logic [2:0] decode_tile;
  logic [6:0] decode_index;
  logic [2:0] decode_group;
  logic [7:0] decode_slot_valid;
  logic [7:0][2:0] decode_slot_lane;
  logic [7:0][5:0] decode_slot_column;
  logic [7:0][3:0] decode_slot_base;

  assign loader_assign = loader_busy && !loader_tile[3] && tile_en[loader_tile[2:0]] && (job_pointer < round_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loader_busy <= 1'b0;
      loader_tile <= 4'd0;
      job_pointer <= 7'd0;
      round_end <= 7'd0;
      address_valid <= 1'b0;
      rom_valid <= 1'b0;
      decode_valid <= 1'b0;
    end else begin
      address_valid <= loader_assign;
      rom_valid <= address_valid;
      decode_valid <= rom_valid;

      // Reset the walk at the start of a panel
      if (state == LOAD && load_complete) begin
        job_pointer <= 7'd0;
        round_end <= (jobs_total < 7'd8) ? jobs_total : 7'd8;
      end

      // Walk the tiles in ascending order, then let the last entry reach the set
      if (loader_start) begin
        loader_busy <= 1'b1;
        loader_tile <= 4'd0;
      end else if (loader_busy) begin
        loader_tile <= loader_tile + 4'd1;
        if (loader_tile == 4'd8 && job_pointer == round_end) begin
          round_end <= (jobs_total - round_end < 7'd8) ? jobs_total : round_end + 7'd8;
        end
        if (loader_tile == 4'd11) begin
          loader_busy <= 1'b0;
        end
        if (loader_assign) begin
          job_pointer <= job_pointer + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (loader_assign) begin
      address_tile <= loader_tile[2:0];
      address_index <= job_pointer;
    end
    if (address_valid) begin
      rom_tile <= address_tile;
      rom_index <= address_index;
      rom_entry <= job_entry(C, ng, address_index);
    end

    // Index the lanes by read slot
    if (rom_valid) begin
      decode_tile <= rom_tile;
      decode_index <= rom_index;
      decode_group <= rom_entry.group;
      decode_slot_valid <= 8'd0;
      for (int lane = 0; lane < C; lane++) begin
        if (rom_entry.valid[lane]) begin
          decode_slot_valid[rom_entry.slot[lane]] <= 1'b1;
          decode_slot_lane[rom_entry.slot[lane]] <= 3'(lane);
          decode_slot_column[rom_entry.slot[lane]] <= rom_entry.column[lane];
          decode_slot_base[rom_entry.slot[lane]] <= a_bank_base(rom_entry.column[lane]);
        end
      end
    end
  end

  // Issue state
  window_t    window0;
  window_t    window1;
  window_t    window2;
  logic       window0_prologue;
  logic       window0_parity;
  logic       window0_first;
  logic       window0_shift;
  logic       window0_copy;
  logic       window0_final;
  logic [3:0] window1_pmod;
  logic [1:0] window1_pdiv;
  logic [3:0] window1_qmod;
  logic [4:0] window1_qdiv;
  logic [2:0] window_cycle;
  logic [7:0] window_slot;
  logic [3:0] q_mod;
  logic [4:0] q_div;
  logic [1:0] outstanding;
  logic [3:0] flush_count;

  logic       copy_cycle;
  logic       swap_pending;
  logic       stalled;
  logic       issue;
  logic       product;
  logic       read_next;
  logic       transition;

  assign copy_cycle = window0_copy && !window0_prologue && (window_cycle == 3'd7);
  assign stalled = copy_cycle && (outstanding != 2'd0);
  assign issue = (state == RUN) && !stalled && !swap_pending;
  assign product = issue && !window0_prologue;
  assign read_next = window0_final;
  assign transition = issue && (window_cycle == 3'd7);

  // Derive the window flags and read positions
  logic       window1_first;
  logic       window1_shift;
  logic       window1_copy;
  logic       window1_final;
  assign window1_first = (window1.diagonal == segment_diagonal(window1.sigma))
                      && (window1.slice == slice_low(window1.diagonal)) && (window1.kgroup == 3'd0);
  assign window1_shift = segment_paired(window1.sigma)
                      && (window1.diagonal == segment_diagonal(window1.sigma) + 4'd1)
                      && (window1.slice == slice_low(window1.diagonal)) && (window1.kgroup == 3'd0);
  assign window1_copy = (window1.diagonal == segment_last_diagonal(window1.sigma))
                     && (window1.slice == slice_high(window1.diagonal)) && (window1.kgroup == kg_last);
  assign window1_final = (window1.sigma == 3'd6) && (window1.kgroup == kg_last);

  // Reduce the read positions of window 2 in two register stages after it
  // changes. Windows last at least eight cycles, so they are ready at the
  // next transition.
  logic [5:0] window2_p;
  logic [5:0] window2_u;
  logic [8:0] window2_q;
  logic [3:0] window2_pmod;
  logic [1:0] window2_pdiv;
  logic [3:0] window2_qmod;
  logic [4:0] window2_qdiv;

  logic [2:1] window2_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window2_fresh <= 2'd0;
    end else begin
      window2_fresh <= {window2_fresh[1], (state == SETUP) || transition};
    end
  end

  always_ff @(posedge clk) begin
    if (window2_fresh[1]) begin
      window2_p <= {3'd0, window2.kgroup} * 6'd7 + {2'd0, window2.diagonal} - {3'd0, window2.slice};
      window2_u <= {3'd0, window2.slice} * {3'd0, kg_last + 3'd1} + {3'd0, window2.kgroup};
    end
  end

  assign window2_q = {window2_u, 3'd0};

  always_ff @(posedge clk) begin
    if (window2_fresh[2]) begin
      window2_pmod <= 4'(window2_p % 6'd12);
      window2_pdiv <= 2'(window2_p / 6'd12);
      window2_qmod <= 4'(window2_q % 9'd12);
      window2_qdiv <= 5'(window2_q / 9'd12);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window0 <= '0;
      window1 <= '0;
      window2 <= '0;
      window0_prologue <= 1'b0;
      window0_parity <= 1'b0;
      window0_first <= 1'b0;
      window0_shift <= 1'b0;
      window0_copy <= 1'b0;
      window0_final <= 1'b0;
      window1_pmod <= 4'd0;
      window1_pdiv <= 2'd0;
      window1_qmod <= 4'd0;
      window1_qdiv <= 5'd0;
      window_cycle <= 3'd0;
      window_slot <= 8'd1;
      q_mod <= 4'd0;
      q_div <= 5'd0;
    end else if (state == SETUP) begin
      // Start with a prologue window that fills lane-buffer half 0
      window0 <= '0;
      window0_prologue <= 1'b1;
      window0_parity <= 1'b1;
      window0_first <= 1'b0;
      window0_shift <= 1'b0;
      window0_copy <= 1'b0;
      window0_final <= 1'b0;
      window1 <= window_first();
      window1_pmod <= 4'd6;
      window1_pdiv <= 2'd0;
      window1_qmod <= 4'd0;
      window1_qdiv <= 5'd0;
      window2 <= window_next(window_first(), kg_last);
      window_cycle <= 3'd0;
      window_slot <= 8'd1;
    end else if (issue) begin
      window_cycle <= window_cycle + 3'd1;
      window_slot <= {window_slot[6:0], window_slot[7]};
      if (window_cycle == 3'd7) begin
        window0 <= window1;
        window0_prologue <= 1'b0;
        window0_parity <= !window0_parity;
        window0_first <= window1_first;
        window0_shift <= window1_shift;
        window0_copy <= window1_copy;
        window0_final <= window1_final;
        window1 <= window2;
        window1_pmod <= window2_pmod;
        window1_pdiv <= window2_pdiv;
        window1_qmod <= window2_qmod;
        window1_qdiv <= window2_qdiv;
        window2 <= window_next(window2, kg_last);
        q_mod <= window1_qmod;
        q_div <= window1_qdiv;
      end else if (q_mod == 4'd11) begin
        q_mod <= 4'd0;
        q_div <= q_div + 5'd1;
      end else begin
        q_mod <= q_mod + 4'd1;
      end
    end
  end

  // Panel life cycle
  logic [1:0] panels_open;
  logic       loader_start_q;
  logic       setup_ready;
  logic       swap;

  // Swap the job sets in a bubble cycle after the sub-round's last issue, so that
  // the wide enable comes from a flop.
  assign setup_ready = (state == SETUP) && !loader_busy && !loader_start_q;
  assign swap = setup_ready || swap_pending;
  assign loader_start = (state == LOAD && load_complete) || swap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loader_start_q <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      loader_start_q <= loader_start;
      swap_pending <= transition && window0_final && next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ng <= 3'd0;
      kg_last <= 3'd0;
      tile_en <= 8'd0;
      panel <= 1'b0;
      jobs_total <= 7'd0;
      flush_count <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (panel_start) begin
            state <= LOAD;
            ng <= panel_ng;
            kg_last <= panel_kg;
            tile_en <= panel_tile_en;
            panel <= panel_id;
            jobs_total <= job_count(C, panel_ng);
          end
        end
        LOAD: begin
          if (load_complete) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          if (setup_ready) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (transition && window0_final && !next_valid) begin
            state <= FLUSH;
            flush_count <= 4'(FLUSH_CYCLES);
          end
        end
        default: begin
          if (flush_count == 4'd0) begin
            state <= IDLE;
          end else begin
            flush_count <= flush_count - 4'd1;
          end
        end
      endcase
    end
  end

  // Move the loaded sub-round into the running set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_active <= 8'd0;
    end else if (swap) begin
      current_active <= next_active;
    end else if (state == IDLE) begin
      current_active <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      current_group <= next_group;
      current_job <= next_job;
      current_row_base <= next_row_base;
      current_slot_valid <= next_slot_valid;
      current_slot_lane <= next_slot_lane;
      current_slot_column <= next_slot_column;
      current_slot_base <= next_slot_base;
    end
  end

  // Fill the following sub-round from the job table, indexed by read slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_active <= 8'd0;
    end else if (loader_start || state == IDLE) begin
      next_active <= 8'd0;
    end else if (decode_valid) begin
      next_active[decode_tile] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_valid) begin
      next_group[decode_tile] <= decode_group;
      next_job[decode_tile] <= decode_index;
      next_row_base[decode_tile] <= {5'd0, decode_group} * 8'd28;
      next_slot_valid[decode_tile] <= decode_slot_valid;
      next_slot_lane[decode_tile] <= decode_slot_lane;
      next_slot_column[decode_tile] <= decode_slot_column;
      next_slot_base[decode_tile] <= decode_slot_base;
    end
  end

  // Build the read requests of the issue cycle
  logic [7:0]      lane_read_next;
  logic [7:0][3:0] lane_bank_next;
  logic [7:0][7:0] lane_addr_next;
  logic [7:0][2:0] lane_index_next;
  logic [7:0][3:0] row_bank_next;
  logic [7:0][7:0] row_addr_next;

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      logic [13:0] current_entry;
      logic [13:0] next_entry;
      logic       set_active;
      logic       slot_valid;
      logic [2:0] lane;
      logic [5:0] column;
      logic [3:0] bank_base;

      // Pick the slot of this window cycle in both sets with the one-hot
      // slot register, then the set, to keep the set select's fan-out small
      current_entry = '0;
      next_entry = '0;
      for (int slot = 0; slot < 8; slot++) begin
        if (window_slot[slot]) begin
          current_entry = current_entry | {current_slot_valid[tile][slot], current_slot_lane[tile][slot],
                                            current_slot_column[tile][slot], current_slot_base[tile][slot]};
          next_entry = next_entry | {next_slot_valid[tile][slot], next_slot_lane[tile][slot],
                                     next_slot_column[tile][slot], next_slot_base[tile][slot]};
        end
      end
      set_active = read_next ? next_active[tile] : current_active[tile];
      {slot_valid, lane, column, bank_base} = read_next ? next_entry : current_entry;

      lane_read_next[tile] = issue && set_active && slot_valid;
      lane_bank_next[tile] = add_mod12(bank_base, window1_pmod);
      lane_addr_next[tile] = {column, window1_pdiv};
      lane_index_next[tile] = lane;
      row_bank_next[tile] = add_mod12({1'b0, current_group[tile]}, q_mod);
      row_addr_next[tile] = current_row_base[tile] + {3'd0, q_div};
    end
  end

  // Register the issue cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_product <= 8'd0;
      ctl_first <= 1'b0;
      ctl_shift <= 1'b0;
      ctl_copy <= 1'b0;
      row_tiles <= 8'd0;
      row_read <= 8'd0;
      lane_tiles <= 8'd0;
      lane_read <= 8'd0;
    end else if (issue || tile_product != 8'd0 || lane_read != 8'd0 || ctl_copy) begin
      tile_product <= product ? current_active : 8'd0;
      ctl_first <= product && window0_first && (window_cycle == 3'd0);
      ctl_shift <= product && window0_shift && (window_cycle == 3'd0);
      ctl_copy <= product && copy_cycle;
      row_tiles <= current_active;
      row_read <= product ? current_active : 8'd0;
      lane_tiles <= read_next ? next_active : current_active;
      lane_read <= lane_read_next;
    end
  end

  // Load the request fields only when they are used, so that synthesis can gate them
  always_ff @(posedge clk) begin
    if (issue) begin
      ctl_kbyte <= window_cycle;
      ctl_half <= window0_parity;
      lane_half <= !window0_parity;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      if (product && current_active[tile]) begin
        row_bank[tile] <= row_bank_next[tile];
        row_addr[tile] <= row_addr_next[tile];
      end
      if (lane_read_next[tile]) begin
        lane_bank[tile] <= lane_bank_next[tile];
        lane_addr[tile] <= lane_addr_next[tile];
        lane_index[tile] <= lane_index_next[tile];
      end
    end
  end

  // Hold the segment descriptor until its drain pass is pushed
  logic [COPY_DELAY-1:0] copy_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_pipe <= '0;
      outstanding <= 2'd0;
    end else begin
      if (ctl_copy || copy_pipe != '0) begin
        copy_pipe <= {copy_pipe[COPY_DELAY-2:0], ctl_copy};
      end
      outstanding <= outstanding + {1'b0, product && copy_cycle} - {1'b0, seg_drained};
    end
  end

  // Keep the descriptor out of reset so that synthesis can gate it. It is
  // read only on seg_push, and its tiles only while a copy is outstanding or
  // in the copy pipe, both of which the reset clears.
  always_ff @(posedge clk) begin
    if (product && copy_cycle) begin
      seg_sigma <= window0.sigma;
      seg_panel <= panel;
      seg_ng <= ng;
      seg_tiles <= current_active;
      seg_job <= current_job;
      seg_last <= !next_valid;
    end
  end

  assign seg_push = copy_pipe[COPY_DELAY-1];

  // Count panels from the first beat to the last result. Both ends count
  // one edge after their beat, so that a panel whose first beat meets the
  // last result of the one before keeps the count above 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      panels_open <= 2'd0;
    end else begin
      panels_open <= panels_open + {1'b0, panel_begin} - {1'b0, panel_done};
    end
  end

  // Report idle only after load_allow has been low long enough for op_ready to fall
  logic [2:0] quiet_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_allow <= 1'b0;
      quiet_count <= 3'd0;
      engine_idle <= 1'b0;
      busy <= 1'b0;
    end else begin
      load_allow <= (state == IDLE) && !panel_start && !bist_hold;
      if (load_allow || panel_start || state != IDLE) begin
        quiet_count <= 3'd0;
      end else if (quiet_count != 3'd7) begin
        quiet_count <= quiet_count + 3'd1;
      end
      engine_idle <= (quiet_count >= 3'd4) && !panel_start && (panels_open == 2'd0) && (outstanding == 2'd0);
      busy <= (state != IDLE) || (panels_open != 2'd0);
    end
  end

  // Keep each tile clocked while it computes or drains, plus the pipeline
  logic [7:0][3:0] clock_hold;
  logic [7:0]      clock_want;

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      clock_want[tile] = ((state == SETUP || state == RUN || state == FLUSH) && (current_active[tile] || next_active[tile]))
                      || ((outstanding != 2'd0 || copy_pipe != '0) && seg_tiles[tile]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_hold <= {TILES{4'(CLOCK_HOLD)}};
      tile_clk_en <= 8'hFF;
    end else if (clock_want != 8'd0 || clock_hold != '0 || tile_clk_en != 8'd0) begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (clock_want[tile]) begin
          clock_hold[tile] <= 4'(CLOCK_HOLD);
        end else if (clock_hold[tile] != 4'd0) begin
          clock_hold[tile] <= clock_hold[tile] - 4'd1;
        end
        tile_clk_en[tile] <= clock_want[tile] || (clock_hold[tile] != 4'd0);
      end
    end
  end

`ifndef SYNTHESIS
  // Check the incremental bank positions against the maps
  always_ff @(posedge clk) begin
    if (rst_n && product) begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (current_active[tile]) begin
          assert (row_bank_next[tile] == t_bank(current_group[tile], window0.slice,
                                                {window0.kgroup, window_cycle}, depth)
                  && row_addr_next[tile] == t_addr(current_group[tile], window0.slice,
                                                   {window0.kgroup, window_cycle}, depth))
            else $error("sched: T read of tile %0d off the map", tile);
        end
      end
    end
    if (rst_n) begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (lane_read_next[tile]) begin
          assert (lane_bank_next[tile] == a_bank(lane_addr_next[tile][7:2], 3'(window1.diagonal - {1'b0, window1.slice}),
                                                 window1.kgroup)
                  && lane_addr_next[tile] == a_addr(lane_addr_next[tile][7:2],
                                                    3'(window1.diagonal - {1'b0, window1.slice}), window1.kgroup))
            else $error("sched: lane read of tile %0d off the map", tile);

          // Compare the lane, slot and column with the job table itself
          begin
            job_t entry;
            logic [2:0] lane;
            entry = job_entry(C, ng, read_next ? next_job[tile] : current_job[tile]);
            lane = lane_index_next[tile];
            assert (int'(lane) < C && entry.valid[lane] && entry.slot[lane] == window_cycle
                    && entry.column[lane] == lane_addr_next[tile][7:2])
              else $error("sched: lane read of tile %0d disagrees with the job table", tile);
          end
        end
      end
    end
  end

  // Check the drain interlock and the loader lead
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (outstanding <= 2'd1)
        else $error("sched: more than one segment copy waiting to drain");
      assert (!(transition && window1_final && loader_busy))
        else $error("sched: next sub-round not loaded before its lane reads");
      assert (!transition || (window2_pmod == 4'(a_bank(6'd0, 3'(window2.diagonal - {1'b0, window2.slice}), window2.kgroup))
                              && window2_qmod == t_bank(3'd0, window2.slice, {window2.kgroup, 3'd0}, depth)
                              && window2_qdiv == 5'(t_addr(3'd0, window2.slice, {window2.kgroup, 3'd0}, depth))))
        else $error("sched: window 2 read positions not settled at a transition");
      assert (window_slot == 8'd1 << window_cycle)
        else $error("sched: slot register out of step with the window cycle");
      assert (!(seg_drained && outstanding == 2'd0 && !(product && copy_cycle)))
        else $error("sched: drain reported with no copy outstanding");
    end
  end
`endif

endmodule
