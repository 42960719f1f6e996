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
  localparam int TOP_CHAINS = 44;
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

  // Add two bank numbers modulo 12
  function automatic logic [3:0] add_mod12(input logic [3:0] left, input logic [3:0] right);
    logic [4:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    return (sum >= 5'd12) ? 4'(sum - 5'd12) : sum[3:0];
  endfunction

  // Map row i to its first A-copy bank bA(i). Since 12 = 4*3, i mod 12 is
  // {(i div 4) mod 3, i mod 4}, which keeps the logic shallow.
  function automatic logic [3:0] a_bank_base(input logic [5:0] row);
    case (row)
      6'd60: a_bank_base = 4'd0;
      6'd61: a_bank_base = 4'd6;
      6'd62: a_bank_base = 4'd1;
      6'd63: a_bank_base = 4'd7;
      default: a_bank_base = {2'(row[5:2] % 4'd3), row[1:0]};
    endcase
  endfunction

  // Map A-copy word (i, s, kg): p = 7*kg + s
  function automatic logic [3:0] a_bank(input logic [5:0] row, input logic [2:0] slice, input logic [2:0] kgroup);
    logic [3:0] step;
    case (kgroup)
      3'd0: step = 4'd0;
      3'd1: step = 4'd7;
      3'd2: step = 4'd2;
      3'd3: step = 4'd9;
      3'd4: step = 4'd4;
      3'd5: step = 4'd11;
      3'd6: step = 4'd6;
      default: step = 4'd1;
    endcase
    a_bank = add_mod12(add_mod12(a_bank_base(row), step), {1'b0, slice});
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
