// SYRK shared constants and bank maps

package syrk_pkg;

  // Array sizes
  localparam int TILES = 8;
  localparam int TILE_ROWS = 8;
  localparam int LANES_MAX = 6;
  localparam int ROW_MAX = 64;
  localparam int DEPTH_MAX = 48;
  localparam int GROUPS_MAX = 8;
  localparam int KGROUPS_MAX = 6;
  localparam int SLICES = 7;
  localparam int SEGMENTS = 7;
  localparam int PAIRS = 49;

  // Scan chains
  localparam int TILE_CHAINS = 12;
  localparam int TOP_CHAINS = 20;
  localparam int SCAN_CHAINS = TOP_CHAINS + TILES * TILE_CHAINS;

  // Memories and BIST fail-bit index
  localparam int BANKS = 12;
  localparam int BANK_WORDS = 224;
  localparam int MACROS = 29;
  localparam int FAIL_A = 0;
  localparam int FAIL_T = 12;
  localparam int FAIL_PARTIAL = 24;
  localparam int FAIL_MIRROR = 27;

  // Segment table, in run order sigma = 0..6
  function automatic logic [3:0] segment_diagonal(input logic [2:0] sigma);
    case (sigma)
      3'd0: segment_diagonal = 4'd6;
      3'd1: segment_diagonal = 4'd4;
      3'd2: segment_diagonal = 4'd8;
      3'd3: segment_diagonal = 4'd2;
      3'd4: segment_diagonal = 4'd10;
      3'd5: segment_diagonal = 4'd0;
      default: segment_diagonal = 4'd12;
    endcase
  endfunction

  function automatic logic segment_paired(input logic [2:0] sigma);
    segment_paired = (sigma != 3'd6);
  endfunction

  function automatic logic [3:0] segment_last_diagonal(input logic [2:0] sigma);
    segment_last_diagonal = segment_diagonal(sigma) + {3'd0, segment_paired(sigma)};
  endfunction

  // Return the weight exponent 8*(12 - d_last)
  function automatic logic [6:0] segment_weight(input logic [2:0] sigma);
    segment_weight = 7'(8 * (12 - int'(segment_last_diagonal(sigma))));
  endfunction

  // Slice range of diagonal d: s from slice_low(d) to slice_high(d), t = d - s
  function automatic logic [2:0] slice_low(input logic [3:0] diagonal);
    slice_low = (diagonal > 4'd6) ? 3'(diagonal - 4'd6) : 3'd0;
  endfunction

  function automatic logic [2:0] slice_high(input logic [3:0] diagonal);
    slice_high = (diagonal < 4'd6) ? diagonal[2:0] : 3'd6;
  endfunction

  // Map row i to its first A-copy bank bA(i)
  function automatic logic [3:0] a_bank_base(input logic [5:0] row);
    case (row)
      6'd60: a_bank_base = 4'd0;
      6'd61: a_bank_base = 4'd6;
      6'd62: a_bank_base = 4'd1;
      6'd63: a_bank_base = 4'd7;
      default: a_bank_base = 4'(row % 12);
    endcase
  endfunction

  // Map A-copy word (i, s, kg): p = 7*kg + s
  function automatic logic [3:0] a_bank(input logic [5:0] row, input logic [2:0] slice, input logic [2:0] kgroup);
    logic [5:0] position;
    position = {3'd0, kgroup} * 6'd7 + {3'd0, slice};
    a_bank = 4'(({2'd0, a_bank_base(row)} + position) % 6'd12);
  endfunction

  function automatic logic [7:0] a_addr(input logic [5:0] row, input logic [2:0] slice, input logic [2:0] kgroup);
    logic [5:0] position;
    position = {3'd0, kgroup} * 6'd7 + {3'd0, slice};
    a_addr = {row, 2'(position / 6'd12)};
  endfunction

  // Map T-copy word (I, s, k) for depth K: q = s*K + k
  function automatic logic [3:0] t_bank(input logic [2:0] group, input logic [2:0] slice, input logic [5:0] k,
                                        input logic [5:0] depth);
    logic [8:0] position;
    position = {6'd0, slice} * {3'd0, depth} + {3'd0, k};
    t_bank = 4'(({6'd0, group} + position) % 9'd12);
  endfunction

  function automatic logic [7:0] t_addr(input logic [2:0] group, input logic [2:0] slice, input logic [5:0] k,
                                       input logic [5:0] depth);
    logic [8:0] position;
    position = {6'd0, slice} * {3'd0, depth} + {3'd0, k};
    t_addr = {5'd0, group} * 8'd28 + 8'(position / 9'd12);
  endfunction

endpackage
