// Slicer unit testbench

`timescale 1ps/1ps

module syrk_slicer_tb;

  localparam int HALF_PERIOD = 357;
  localparam int RANDOM_PANELS = 40;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam logic [63:0] LARGEST_ROW_VALUE = 64'h7FEF_FFFF_8000_0000;

  typedef struct packed {
    logic [5:0]      row;
    logic [2:0]      kgroup;
    logic [6:0][63:0] data;
    logic            last;
  } word_t;

  typedef struct packed {
    logic [5:0]  row;
    logic [10:0] value;
    logic        nan;
    logic        panel;
  } exponent_t;

  typedef struct packed {
    logic [2:0] ng;
    logic [2:0] kg;
    logic [7:0] tile_en;
    logic       id;
    int         nan_rows;
  } panel_t;

  // Ports
  logic             clk;
  logic             rst_n;
  logic             op_valid;
  logic             op_ready;
  logic [255:0]     op_data;
  logic             op_last;
  logic             cfg_valid;
  logic [2:0]       cfg_ng;
  logic [2:0]       cfg_kg;
  logic [7:0]       cfg_tile_en;
  logic             load_allow;
  logic             panel_start;
  logic [2:0]       panel_ng;
  logic [2:0]       panel_kg;
  logic [7:0]       panel_tile_en;
  logic             panel_id;
  logic             word_we;
  logic [5:0]       word_row;
  logic [2:0]       word_kgroup;
  logic [6:0][63:0] word_data;
  logic             exp_we;
  logic             exp_panel;
  logic [5:0]       exp_row;
  logic [10:0]      exp_value;
  logic             exp_nan;
  logic             load_done;
  logic             nan_seen;
  logic             frame_err;
  logic             scan_en;

  // Expected results
  word_t     expected_words [$];
  exponent_t expected_exponents [$];
  panel_t    expected_panels [$];
  panel_t    expected_starts [$];
  int        port_panel_beats [$];
  int        port_beats_left;
  int        frame_error_cycles [$];
  int        nan_rows_expected;
  int        nan_pulses;
  int        panels_done;
  int        words_checked;
  int        exponents_checked;
  int        frame_errors_seen;
  int        errors;

  // Panel under construction
  logic [63:0]  matrix [64][48];
  logic [255:0] beats [$];
  logic         lasts [$];
  logic         next_id;

  // Stimulus controls
  int  gap_percent;
  int  allow_mode;
  int  blip_percent;
  bit  full_rate;
  bit  monitor_enable;
  logic cfg_valid_previous;
  logic load_allow_previous;
  logic scheduler_allow;
  bit  configuration_present;
  logic [2:0] configuration_ng;
  logic [2:0] configuration_kg;
  logic [7:0] configuration_tile_en;
  bit  first_beat_blip;
  int  drop_delay;
  int  rise_delay;
  int  allow_blip;
  int  configuration_blip;
  int  cycle;

  syrk_slicer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .op_valid      (op_valid),
    .op_ready      (op_ready),
    .op_data       (op_data),
    .op_last       (op_last),
    .cfg_valid     (cfg_valid),
    .cfg_ng        (cfg_ng),
    .cfg_kg        (cfg_kg),
    .cfg_tile_en   (cfg_tile_en),
    .load_allow    (load_allow),
    .panel_start   (panel_start),
    .panel_ng      (panel_ng),
    .panel_kg      (panel_kg),
    .panel_tile_en (panel_tile_en),
    .panel_id      (panel_id),
    .word_we       (word_we),
    .word_row      (word_row),
    .word_kgroup   (word_kgroup),
    .word_data     (word_data),
    .exp_we        (exp_we),
    .exp_panel     (exp_panel),
    .exp_row       (exp_row),
    .exp_value     (exp_value),
    .exp_nan       (exp_nan),
    .load_done     (load_done),
    .nan_seen      (nan_seen),
    .frame_err     (frame_err),
    .scan_en       (scan_en)
  );

  // Run the clock
  initial begin
    clk = 1'b0;
    forever begin
      #HALF_PERIOD clk = !clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Report a mismatch
  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Reference conversion, written from the arithmetic rules with 128-bit integers
  function automatic logic [6:0][7:0] reference_slices(input logic [63:0] element, input int row_exponent);
    int field;
    int exponent;
    int shift;
    logic [127:0] mantissa;
    logic [127:0] quotient;
    logic [127:0] remainder;
    logic [127:0] half;
    logic signed [127:0] value;
    logic [6:0][7:0] result;

    field = int'(element[62:52]);
    exponent = (field == 0) ? 1 : field;
    if (field == 2047) begin
      value = 0;
    end else begin
      mantissa = (field == 0) ? 128'd0 : (128'd1 << 52);
      mantissa = mantissa + 128'(element[51:0]);
      shift = row_exponent - exponent - 1;
      if (shift < 0) begin
        quotient = mantissa << 1;
      end else if (shift > 60) begin
        quotient = 0;
      end else begin
        quotient = mantissa >> shift;
        remainder = mantissa - (quotient << shift);
        half = (shift == 0) ? 128'd0 : (128'd1 << (shift - 1));
        if (shift > 0 && (remainder > half || (remainder == half && quotient[0]))) begin
          quotient = quotient + 1;
        end
      end
      if (quotient >= (128'd1 << 54)) begin
        $display("ERROR reference value out of range for %h under exponent %0d", element, row_exponent);
        errors++;
      end
      value = element[63] ? -$signed(quotient) : $signed(quotient);
    end

    for (int s = 6; s >= 0; s--) begin
      result[s] = value[7:0];
      value = (value - 128'($signed(result[s]))) / 256;
    end
    if (value != 0) begin
      $display("ERROR reference digits do not end in zero for %h", element);
      errors++;
    end
    return result;
  endfunction

  // Build one element of a given kind
  function automatic logic [63:0] make_element(input int kind, input int base);
    logic       sign;
    int         exponent;
    int         shift;
    logic [51:0] fraction;
    logic [52:0] mantissa;

    sign = 1'($urandom);
    fraction = {20'($urandom), $urandom};
    exponent = base;
    case (kind)
      // Normal, a few binades below the base
      0: exponent = base - $urandom_range(8);
      // Normal, far below the base, with a sparse fraction so that ties occur
      1: begin
        exponent = base - $urandom_range(70);
        fraction = fraction & {20'($urandom), $urandom} & {20'($urandom), $urandom} & {20'($urandom), $urandom};
      end
      // Signed zero
      2: begin
        exponent = 0;
        fraction = 52'd0;
      end
      // Subnormal, sometimes tiny
      3: begin
        exponent = 0;
        if ($urandom_range(1) == 1) begin
          fraction = 52'($urandom_range(255));
        end
      end
      // Infinity
      4: begin
        exponent = 2047;
        fraction = 52'd0;
      end
      // NaN
      5: begin
        exponent = 2047;
        fraction[51] = 1'($urandom);
        if (fraction == 52'd0) begin
          fraction = 52'd1;
        end
      end
      // Exact tie under the base: the dropped bits are one half
      6: begin
        shift = $urandom_range(52, 1);
        exponent = base - 1 - shift;
        mantissa = {1'b1, fraction};
        mantissa = (mantissa >> shift) << shift;
        mantissa = mantissa | (53'd1 << (shift - 1));
        fraction = mantissa[51:0];
      end
      default: exponent = base;
    endcase
    if (kind != 2 && kind != 3 && kind != 4 && kind != 5) begin
      if (exponent < 1) begin
        exponent = 1;
      end
      if (exponent > 2046) begin
        exponent = 2046;
      end
    end
    return {sign, 11'(exponent), fraction};
  endfunction

  // Fill one row of the matrix
  function automatic void make_row(input int row, input int columns, input int profile);
    int base;
    int spot;
    int kind;

    base = $urandom_range(2046, 1);
    case (profile)
      // Moderate range
      0: begin
        base = $urandom_range(1200, 900);
        for (int k = 0; k < columns; k++) matrix[row][k] = make_element(0, base);
      end
      // Wide range with ties and sparse fractions
      1: begin
        for (int k = 0; k < columns; k++) matrix[row][k] = make_element($urandom_range(1) == 1 ? 1 : 6, base);
        matrix[row][$urandom_range(columns - 1)] = make_element(7, base);
      end
      // All zero, signs mixed
      2: begin
        for (int k = 0; k < columns; k++) matrix[row][k] = make_element(2, base);
      end
      // Subnormals and zeros beside the smallest normals
      3: begin
        for (int k = 0; k < columns; k++) begin
          matrix[row][k] = make_element($urandom_range(3) == 0 ? 0 : 3, $urandom_range(3, 1));
        end
      end
      // One NaN in an ordinary row
      4: begin
        for (int k = 0; k < columns; k++) matrix[row][k] = make_element(0, base);
        matrix[row][$urandom_range(columns - 1)] = make_element(5, base);
      end
      // One infinity in an ordinary row
      5: begin
        for (int k = 0; k < columns; k++) matrix[row][k] = make_element(0, base);
        matrix[row][$urandom_range(columns - 1)] = make_element(4, base);
      end
      // The largest row value (2^53-2^31)*2^971, some elements smaller
      6: begin
        for (int k = 0; k < columns; k++) begin
          if ($urandom_range(3) == 0) begin
            matrix[row][k] = make_element(1, 2046);
          end else begin
            matrix[row][k] = {1'($urandom), LARGEST_ROW_VALUE[62:0]};
          end
        end
      end
      // Every finite kind in one row, now and then with an infinity or NaN
      default: begin
        for (int k = 0; k < columns; k++) begin
          kind = $urandom_range(5);
          matrix[row][k] = make_element(kind >= 4 ? kind + 2 : kind, base);
        end
        spot = $urandom_range(columns - 1);
        matrix[row][spot] = make_element(7, base);
        if ($urandom_range(7) == 0) begin
          matrix[row][$urandom_range(columns - 1)] = make_element($urandom_range(5, 4), base);
        end
      end
    endcase
  endfunction

  // Turn the matrix into beats and expected writes
  task automatic prepare_panel(input int rows, input int columns, input int profile_mix, input int frame_error);
    int exponent;
    bit special;
    int nan_rows;
    int beat_count;
    int bad_beat;
    logic [255:0] beat;
    logic [6:0][7:0] element_slices [48];
    word_t word;
    exponent_t row_entry;
    panel_t panel;

    beats.delete();
    lasts.delete();
    nan_rows = 0;

    for (int i = 0; i < rows; i++) begin
      if (profile_mix < 0) begin
        make_row(i, columns, $urandom_range(7));
      end else begin
        make_row(i, columns, profile_mix);
      end
    end

    for (int i = 0; i < rows; i++) begin
      exponent = 1;
      special = 1'b0;
      for (int k = 0; k < columns; k++) begin
        if (int'(matrix[i][k][62:52]) > exponent) begin
          exponent = int'(matrix[i][k][62:52]);
        end
        if (matrix[i][k][62:52] == 11'h7FF) begin
          special = 1'b1;
        end
      end
      nan_rows += int'(special);

      row_entry.row = 6'(i);
      row_entry.value = 11'(exponent);
      row_entry.nan = special;
      row_entry.panel = next_id;
      expected_exponents.push_back(row_entry);

      for (int k = 0; k < columns; k++) begin
        element_slices[k] = reference_slices(matrix[i][k], exponent);
      end
      for (int g = 0; g < columns / 8; g++) begin
        word.row = 6'(i);
        word.kgroup = 3'(g);
        for (int s = 0; s < 7; s++) begin
          for (int r = 0; r < 8; r++) begin
            word.data[s][8*r +: 8] = element_slices[8*g + r][s];
          end
        end
        word.last = (i == rows - 1) && (g == columns / 8 - 1);
        expected_words.push_back(word);
      end

      for (int b = 0; b < columns / 4; b++) begin
        beat = {matrix[i][4*b + 3], matrix[i][4*b + 2], matrix[i][4*b + 1], matrix[i][4*b]};
        beats.push_back(beat);
      end
    end

    beat_count = beats.size();
    // Flip op_last on no beat, the last beat, the first beat or a random beat
    case (frame_error)
      1: bad_beat = beat_count - 1;
      2: bad_beat = 0;
      3: bad_beat = $urandom_range(beat_count - 1);
      default: bad_beat = -1;
    endcase
    for (int b = 0; b < beat_count; b++) begin
      lasts.push_back((b == beat_count - 1) != (b == bad_beat));
    end

    panel.ng = 3'(rows / 8 - 1);
    panel.kg = 3'(columns / 8 - 1);
    panel.tile_en = 8'($urandom_range(255, 1));
    panel.id = next_id;
    panel.nan_rows = nan_rows;
    expected_panels.push_back(panel);
    expected_starts.push_back(panel);
    next_id = !next_id;
  endtask

  // Send the prepared beats
  task automatic send_panel();
    panel_t panel;
    int waits;

    panel = expected_panels[expected_panels.size() - 1];
    configuration_ng = panel.ng;
    configuration_kg = panel.kg;
    configuration_tile_en = panel.tile_en;
    port_panel_beats.push_back(beats.size());

    // Present the configuration for a cycle before the first beat
    @(posedge clk);
    #1;

    for (int b = 0; b < beats.size(); b++) begin
      while (!full_rate && $urandom_range(99) < gap_percent) begin
        op_valid = 1'b0;
        op_data = {8{$urandom}};
        op_last = 1'($urandom);
        @(posedge clk);
        #1;
      end
      op_valid = 1'b1;
      op_data = beats[b];
      op_last = lasts[b];
      waits = 0;

      // Take the configuration away in the cycle the first beat is offered
      if (b == 0 && first_beat_blip) begin
        configuration_blip = $urandom_range(3, 1);
      end

      forever begin
        @(negedge clk);
        if (op_ready) begin
          break;
        end
        waits++;
        @(posedge clk);
        #1;
      end
      @(posedge clk);
      #1;
      if (full_rate && b > 0 && waits != 0) begin
        fail($sformatf("full-rate panel: beat %0d waited %0d cycles for op_ready", b, waits));
      end

      // Change the configuration once the first beat is taken
      if (b == 0 && !full_rate) begin
        configuration_ng = 3'($urandom);
        configuration_kg = 3'($urandom_range(5));
        configuration_tile_en = 8'($urandom);
      end
    end
    op_valid = 1'b0;
    op_last = 1'b0;
  endtask

  // Run one panel through the slicer
  task automatic run_panel(input int rows, input int columns, input int profile_mix, input int frame_error);
    prepare_panel(rows, columns, profile_mix, frame_error);
    $display("panel %0d: N=%0d K=%0d profile %0d gaps %0d%% allow mode %0d%s%s", panels_done + expected_panels.size() - 1,
             rows, columns, profile_mix, full_rate ? 0 : gap_percent, allow_mode,
             frame_error != 0 ? $sformatf(" op_last error %0d", frame_error) : "", full_rate ? " full rate" : "");
    send_panel();
  endtask

  // Wait until every expected write has been seen
  task automatic drain();
    int timeout;

    timeout = 0;
    while ((expected_words.size() != 0 || expected_exponents.size() != 0) && timeout < 5000) begin
      @(posedge clk);
      timeout++;
    end
    if (timeout >= 5000) begin
      fail($sformatf("%0d words and %0d exponents never written", expected_words.size(), expected_exponents.size()));
    end
    repeat (4) @(posedge clk);
    #1;
  endtask

  // Model the scheduler's load_allow and the configuration link
  // Mode 0 drops load_allow soon after panel_start and raises it again some cycles after
  // load_done. Mode 1 keeps it high, so panels follow each other as soon as the slicer allows.
  // Blips take load_allow or cfg_valid away for a few cycles at random.
  initial begin
    scheduler_allow = 1'b1;
    drop_delay = -1;
    rise_delay = -1;
    allow_blip = 0;
    configuration_blip = 0;
    load_allow = 1'b1;
    cfg_valid = 1'b0;
    forever begin
      @(posedge clk);
      #2;
      if (!rst_n || allow_mode == 1) begin
        scheduler_allow = 1'b1;
        drop_delay = -1;
        rise_delay = -1;
      end else begin
        if (panel_start) begin
          drop_delay = $urandom_range(3);
        end
        if (load_done) begin
          rise_delay = $urandom_range(20);
        end
        if (drop_delay == 0) begin
          scheduler_allow = 1'b0;
        end
        if (rise_delay == 0) begin
          scheduler_allow = 1'b1;
        end
        if (drop_delay >= 0) begin
          drop_delay--;
        end
        if (rise_delay >= 0) begin
          rise_delay--;
        end
      end

      if (blip_percent > 0 && $urandom_range(999) < blip_percent) begin
        if ($urandom_range(1) == 0) begin
          allow_blip = $urandom_range(6, 1);
        end else begin
          configuration_blip = $urandom_range(8, 1);
        end
      end

      // Drive garbage while the configuration is not valid
      load_allow = scheduler_allow && (allow_blip == 0);
      cfg_valid = configuration_present && (configuration_blip == 0);
      if (cfg_valid) begin
        cfg_ng = configuration_ng;
        cfg_kg = configuration_kg;
        cfg_tile_en = configuration_tile_en;
      end else begin
        cfg_ng = 3'($urandom);
        cfg_kg = 3'($urandom);
        cfg_tile_en = 8'($urandom);
      end

      if (allow_blip > 0) begin
        allow_blip--;
      end
      if (configuration_blip > 0) begin
        configuration_blip--;
      end
    end
  end

  // Check every output each cycle
  always @(negedge clk) begin
    word_t word;
    exponent_t row_entry;
    panel_t panel;
    bit expect_last;

    if (!rst_n) begin
      if (op_ready) begin
        fail("op_ready high during reset");
      end
    end else if (monitor_enable) begin
      // Check the ready rule against the previous cycle's inputs
      if (op_ready && !cfg_valid_previous) begin
        fail("op_ready high after a cycle without cfg_valid");
      end
      if (op_ready && port_beats_left == 0 && !load_allow_previous) begin
        fail("op_ready high between panels after a cycle without load_allow");
      end

      // Count beats at the port
      if (op_valid && op_ready) begin
        if (port_beats_left == 0) begin
          if (port_panel_beats.size() == 0) begin
            fail("beat taken with no panel sent");
          end else begin
            port_beats_left = port_panel_beats.pop_front();
          end
        end
        expect_last = port_beats_left == 1;
        if (op_last != expect_last) begin
          frame_error_cycles.push_back(cycle);
        end
        port_beats_left--;
      end

      // Check op_last errors
      if (frame_err) begin
        frame_errors_seen++;
        if (frame_error_cycles.size() == 0) begin
          fail("frame_err without an op_last mismatch");
        end else begin
          void'(frame_error_cycles.pop_front());
        end
      end
      if (frame_error_cycles.size() != 0 && cycle - frame_error_cycles[0] > 4) begin
        fail("op_last mismatch without frame_err");
        void'(frame_error_cycles.pop_front());
      end

      // Check the panel capture
      if (panel_start) begin
        if (expected_starts.size() == 0) begin
          fail("panel_start without a panel");
        end else begin
          panel = expected_starts.pop_front();
          if (panel_ng != panel.ng || panel_kg != panel.kg || panel_tile_en != panel.tile_en || panel_id != panel.id) begin
            fail($sformatf("panel_start with ng %0d kg %0d tile_en %h id %0d, expected %0d %0d %h %0d",
                           panel_ng, panel_kg, panel_tile_en, panel_id, panel.ng, panel.kg, panel.tile_en, panel.id));
          end
        end
      end

      // Check exponent writes
      if (exp_we) begin
        if (expected_exponents.size() == 0) begin
          fail("exponent write not expected");
        end else begin
          row_entry = expected_exponents.pop_front();
          exponents_checked++;
          if (exp_row != row_entry.row || exp_value != row_entry.value || exp_nan != row_entry.nan || exp_panel != row_entry.panel) begin
            fail($sformatf("exponent write row %0d value %0d nan %0d panel %0d, expected %0d %0d %0d %0d",
                           exp_row, exp_value, exp_nan, exp_panel, row_entry.row, row_entry.value, row_entry.nan, row_entry.panel));
          end
        end
      end
      if (nan_seen) begin
        nan_pulses++;
      end

      // Check word writes and load_done
      if (word_we) begin
        if (expected_words.size() == 0) begin
          fail("word write not expected");
        end else begin
          word = expected_words.pop_front();
          words_checked++;
          if (word_row != word.row || word_kgroup != word.kgroup) begin
            fail($sformatf("word write row %0d k-group %0d, expected %0d %0d", word_row, word_kgroup, word.row, word.kgroup));
          end
          for (int s = 0; s < 7; s++) begin
            if (word_data[s] != word.data[s]) begin
              fail($sformatf("row %0d k-group %0d slice %0d: %h, expected %h", word.row, word.kgroup, s, word_data[s], word.data[s]));
            end
          end
          if (load_done != word.last) begin
            fail($sformatf("load_done %0d with the word of row %0d k-group %0d", load_done, word.row, word.kgroup));
          end
          if (word.last) begin
            panel = expected_panels.pop_front();
            panels_done++;
            nan_rows_expected += panel.nan_rows;
            if (nan_pulses != nan_rows_expected) begin
              fail($sformatf("%0d nan_seen pulses after %0d panels, expected %0d", nan_pulses, panels_done, nan_rows_expected));
            end
          end
        end
      end else if (load_done) begin
        fail("load_done without the last word write");
      end
    end

    cfg_valid_previous = cfg_valid;
    load_allow_previous = load_allow;
  end

  // Stop a hung run
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR watchdog expired after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  // Drive the test sequence
  initial begin
    int seed;
    int sizes [4][2];

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("slicer bench, seed %0d", seed);

    cycle = 0;
    errors = 0;
    rst_n = 1'b0;
    op_valid = 1'b0;
    op_data = '0;
    op_last = 1'b0;
    configuration_present = 1'b0;
    configuration_ng = 3'd0;
    configuration_kg = 3'd0;
    configuration_tile_en = 8'd0;
    first_beat_blip = 1'b0;
    scan_en = 1'b0;
    next_id = 1'b0;
    port_beats_left = 0;
    nan_rows_expected = 0;
    nan_pulses = 0;
    panels_done = 0;
    gap_percent = 0;
    allow_mode = 0;
    blip_percent = 0;
    full_rate = 1'b0;
    monitor_enable = 1'b1;

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    if (op_ready) begin
      fail("op_ready high before cfg_valid");
    end
    configuration_present = 1'b1;

    // Basic sizes at full rate
    $display("phase: full-rate panels");
    full_rate = 1'b1;
    run_panel(8, 8, 0, 0);
    drain();
    run_panel(64, 48, -1, 0);
    drain();
    run_panel(16, 8, 0, 0);
    drain();
    run_panel(8, 48, 1, 0);
    drain();
    full_rate = 1'b0;

    // Special values, one profile a panel
    $display("phase: special values");
    gap_percent = 20;
    for (int profile = 0; profile <= 7; profile++) begin
      run_panel(profile % 2 == 0 ? 16 : 24, 16, profile, 0);
      drain();
    end
    run_panel(24, 16, -1, 0);
    drain();

    // Back-to-back panels of different sizes while load_allow stays high
    $display("phase: back-to-back panels");
    allow_mode = 1;
    gap_percent = 0;
    sizes = '{'{64, 48}, '{8, 8}, '{16, 48}, '{64, 8}};
    for (int p = 0; p < 4; p++) begin
      run_panel(sizes[p][0], sizes[p][1], -1, 0);
    end
    drain();
    allow_mode = 0;

    // op_last errors
    $display("phase: op_last errors");
    gap_percent = 30;
    for (int p = 0; p < 4; p++) begin
      run_panel(8 * $urandom_range(8, 1), 8 * $urandom_range(6, 1), -1, p < 3 ? p + 1 : 3);
      drain();
    end
    if (frame_errors_seen < 4) begin
      fail($sformatf("only %0d frame_err pulses for four bad panels", frame_errors_seen));
    end

    // Random panels with gaps, blips and both load_allow modes
    $display("phase: random panels");
    blip_percent = 20;
    for (int p = 0; p < RANDOM_PANELS; p++) begin
      gap_percent = $urandom_range(60);
      allow_mode = $urandom_range(1);
      first_beat_blip = $urandom_range(3) == 0;
      run_panel(8 * $urandom_range(8, 1), 8 * $urandom_range(6, 1), -1, $urandom_range(9) == 0 ? 3 : 0);
      if ($urandom_range(1) == 0) begin
        drain();
      end
    end
    drain();
    blip_percent = 0;
    allow_mode = 0;
    first_beat_blip = 1'b0;
    wait (load_allow);

    // Reset in mid-panel
    $display("phase: reset in mid-panel");
    gap_percent = 0;
    prepare_panel(32, 24, -1, 0);
    port_panel_beats.push_back(beats.size());
    configuration_ng = 3'd3;
    configuration_kg = 3'd2;
    configuration_tile_en = expected_panels[expected_panels.size() - 1].tile_en;
    op_valid = 1'b1;
    for (int b = 0; b < 100; b++) begin
      op_data = beats[b];
      op_last = 1'b0;
      do begin
        @(negedge clk);
      end while (!op_ready);
      @(posedge clk);
      #1;
    end
    #100;
    rst_n = 1'b0;
    #1;
    if (op_ready) begin
      fail("op_ready not forced low when reset is asserted");
    end
    op_valid = 1'b0;
    monitor_enable = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    expected_words.delete();
    expected_exponents.delete();
    expected_panels.delete();
    expected_starts.delete();
    port_panel_beats.delete();
    nan_rows_expected = nan_pulses;
    port_beats_left = 0;
    frame_error_cycles.delete();
    next_id = 1'b0;
    rst_n = 1'b1;
    monitor_enable = 1'b1;

    // Offer a beat in the first cycle after reset
    prepare_panel(16, 16, -1, 0);
    send_panel();
    drain();

    // Report
    if (expected_panels.size() != 0) begin
      fail($sformatf("%0d panels never finished", expected_panels.size()));
    end
    $display("checked %0d panels, %0d words, %0d exponents, %0d frame_err pulses, %0d nan_seen pulses",
             panels_done, words_checked, exponents_checked, frame_errors_seen, nan_pulses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
