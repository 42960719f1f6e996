// Scheduler, crossbar and tile 4 cut for mutant 12

module xbar_tile_cut
  import syrk_pkg::*;
#(
  parameter bit SCAN = 1'b1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic                   panel_begin,
  input  logic                   panel_start,
  input  logic [2:0]             panel_ng,
  input  logic [2:0]             panel_kg,
  input  logic [7:0]             panel_tile_en,
  input  logic                   panel_id,
  input  logic                   load_complete,
  input  logic                   panel_done,
  input  logic                   bist_hold,
  input  logic                   seg_drained,
  input  logic [BANKS-1:0][63:0] a_data,
  input  logic [BANKS-1:0][63:0] t_data,
  input  logic                   drn_ready,
  input  logic [11:0]            scan_in,
  output logic [155:0]           sched_control,
  output logic [7:0][3:0]        row_bank,
  output logic [7:0][7:0]        row_addr,
  output logic [7:0][3:0]        lane_bank,
  output logic [7:0][7:0]        lane_addr,
  output logic [7:0][63:0]       tile_row_data,
  output logic [7:0]             tile_col_valid,
  output logic [7:0][2:0]        tile_col_lane,
  output logic [7:0]             tile_col_half,
  output logic [7:0][63:0]       tile_col_data,
  output logic [7:0]             tile_ctl_valid,
  output logic [7:0][2:0]        tile_ctl_kbyte,
  output logic [7:0]             tile_ctl_half,
  output logic [7:0]             tile_ctl_first,
  output logic [7:0]             tile_ctl_shift,
  output logic [7:0]             tile_ctl_copy,
  output logic                   drn_valid,
  output logic [95:0]            drn_data,
  output logic [11:0]            scan_out
);

  localparam int WATCHED = 4;

  // Hold scan_en low when SCAN is 0, to prove the functional mode alone
  logic scan_enable;

  assign scan_enable = SCAN && scan_en;

  logic            load_allow;
  logic            engine_idle;
  logic            busy;
  logic [7:0]      tile_product;
  logic [2:0]      ctl_kbyte;
  logic            ctl_half;
  logic            ctl_first;
  logic            ctl_shift;
  logic            ctl_copy;
  logic [7:0]      row_tiles;
  logic [7:0]      row_read;
  logic [7:0]      lane_tiles;
  logic [7:0]      lane_read;
  logic [7:0][2:0] lane_index;
  logic            lane_half;
  logic            seg_push;
  logic [2:0]      seg_sigma;
  logic            seg_panel;
  logic [2:0]      seg_ng;
  logic [7:0]      seg_tiles;
  logic [7:0][6:0] seg_job;
  logic            seg_last;
  logic [7:0]      tile_clk_en;

  syrk_sched #(.C(6)) u_sched (
    .clk           (clk),
    .rst_n         (rst_n),
    .panel_begin   (panel_begin),
    .panel_start   (panel_start),
    .panel_ng      (panel_ng),
    .panel_kg      (panel_kg),
    .panel_tile_en (panel_tile_en),
    .panel_id      (panel_id),
    .load_complete (load_complete),
    .panel_done    (panel_done),
    .load_allow    (load_allow),
    .bist_hold     (bist_hold),
    .engine_idle   (engine_idle),
    .busy          (busy),
    .tile_product  (tile_product),
    .ctl_kbyte     (ctl_kbyte),
    .ctl_half      (ctl_half),
    .ctl_first     (ctl_first),
    .ctl_shift     (ctl_shift),
    .ctl_copy      (ctl_copy),
    .row_tiles     (row_tiles),
    .row_read      (row_read),
    .row_bank      (row_bank),
    .row_addr      (row_addr),
    .lane_tiles    (lane_tiles),
    .lane_read     (lane_read),
    .lane_bank     (lane_bank),
    .lane_addr     (lane_addr),
    .lane_index    (lane_index),
    .lane_half     (lane_half),
    .seg_push      (seg_push),
    .seg_sigma     (seg_sigma),
    .seg_panel     (seg_panel),
    .seg_ng        (seg_ng),
    .seg_tiles     (seg_tiles),
    .seg_job       (seg_job),
    .seg_last      (seg_last),
    .seg_drained   (seg_drained),
    .tile_clk_en   (tile_clk_en)
  );

  assign sched_control = {load_allow, engine_idle, busy, tile_product, ctl_kbyte, ctl_half, ctl_first, ctl_shift,
                          ctl_copy, row_tiles, row_read, lane_tiles, lane_read, lane_index, lane_half, seg_push,
                          seg_sigma, seg_panel, seg_ng, seg_tiles, seg_job, seg_last, tile_clk_en};

  logic [7:0][63:0] xbar_row_data;
  logic [7:0]       xbar_col_valid;
  logic [7:0][2:0]  xbar_col_lane;
  logic [7:0]       xbar_col_half;
  logic [7:0][63:0] xbar_col_data;
  logic [7:0]       xbar_ctl_valid;
  logic [7:0][2:0]  xbar_ctl_kbyte;
  logic [7:0]       xbar_ctl_half;
  logic [7:0]       xbar_ctl_first;
  logic [7:0]       xbar_ctl_shift;
  logic [7:0]       xbar_ctl_copy;

  syrk_xbar u_xbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_enable),
    .tile_product   (tile_product),
    .ctl_kbyte      (ctl_kbyte),
    .ctl_half       (ctl_half),
    .ctl_first      (ctl_first),
    .ctl_shift      (ctl_shift),
    .ctl_copy       (ctl_copy),
    .row_bank       (row_bank),
    .lane_read      (lane_read),
    .lane_bank      (lane_bank),
    .lane_index     (lane_index),
    .lane_half      (lane_half),
    .a_data         (a_data),
    .t_data         (t_data),
    .tile_row_data  (xbar_row_data),
    .tile_col_valid (xbar_col_valid),
    .tile_col_lane  (xbar_col_lane),
    .tile_col_half  (xbar_col_half),
    .tile_col_data  (xbar_col_data),
    .tile_ctl_valid (xbar_ctl_valid),
    .tile_ctl_kbyte (xbar_ctl_kbyte),
    .tile_ctl_half  (xbar_ctl_half),
    .tile_ctl_first (xbar_ctl_first),
    .tile_ctl_shift (xbar_ctl_shift),
    .tile_ctl_copy  (xbar_ctl_copy)
  );

  // Show every tile's crossbar ports but those of tile 4, which feed the tile here
  always_comb begin
    tile_row_data = xbar_row_data;
    tile_col_valid = xbar_col_valid;
    tile_col_lane = xbar_col_lane;
    tile_col_half = xbar_col_half;
    tile_col_data = xbar_col_data;
    tile_ctl_valid = xbar_ctl_valid;
    tile_ctl_kbyte = xbar_ctl_kbyte;
    tile_ctl_half = xbar_ctl_half;
    tile_ctl_first = xbar_ctl_first;
    tile_ctl_shift = xbar_ctl_shift;
    tile_ctl_copy = xbar_ctl_copy;
    tile_row_data[WATCHED] = '0;
    tile_col_valid[WATCHED] = '0;
    tile_col_lane[WATCHED] = '0;
    tile_col_half[WATCHED] = '0;
    tile_col_data[WATCHED] = '0;
    tile_ctl_valid[WATCHED] = '0;
    tile_ctl_kbyte[WATCHED] = '0;
    tile_ctl_half[WATCHED] = '0;
    tile_ctl_first[WATCHED] = '0;
    tile_ctl_shift[WATCHED] = '0;
    tile_ctl_copy[WATCHED] = '0;
  end

  // Clock tile 4 as the top does, from its enable or its own drain
  logic tile_clock;

  syrk_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (tile_clk_en[WATCHED] || drn_valid),
    .test_enable (scan_enable),
    .gated_clk   (tile_clock)
  );

  syrk_tile u_tile (
    .clk       (tile_clock),
    .rst_n     (rst_n),
    .row_data  (xbar_row_data[WATCHED]),
    .col_valid (xbar_col_valid[WATCHED]),
    .col_lane  (xbar_col_lane[WATCHED]),
    .col_half  (xbar_col_half[WATCHED]),
    .col_data  (xbar_col_data[WATCHED]),
    .ctl_valid (xbar_ctl_valid[WATCHED]),
    .ctl_kbyte (xbar_ctl_kbyte[WATCHED]),
    .ctl_half  (xbar_ctl_half[WATCHED]),
    .ctl_first (xbar_ctl_first[WATCHED]),
    .ctl_shift (xbar_ctl_shift[WATCHED]),
    .ctl_copy  (xbar_ctl_copy[WATCHED]),
    .drn_valid (drn_valid),
    .drn_ready (drn_ready),
    .drn_data  (drn_data),
    .scan_en   (scan_enable),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
