// SYRK operand banks and transposer

module syrk_banks
  import syrk_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    panel_start,
  input  logic [2:0]              panel_ng,
  input  logic [2:0]              panel_kg,
  input  logic                    word_we,
  input  logic [5:0]              word_row,
  input  logic [2:0]              word_kgroup,
  input  logic [6:0][63:0]        word_data,
  input  logic                    load_done,
  output logic                    load_complete,

  input  logic [7:0]              row_tiles,
  input  logic [7:0]              row_read,
  input  logic [7:0][3:0]         row_bank,
  input  logic [7:0][7:0]         row_addr,
  input  logic [7:0]              lane_tiles,
  input  logic [7:0]              lane_read,
  input  logic [7:0][3:0]         lane_bank,
  input  logic [7:0][7:0]         lane_addr,

  output logic [BANKS-1:0][63:0]  a_data,
  output logic [BANKS-1:0][63:0]  t_data,

  input  logic                    bist_sel,
  input  logic                    bist_ce,
  input  logic                    bist_we,
  input  logic [7:0]              bist_addr,
  input  logic                    bist_data,
  input  logic                    bist_cmp,
  input  logic                    bist_expect,
  input  logic                    bist_clear,
  output logic [2*BANKS-1:0]      bist_fail
);

  function automatic logic [3:0] sub_mod12(input logic [3:0] left, input logic [3:0] right);
    return (left >= right) ? left - right : 4'(left + 4'd12 - right);
  endfunction

  // Panel size
  logic [2:0] ng;
  logic [2:0] kg_last;
  logic [5:0] depth;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ng <= 3'd0;
      kg_last <= 3'd0;
    end else if (panel_start) begin
      ng <= panel_ng;
      kg_last <= panel_kg;
    end
  end

  assign depth = {kg_last + 3'd1, 3'd0};

  // Register the slicer's word event, then its bank position. The data register
  // is read in the second stage, which is safe because the slicer leaves at least
  // one idle cycle between word events.
  logic              load_valid;
  logic [5:0]        load_row;
  logic [2:0]        load_kgroup;
  logic [6:0][63:0]  load_data;
  logic              load_clock;
  logic              store_valid;
  logic [5:0]        store_row;
  logic [2:0]        store_kgroup;
  logic [3:0]        load_base;
  logic [3:0]        load_pmod;
  logic [1:0]        load_pdiv;

  syrk_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (word_we),
    .test_enable (scan_en),
    .gated_clk   (load_clock)
  );

  always_ff @(posedge load_clock) begin
    load_data <= word_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      load_valid <= word_we;
      store_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_we) begin
      load_row <= word_row;
      load_kgroup <= word_kgroup;
      load_base <= a_bank(word_row, 3'd0, word_kgroup);
      load_pmod <= 4'(({3'd0, word_kgroup} * 6'd7) % 6'd12);
      load_pdiv <= 2'(({3'd0, word_kgroup} * 6'd7) / 6'd12);
    end
    if (load_valid) begin
      store_row <= load_row;
      store_kgroup <= load_kgroup;
    end
  end


  // Count complete row groups
  logic [3:0] groups_ready;
  logic       load_done_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || panel_start) begin
      groups_ready <= 4'd0;
      load_done_seen <= 1'b0;
    end else begin
      if (store_valid && store_row[2:0] == 3'd7 && store_kgroup == kg_last) begin
        groups_ready <= groups_ready + 4'd1;
      end
      if (load_done) begin
        load_done_seen <= 1'b1;
      end
    end
  end

  // Step the transposer through slice (outer) and k-group (inner) of each complete
  // group. In this order p = 7*kg + s steps by 7 and q = s*K + 8*kg steps by 8, so
  // both bank maps follow from counters.
  logic       transpose_all;
  logic [2:0] transpose_group;
  logic [2:0] transpose_slice;
  logic [2:0] transpose_kgroup;
  logic [3:0] transpose_pmod;
  logic [1:0] transpose_pdiv;
  logic [3:0] transpose_qmod;
  logic [4:0] transpose_qdiv;
  logic       transpose_issue;
  logic       transpose_last;

  assign transpose_issue = !transpose_all && ({1'b0, transpose_group} < groups_ready) && !load_valid;
  assign transpose_last = (transpose_slice == 3'd6) && (transpose_kgroup == kg_last);

  always_ff @(posedge clk) begin
    if (!rst_n || panel_start) begin
      transpose_all <= 1'b0;
      transpose_group <= 3'd0;
      transpose_slice <= 3'd0;
      transpose_kgroup <= 3'd0;
      transpose_pmod <= 4'd0;
      transpose_pdiv <= 2'd0;
      transpose_qmod <= 4'd0;
      transpose_qdiv <= 5'd0;
    end else if (transpose_issue) begin
      if (transpose_last) begin
        transpose_group <= transpose_group + 3'd1;
        transpose_all <= (transpose_group == ng);
        transpose_slice <= 3'd0;
        transpose_kgroup <= 3'd0;
        transpose_pmod <= 4'd0;
        transpose_pdiv <= 2'd0;
        transpose_qmod <= 4'd0;
        transpose_qdiv <= 5'd0;
      end else begin
        if (transpose_kgroup == kg_last) begin
          transpose_kgroup <= 3'd0;
          transpose_slice <= transpose_slice + 3'd1;
          transpose_pmod <= {1'b0, transpose_slice + 3'd1};
          transpose_pdiv <= 2'd0;
        end else begin
          transpose_kgroup <= transpose_kgroup + 3'd1;
          transpose_pmod <= add_mod12(transpose_pmod, 4'd7);
          transpose_pdiv <= transpose_pdiv + {1'b0, transpose_pmod >= 4'd5};
        end
        transpose_qmod <= add_mod12(transpose_qmod, 4'd8);
        transpose_qdiv <= transpose_qdiv + {4'd0, transpose_qmod >= 4'd4};
      end
    end
  end

  // Keep the A bank of each of the group's eight rows in registers, stepped with
  // the counters, to keep the map arithmetic off the bank address path
  logic [7:0][3:0] transpose_row_base;
  logic [7:0][3:0] transpose_row_bank;

  // Set them at panel_start alone, without the core reset, so that synthesis
  // can gate them. The transposer reads them only on an issue, and no issue
  // comes before a panel starts because groups_ready is cleared by the reset.
  always_ff @(posedge clk) begin
    if (panel_start) begin
      for (int row = 0; row < 8; row++) begin
        transpose_row_base[row] <= 4'(row);
        transpose_row_bank[row] <= 4'(row);
      end
    end else if (transpose_issue) begin
      for (int row = 0; row < 8; row++) begin
        if (transpose_last) begin
          transpose_row_base[row] <= a_bank_base({transpose_group + 3'd1, 3'(row)});
          transpose_row_bank[row] <= a_bank_base({transpose_group + 3'd1, 3'(row)});
        end else if (transpose_kgroup == kg_last) begin
          transpose_row_bank[row] <= add_mod12(transpose_row_base[row], {1'b0, transpose_slice + 3'd1});
        end else begin
          transpose_row_bank[row] <= add_mod12(transpose_row_bank[row], 4'd7);
        end
      end
    end
  end

  // Register the transposer's read of each bank
  logic [BANKS-1:0]      transpose_request;
  logic [BANKS-1:0][7:0] transpose_request_address;

  // Gate the request flags here, because their enable includes the core
  // reset. Synthesis gates no enable that takes the reset, whose scan bypass
  // reaches it from a port in test mode.
  logic request_clock;

  syrk_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (!rst_n || transpose_issue || transpose_request != '0),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (!rst_n) begin
      transpose_request <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        transpose_request[bank] <= 1'b0;
        for (int row = 0; row < 8; row++) begin
          if (transpose_issue && transpose_row_bank[row] == 4'(bank)) begin
            transpose_request[bank] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transpose_issue) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int row = 0; row < 8; row++) begin
          if (transpose_row_bank[row] == 4'(bank)) begin
            transpose_request_address[bank] <= {transpose_group, 3'(row), transpose_pdiv};
          end
        end
      end
    end
  end

  // Follow the transposer reads to the bank output registers
  logic [4:1]           transpose_valid_pipe;
  logic [3:1][7:0][3:0] transpose_bank_pipe;
  logic [4:1][3:0]      transpose_base_pipe;
  logic [4:1][7:0]      transpose_address_pipe;
  logic [4:1][3:0]      transpose_qmod_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transpose_valid_pipe <= '0;
    end else if (transpose_issue || transpose_valid_pipe != '0) begin
      transpose_valid_pipe <= {transpose_valid_pipe[3:1], transpose_issue};
    end
  end

  // Load each stage only behind a transposer read, so that synthesis can gate it
  always_ff @(posedge clk) begin
    if (transpose_issue) begin
      transpose_bank_pipe[1] <= transpose_row_bank;
      transpose_base_pipe[1] <= add_mod12({1'b0, transpose_group}, transpose_qmod);
      transpose_address_pipe[1] <= {5'd0, transpose_group} * 8'd28 + {3'd0, transpose_qdiv};
      transpose_qmod_pipe[1] <= transpose_qmod;
    end
    for (int stage = 2; stage <= 4; stage++) begin
      if (transpose_valid_pipe[stage - 1]) begin
        if (stage <= 3) begin
          transpose_bank_pipe[stage] <= transpose_bank_pipe[stage - 1];
        end
        transpose_base_pipe[stage] <= transpose_base_pipe[stage - 1];
        transpose_address_pipe[stage] <= transpose_address_pipe[stage - 1];
        transpose_qmod_pipe[stage] <= transpose_qmod_pipe[stage - 1];
      end
    end
  end

  // Gather the eight row words, with one-hot selects decoded a stage early
  logic [7:0][BANKS-1:0] gather_select;
  logic [7:0][63:0]      gather_word;
  logic                  gather_valid;
  logic                  gather_clock;

  always_ff @(posedge clk) begin
    if (transpose_valid_pipe[3]) begin
      for (int row = 0; row < 8; row++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          gather_select[row][bank] <= (transpose_bank_pipe[3][row] == 4'(bank));
        end
      end
    end
  end

  syrk_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (transpose_valid_pipe[4]),
    .test_enable (scan_en),
    .gated_clk   (gather_clock)
  );

  always_ff @(posedge gather_clock) begin
    for (int row = 0; row < 8; row++) begin
      logic [63:0] word;
      word = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        word = word | (a_data[bank] & {64{gather_select[row][bank]}});
      end
      gather_word[row] <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= transpose_valid_pipe[4];
    end
  end

  // Register the T word and address that each T bank takes
  logic [BANKS-1:0]       gather_hit;
  logic [BANKS-1:0][7:0]  gather_offset;
  logic [BANKS-1:0][7:0]  gather_address;

  logic hit_clock;

  syrk_clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (!rst_n || transpose_valid_pipe[4] || gather_hit != '0),
    .test_enable (scan_en),
    .gated_clk   (hit_clock)
  );

  always_ff @(posedge hit_clock) begin
    if (!rst_n) begin
      gather_hit <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        gather_hit[bank] <= transpose_valid_pipe[4] && (sub_mod12(4'(bank), transpose_base_pipe[4]) < 4'd8);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transpose_valid_pipe[4]) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [3:0] offset;
        offset = sub_mod12(4'(bank), transpose_base_pipe[4]);
        gather_offset[bank] <= 8'd1 << offset[2:0];
        gather_address[bank] <= transpose_address_pipe[4]
                              + {7'd0, ({1'b0, transpose_qmod_pipe[4]} + {1'b0, offset}) >= 5'd12};
      end
    end
  end

  // Transpose the 8x8 bytes: T word for k offset r2 takes byte r2 of every row
  logic [7:0][63:0] transposed_word;

  always_comb begin
    for (int offset = 0; offset < 8; offset++) begin
      for (int row = 0; row < 8; row++) begin
        transposed_word[offset][8*row +: 8] = gather_word[row][8*offset +: 8];
      end
    end
  end

  // Report the end of the load once every T word has reached its bank
  logic complete_sent;
  logic transpose_busy;
  logic t_write_pending;

  assign transpose_busy = (transpose_valid_pipe != '0) || gather_valid || t_write_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || panel_start) begin
      complete_sent <= 1'b0;
      load_complete <= 1'b0;
    end else begin
      load_complete <= 1'b0;
      if (load_done_seen && transpose_all && !transpose_busy && !complete_sent) begin
        load_complete <= 1'b1;
        complete_sent <= 1'b1;
      end
    end
  end

  // Bank address, control and write data registers
  logic [BANKS-1:0]       a_ce;
  logic [BANKS-1:0]       a_we;
  logic [BANKS-1:0][7:0]  a_address;
  logic [BANKS-1:0][63:0] a_write_data;
  logic [BANKS-1:0]       a_read_done;
  logic [BANKS-1:0][63:0] a_read_data;
  logic [BANKS-1:0]       a_legal;

  logic [BANKS-1:0]       t_ce;
  logic [BANKS-1:0]       t_we;
  logic [BANKS-1:0][7:0]  t_address;
  logic [BANKS-1:0][63:0] t_write_data;
  logic [BANKS-1:0]       t_read_done;
  logic [BANKS-1:0][63:0] t_read_data;
  logic [BANKS-1:0]       t_legal;

  // Clock the bank control flops only around accesses and in reset
  logic a_active;
  logic t_active;
  logic a_control_clock;
  logic t_control_clock;

  assign a_active = store_valid || (transpose_request != '0) || (lane_read != 8'd0)
                 || (a_ce != '0) || (a_read_done != '0);
  assign t_active = (gather_hit != '0) || (row_read != 8'd0) || (t_ce != '0) || (t_read_done != '0);

  syrk_clock_gate u_a_control_gate (
    .clk         (clk),
    .enable      (!rst_n || a_active),
    .test_enable (scan_en),
    .gated_clk   (a_control_clock)
  );

  syrk_clock_gate u_t_control_gate (
    .clk         (clk),
    .enable      (!rst_n || t_active),
    .test_enable (scan_en),
    .gated_clk   (t_control_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_write_pending <= 1'b0;
    end else begin
      t_write_pending <= gather_valid;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_a
    logic [3:0]  store_offset;
    logic [1:0]  store_pdiv;
    logic        store_hit;
    logic [6:0]  store_select;
    logic [7:0]  store_address;
    logic        write_hit;
    logic [7:0]  write_address;
    logic        transpose_hit;
    logic [7:0]  transpose_address;
    logic        lane_hit;
    logic [7:0]  lane_address;
    logic        legal_next;
    logic        write_clock;
    logic        read_clock;
    logic [63:0] input_word;
    logic [63:0] output_word;

    // Find the slice of the registered word that lands in this bank
    assign store_offset = sub_mod12(4'(bank), load_base);
    assign store_pdiv = load_pdiv + {1'b0, ({1'b0, load_pmod} + {1'b0, store_offset}) >= 5'd12};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        store_hit <= 1'b0;
      end else if (load_valid || store_valid) begin
        store_hit <= load_valid && (store_offset < 4'd7);
      end
      if (load_valid) begin
        store_select <= 7'd1 << store_offset[2:0];
        store_address <= {load_row, store_pdiv};
      end
    end

    // Route the slicer word, the transposer read or a lane read to this bank
    always_comb begin
      write_hit = store_hit;
      write_address = store_address;

      transpose_hit = transpose_request[bank];
      transpose_address = transpose_request_address[bank];

      lane_hit = 1'b0;
      lane_address = 8'd0;
      for (int tile = 0; tile < TILES; tile++) begin
        if (lane_read[tile] && lane_bank[tile] == 4'(bank)) begin
          lane_hit = 1'b1;
          lane_address = lane_address | lane_addr[tile];
        end
      end

      legal_next = transpose_hit;
      for (int tile = 0; tile < TILES; tile++) begin
        if (lane_read[tile] && lane_tiles[tile] && lane_bank[tile] == 4'(bank)
            && lane_addr[tile] == lane_address && !write_hit && !transpose_hit) begin
          legal_next = 1'b1;
        end
      end
    end

    always_ff @(posedge a_control_clock) begin
      if (!rst_n) begin
        a_ce[bank] <= 1'b0;
        a_we[bank] <= 1'b0;
        a_read_done[bank] <= 1'b0;
        a_legal[bank] <= 1'b0;
      end else begin
        a_ce[bank] <= write_hit || transpose_hit || lane_hit;
        a_we[bank] <= write_hit;
        a_read_done[bank] <= a_ce[bank] && !a_we[bank];
        a_legal[bank] <= legal_next;
      end
    end

    always_ff @(posedge clk) begin
      if (write_hit || transpose_hit || lane_hit) begin
        a_address[bank] <= write_hit ? write_address : (transpose_hit ? transpose_address : lane_address);
      end
    end

    syrk_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_hit),
      .test_enable (scan_en),
      .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock) begin
      logic [63:0] word;
      word = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        word = word | (load_data[slice] & {64{store_select[slice]}});
      end
      input_word <= word;
    end

    assign a_write_data[bank] = input_word;

    syrk_sram_sp256 u_ram (
      .clk         (clk),
      .ce          (a_ce[bank]),
      .we          (a_we[bank]),
      .address     (a_address[bank]),
      .write_data  (a_write_data[bank]),
      .read_data   (a_read_data[bank]),
      .bist_sel    (bist_sel),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_cmp    (bist_cmp),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[FAIL_A + bank])
    );

    syrk_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (a_read_done[bank]),
      .test_enable (scan_en),
      .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock) begin
      output_word <= a_read_data[bank];
    end

    assign a_data[bank] = output_word;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_t
    logic        write_hit;
    logic [63:0] write_word;
    logic [7:0]  write_address;
    logic        row_hit;
    logic [7:0]  row_address;
    logic        legal_next;
    logic        write_clock;
    logic        read_clock;
    logic [63:0] input_word;
    logic [63:0] output_word;

    // Route a transposed word or a row read to this bank
    always_comb begin
      write_hit = gather_hit[bank];
      write_address = gather_address[bank];
      write_word = 64'd0;
      for (int offset = 0; offset < 8; offset++) begin
        write_word = write_word | (transposed_word[offset] & {64{gather_offset[bank][offset]}});
      end

      row_hit = 1'b0;
      row_address = 8'd0;
      for (int tile = 0; tile < TILES; tile++) begin
        if (row_read[tile] && row_bank[tile] == 4'(bank)) begin
          row_hit = 1'b1;
          row_address = row_address | row_addr[tile];
        end
      end

      legal_next = 1'b0;
      for (int tile = 0; tile < TILES; tile++) begin
        if (row_read[tile] && row_tiles[tile] && row_bank[tile] == 4'(bank)
            && row_addr[tile] == row_address && !write_hit) begin
          legal_next = 1'b1;
        end
      end
    end

    always_ff @(posedge t_control_clock) begin
      if (!rst_n) begin
        t_ce[bank] <= 1'b0;
        t_we[bank] <= 1'b0;
        t_read_done[bank] <= 1'b0;
        t_legal[bank] <= 1'b0;
      end else begin
        t_ce[bank] <= write_hit || row_hit;
        t_we[bank] <= write_hit;
        t_read_done[bank] <= t_ce[bank] && !t_we[bank];
        t_legal[bank] <= legal_next;
      end
    end

    always_ff @(posedge clk) begin
      if (write_hit || row_hit) begin
        t_address[bank] <= write_hit ? write_address : row_address;
      end
    end

    syrk_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_hit),
      .test_enable (scan_en),
      .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock) begin
      input_word <= write_word;
    end

    assign t_write_data[bank] = input_word;

    syrk_sram_sp256 u_ram (
      .clk         (clk),
      .ce          (t_ce[bank]),
      .we          (t_we[bank]),
      .address     (t_address[bank]),
      .write_data  (t_write_data[bank]),
      .read_data   (t_read_data[bank]),
      .bist_sel    (bist_sel),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_cmp    (bist_cmp),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[FAIL_T + bank])
    );

    syrk_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (t_read_done[bank]),
      .test_enable (scan_en),
      .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock) begin
      output_word <= t_read_data[bank];
    end

    assign t_data[bank] = output_word;
  end

`ifndef SYNTHESIS
  // Chip enable only for a write, a transposer read or a requested tile read
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_check
    a_chip_enable : assert property (@(posedge clk) disable iff (!rst_n)
      a_ce[bank] |-> (a_we[bank] || a_legal[bank]))
      else $error("banks: A bank %0d enabled without a write or a requested read", bank);

    t_chip_enable : assert property (@(posedge clk) disable iff (!rst_n)
      t_ce[bank] |-> (t_we[bank] || t_legal[bank]))
      else $error("banks: T bank %0d enabled without a write or a requested read", bank);

    // Require every requester of one bank to want the same word
    always_ff @(posedge clk) begin
      if (rst_n) begin
        for (int tile = 0; tile < TILES; tile++) begin
          if (lane_read[tile] && lane_bank[tile] == 4'(bank)) begin
            assert (lane_addr[tile] == g_a[bank].lane_address && !g_a[bank].write_hit && !g_a[bank].transpose_hit)
              else $error("banks: conflicting reads on A bank %0d", bank);
          end
          if (row_read[tile] && row_bank[tile] == 4'(bank)) begin
            assert (row_addr[tile] == g_t[bank].row_address && !g_t[bank].write_hit)
              else $error("banks: conflicting reads on T bank %0d", bank);
          end
        end
      end
    end
  end

  // Check the transposer counters against the maps
  always_ff @(posedge clk) begin
    if (rst_n && transpose_issue) begin
      for (int offset = 0; offset < 8; offset++) begin
        assert (add_mod12(add_mod12({1'b0, transpose_group}, transpose_qmod), 4'(offset))
                  == t_bank(transpose_group, transpose_slice, {transpose_kgroup, 3'(offset)}, depth)
                && {5'd0, transpose_group} * 8'd28 + {3'd0, transpose_qdiv}
                  + {7'd0, ({1'b0, transpose_qmod} + 5'(offset)) >= 5'd12}
                  == t_addr(transpose_group, transpose_slice, {transpose_kgroup, 3'(offset)}, depth))
          else $error("banks: transposer T target off the map");
      end
      for (int row = 0; row < 8; row++) begin
        assert (transpose_row_bank[row] == a_bank({transpose_group, 3'(row)}, transpose_slice, transpose_kgroup)
                && {transpose_group, 3'(row), transpose_pdiv} == a_addr({transpose_group, 3'(row)}, transpose_slice, transpose_kgroup))
          else $error("banks: transposer A read off the map");
      end
    end
  end

  // Require an idle cycle between word events
  word_spacing : assert property (@(posedge clk) disable iff (!rst_n) word_we |=> !word_we)
    else $error("banks: word events in consecutive cycles");

  // Keep functional accesses away from the banks while BIST owns them
  no_access_in_bist : assert property (@(posedge clk) disable iff (!rst_n)
    bist_sel |-> (a_ce == '0 && t_ce == '0))
    else $error("banks: functional access during BIST");
`endif

endmodule
