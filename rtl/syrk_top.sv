// Engine top level
module syrk_top
  import syrk_pkg::*;
#(
  parameter int C = 6
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           hclk,
  input  logic           hresetn,
  input  logic           tck,
  input  logic           trst_n,
  input  logic           tms,
  input  logic           tdi,
  output logic           tdo,

  input  logic           op_valid,
  output logic           op_ready,
  input  logic [255:0]   op_data,
  input  logic           op_last,

  output logic           res_valid,
  input  logic           res_ready,
  output logic [255:0]   res_data,
  output logic           res_last,

  input  logic           ahb_hsel,
  input  logic [7:0]     ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic           ahb_hreadyout,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_hresp,
  output logic           irq,

  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [139:0]   scan_in,
  output logic [139:0]   scan_out
);

  localparam int TOP_SCAN = 44;
  localparam int TILE_SCAN = 12;

  // Clocks and resets
  logic       core_rst_n;
  logic       core_from_fabric_rst_n;
  logic       core_from_test_rst_n;
  logic       fabric_rst_n;
  logic       fabric_from_core_rst_n;
  logic       fabric_from_test_rst_n;
  logic       test_rst_n;
  logic       test_from_core_rst_n;
  logic       test_from_fabric_rst_n;
  logic [7:0] tile_clk_en;
  logic [7:0] tile_clk_run;
  logic [7:0] tile_clk;

  // Configuration and status
  logic       cfg_valid;
  logic [2:0] cfg_ng;
  logic [2:0] cfg_kg;
  logic [7:0] cfg_tile_en;
  logic       busy;
  logic       engine_idle;
  logic       nan_seen;
  logic       frame_err;
  logic       panel_done;

  // Memory BIST
  logic        bist_start_request;
  logic        bist_running;
  logic        bist_done;
  logic        bist_fail_any;
  logic [28:0] bist_result;
  logic [28:0] bist_fail;
  logic        bist_sel;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_cmp;
  logic        bist_expect;
  logic        bist_clear;

  // Slicer to banks, scheduler and FP64 unit
  logic            load_allow;
  logic            panel_begin;
  logic            panel_start;
  logic [2:0]      panel_ng;
  logic [2:0]      panel_kg;
  logic [7:0]      panel_tile_en;
  logic            panel_id;
  logic            word_we;
  logic [5:0]      word_row;
  logic [2:0]      word_kgroup;
  logic [6:0][63:0] word_data;
  logic            exp_we;
  logic            exp_panel;
  logic [5:0]      exp_row;
  logic [10:0]     exp_value;
  logic            exp_nan;
  logic            load_done;
  logic            load_complete;

  // Scheduler to banks and crossbar
  logic [7:0]      tile_product;
  logic [2:0]      ctl_kbyte;
  logic            ctl_half;
  logic            ctl_first;
  logic            ctl_shift;
  logic            ctl_copy;
  logic [7:0]      row_tiles;
  logic [7:0]      row_read;
  logic [7:0][3:0] row_bank;
  logic [7:0][7:0] row_addr;
  logic [7:0]      lane_tiles;
  logic [7:0]      lane_read;
  logic [7:0][3:0] lane_bank;
  logic [7:0][7:0] lane_addr;
  logic [7:0][2:0] lane_index;
  logic            lane_half;
  logic [BANKS-1:0][63:0] a_data;
  logic [BANKS-1:0][63:0] t_data;

  // Scheduler to FP64 unit
  logic            seg_push;
  logic [2:0]      seg_sigma;
  logic            seg_panel;
  logic [2:0]      seg_ng;
  logic [7:0]      seg_tiles;
  logic [7:0][6:0] seg_job;
  logic            seg_last;
  logic            seg_drained;

  // FP64 unit to mirror
  logic            final_push;
  logic [2:0]      final_ng;
  logic [7:0]      final_tiles;
  logic [7:0][6:0] final_job;
  logic            final_last;
  logic            final_done;
  logic            final_read_enable;
  logic [6:0]      final_read_address;
  logic [2:0][63:0] final_read_data;

  // Tile ports
  logic [7:0][63:0] tile_row_data;
  logic [7:0]       tile_col_valid;
  logic [7:0][2:0]  tile_col_lane;
  logic [7:0]       tile_col_half;
  logic [7:0][63:0] tile_col_data;
  logic [7:0]       tile_ctl_valid;
  logic [7:0][2:0]  tile_ctl_kbyte;
  logic [7:0]       tile_ctl_half;
  logic [7:0]       tile_ctl_first;
  logic [7:0]       tile_ctl_shift;
  logic [7:0]       tile_ctl_copy;
  logic [7:0]       drn_valid;
  logic [7:0]       drn_ready;
  logic [7:0][95:0] drn_data;

  // Keep a tile clock running while its drain registers hold values
  assign tile_clk_run = tile_clk_en | drn_valid;

  syrk_clkrst u_clkrst (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .hclk                   (hclk),
    .hresetn                (hresetn),
    .tck                    (tck),
    .trst_n                 (trst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .tile_clk_en            (tile_clk_run),
    .core_rst_n             (core_rst_n),
    .core_from_fabric_rst_n (core_from_fabric_rst_n),
    .core_from_test_rst_n   (core_from_test_rst_n),
    .fabric_rst_n           (fabric_rst_n),
    .fabric_from_core_rst_n (fabric_from_core_rst_n),
    .fabric_from_test_rst_n (fabric_from_test_rst_n),
    .test_rst_n             (test_rst_n),
    .test_from_core_rst_n   (test_from_core_rst_n),
    .test_from_fabric_rst_n (test_from_fabric_rst_n),
    .tile_clk               (tile_clk)
  );

  syrk_regs #(.C(C)) u_regs (
    .clk                    (clk),
    .core_rst_n             (core_rst_n),
    .core_from_fabric_rst_n (core_from_fabric_rst_n),
    .hclk                   (hclk),
    .fabric_rst_n           (fabric_rst_n),
    .fabric_from_core_rst_n (fabric_from_core_rst_n),
    .cfg_valid              (cfg_valid),
    .cfg_ng                 (cfg_ng),
    .cfg_kg                 (cfg_kg),
    .cfg_tile_en            (cfg_tile_en),
    .busy                   (busy),
    .ev_panel_done          (panel_done),
    .ev_nan                 (nan_seen),
    .ev_frame_err           (frame_err),
    .bist_done              (bist_done),
    .bist_fail_any          (bist_fail_any),
    .bist_running           (bist_running),
    .bist_result            (bist_result),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hrdata             (ahb_hrdata),
    .ahb_hresp              (ahb_hresp),
    .irq                    (irq)
  );

  syrk_tap u_tap (
    .tck                  (tck),
    .test_rst_n           (test_rst_n),
    .test_from_core_rst_n (test_from_core_rst_n),
    .tms                  (tms),
    .tdi                  (tdi),
    .tdo                  (tdo),
    .bist_start_request   (bist_start_request),
    .bist_done            (bist_done),
    .bist_running         (bist_running),
    .bist_result          (bist_result)
  );

  syrk_mbist u_mbist (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .start_request        (bist_start_request),
    .engine_idle          (engine_idle),
    .bist_fail            (bist_fail),
    .bist_running         (bist_running),
    .bist_done            (bist_done),
    .bist_fail_any        (bist_fail_any),
    .bist_result          (bist_result),
    .bist_sel             (bist_sel),
    .bist_ce              (bist_ce),
    .bist_we              (bist_we),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .bist_cmp             (bist_cmp),
    .bist_expect          (bist_expect),
    .bist_clear           (bist_clear)
  );

  syrk_slicer u_slicer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .op_valid      (op_valid),
    .op_ready      (op_ready),
    .op_data       (op_data),
    .op_last       (op_last),
    .cfg_valid     (cfg_valid),
    .cfg_ng        (cfg_ng),
    .cfg_kg        (cfg_kg),
    .cfg_tile_en   (cfg_tile_en),
    .load_allow    (load_allow),
    .panel_begin   (panel_begin),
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

  syrk_sched #(.C(C)) u_sched (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .panel_begin   (panel_begin),
    .panel_start   (panel_start),
    .panel_ng      (panel_ng),
    .panel_kg      (panel_kg),
    .panel_tile_en (panel_tile_en),
    .panel_id      (panel_id),
    .load_complete (load_complete),
    .panel_done    (panel_done),
    .load_allow    (load_allow),
    .bist_hold     (bist_running),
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

  syrk_banks u_banks (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .panel_start   (panel_start),
    .panel_ng      (panel_ng),
    .panel_kg      (panel_kg),
    .word_we       (word_we),
    .word_row      (word_row),
    .word_kgroup   (word_kgroup),
    .word_data     (word_data),
    .load_done     (load_done),
    .load_complete (load_complete),
    .row_tiles     (row_tiles),
    .row_read      (row_read),
    .row_bank      (row_bank),
    .row_addr      (row_addr),
    .lane_tiles    (lane_tiles),
    .lane_read     (lane_read),
    .lane_bank     (lane_bank),
    .lane_addr     (lane_addr),
    .a_data        (a_data),
    .t_data        (t_data),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_cmp      (bist_cmp),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[23:0])
  );

  syrk_xbar u_xbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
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
    .tile_row_data  (tile_row_data),
    .tile_col_valid (tile_col_valid),
    .tile_col_lane  (tile_col_lane),
    .tile_col_half  (tile_col_half),
    .tile_col_data  (tile_col_data),
    .tile_ctl_valid (tile_ctl_valid),
    .tile_ctl_kbyte (tile_ctl_kbyte),
    .tile_ctl_half  (tile_ctl_half),
    .tile_ctl_first (tile_ctl_first),
    .tile_ctl_shift (tile_ctl_shift),
    .tile_ctl_copy  (tile_ctl_copy)
  );

  syrk_fpacc #(.C(C)) u_fpacc (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .seg_push           (seg_push),
    .seg_sigma          (seg_sigma),
    .seg_panel          (seg_panel),
    .seg_ng             (seg_ng),
    .seg_tiles          (seg_tiles),
    .seg_job            (seg_job),
    .seg_last           (seg_last),
    .seg_drained        (seg_drained),
    .drn_valid          (drn_valid),
    .drn_ready          (drn_ready),
    .drn_data           (drn_data),
    .exp_we             (exp_we),
    .exp_panel          (exp_panel),
    .exp_row            (exp_row),
    .exp_value          (exp_value),
    .exp_nan            (exp_nan),
    .final_push         (final_push),
    .final_ng           (final_ng),
    .final_tiles        (final_tiles),
    .final_job          (final_job),
    .final_last         (final_last),
    .final_done         (final_done),
    .final_read_enable  (final_read_enable),
    .final_read_address (final_read_address),
    .final_read_data    (final_read_data),
    .bist_sel           (bist_sel),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_cmp           (bist_cmp),
    .bist_expect        (bist_expect),
    .bist_clear         (bist_clear),
    .bist_fail          (bist_fail[26:24])
  );

  syrk_mirror #(.C(C)) u_mirror (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .final_push         (final_push),
    .final_ng           (final_ng),
    .final_tiles        (final_tiles),
    .final_job          (final_job),
    .final_last         (final_last),
    .final_done         (final_done),
    .final_read_enable  (final_read_enable),
    .final_read_address (final_read_address),
    .final_read_data    (final_read_data),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_data           (res_data),
    .res_last           (res_last),
    .panel_done         (panel_done),
    .bist_sel           (bist_sel),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_cmp           (bist_cmp),
    .bist_expect        (bist_expect),
    .bist_clear         (bist_clear),
    .bist_fail          (bist_fail[28:27])
  );

  // Gate every scan output with test_mode, so that it reads 0 outside
  // shift. The last flop of a chain has no reset and left scan_out unknown
  // in the four-state check of the routed top. The top's own outputs stay
  // tied here, and the stitch inserts their gates beside the ports.
  logic [8*TILE_SCAN-1:0] tile_scan_out;

  assign scan_out[TOP_SCAN-1:0] = '0;
  assign scan_out[TOP_SCAN +: 8*TILE_SCAN] = tile_scan_out & {8*TILE_SCAN{test_mode}};

  // Place the hardened tiles without a parameter override. The tile is built
  // once at its own default C, which must equal the top's C.
  syrk_tile u_tile0 (
    .clk       (tile_clk[0]),
    .rst_n     (core_rst_n),
    .row_data  (tile_row_data[0]),
    .col_valid (tile_col_valid[0]),
    .col_lane  (tile_col_lane[0]),
    .col_half  (tile_col_half[0]),
    .col_data  (tile_col_data[0]),
    .ctl_valid (tile_ctl_valid[0]),
    .ctl_kbyte (tile_ctl_kbyte[0]),
    .ctl_half  (tile_ctl_half[0]),
    .ctl_first (tile_ctl_first[0]),
    .ctl_shift (tile_ctl_shift[0]),
    .ctl_copy  (tile_ctl_copy[0]),
    .drn_valid (drn_valid[0]),
    .drn_ready (drn_ready[0]),
    .drn_data  (drn_data[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[TOP_SCAN + 0*TILE_SCAN +: TILE_SCAN]),
    .scan_out  (tile_scan_out[0*TILE_SCAN +: TILE_SCAN])
  );

  syrk_tile u_tile1 (
    .clk       (tile_clk[1]),
    .rst_n     (core_rst_n),
    .row_data  (tile_row_data[1]),
    .col_valid (tile_col_valid[1]),
    .col_lane  (tile_col_lane[1]),
    .col_half  (tile_col_half[1]),
    .col_data  (tile_col_data[1]),
    .ctl_valid (tile_ctl_valid[1]),
    .ctl_kbyte (tile_ctl_kbyte[1]),
    .ctl_half  (tile_ctl_half[1]),
    .ctl_first (tile_ctl_first[1]),
    .ctl_shift (tile_ctl_shift[1]),
    .ctl_copy  (tile_ctl_copy[1]),
    .drn_valid (drn_valid[1]),
    .drn_ready (drn_ready[1]),
    .drn_data  (drn_data[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[TOP_SCAN + 1*TILE_SCAN +: TILE_SCAN]),
    .scan_out  (tile_scan_out[1*TILE_SCAN +: TILE_SCAN])
  );

  syrk_tile u_tile2 (
    .clk       (tile_clk[2]),
    .rst_n     (core_rst_n),
    .row_data  (tile_row_data[2]),
    .col_valid (tile_col_valid[2]),
    .col_lane  (tile_col_lane[2]),
    .col_half  (tile_col_half[2]),
    .col_data  (tile_col_data[2]),
    .ctl_valid (tile_ctl_valid[2]),
    .ctl_kbyte (tile_ctl_kbyte[2]),
    .ctl_half  (tile_ctl_half[2]),
    .ctl_first (tile_ctl_first[2]),
    .ctl_shift (tile_ctl_shift[2]),
    .ctl_copy  (tile_ctl_copy[2]),
    .drn_valid (drn_valid[2]),
    .drn_ready (drn_ready[2]),
    .drn_data  (drn_data[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[TOP_SCAN + 2*TILE_SCAN +: TILE_SCAN]),
    .scan_out  (tile_scan_out[2*TILE_SCAN +: TILE_SCAN])
  );

  syrk_tile u_tile3 (
    .clk       (tile_clk[3]),
    .rst_n     (core_rst_n),
    .row_data  (tile_row_data[3]),
    .col_valid (tile_col_valid[3]),
    .col_lane  (tile_col_lane[3]),
    .col_half  (tile_col_half[3]),
    .col_data  (tile_col_data[3]),
    .ctl_valid (tile_ctl_valid[3]),
    .ctl_kbyte (tile_ctl_kbyte[3]),
    .ctl_half  (tile_ctl_half[3]),
    .ctl_first (tile_ctl_first[3]),
    .ctl_shift (tile_ctl_shift[3]),
    .ctl_copy  (tile_ctl_copy[3]),
    .drn_valid (drn_valid[3]),
    .drn_ready (drn_ready[3]),
    .drn_data  (drn_data[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[TOP_SCAN + 3*TILE_SCAN +: TILE_SCAN]),
    .scan_out  (tile_scan_out[3*TILE_SCAN +: TILE_SCAN])
  );

  syrk_tile u_tile4 (
    .clk       (tile_clk[4]),
    .rst_n     (core_rst_n),
    .row_data  (tile_row_data[4]),
    .col_valid (tile_col_valid[4]),
    .col_lane  (tile_col_lane[4]),
    .col_half  (tile_col_half[4]),
    .col_data  (tile_col_data[4]),
    .ctl_valid (tile_ctl_valid[4]),
    .ctl_kbyte (tile_ctl_kbyte[4]),
    .ctl_half  (tile_ctl_half[4]),
    .ctl_first (tile_ctl_first[4]),
    .ctl_shift (tile_ctl_shift[4]),
    .ctl_copy  (tile_ctl_copy[4]),
    .drn_valid (drn_valid[4]),
    .drn_ready (drn_ready[4]),
    .drn_data  (drn_data[4]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[TOP_SCAN + 4*TILE_SCAN +: TILE_SCAN]),
    .scan_out  (tile_scan_out[4*TILE_SCAN +: TILE_SCAN])
  );

  syrk_tile u_tile5 (
    .clk       (tile_clk[5]),
    .rst_n     (core_rst_n),
    .row_data  (tile_row_data[5]),
    .col_valid (tile_col_valid[5]),
    .col_lane  (tile_col_lane[5]),
    .col_half  (tile_col_half[5]),
    .col_data  (tile_col_data[5]),
    .ctl_valid (tile_ctl_valid[5]),
    .ctl_kbyte (tile_ctl_kbyte[5]),
    .ctl_half  (tile_ctl_half[5]),
    .ctl_first (tile_ctl_first[5]),
    .ctl_shift (tile_ctl_shift[5]),
    .ctl_copy  (tile_ctl_copy[5]),
    .drn_valid (drn_valid[5]),
    .drn_ready (drn_ready[5]),
    .drn_data  (drn_data[5]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[TOP_SCAN + 5*TILE_SCAN +: TILE_SCAN]),
    .scan_out  (tile_scan_out[5*TILE_SCAN +: TILE_SCAN])
  );

  syrk_tile u_tile6 (
    .clk       (tile_clk[6]),
    .rst_n     (core_rst_n),
    .row_data  (tile_row_data[6]),
    .col_valid (tile_col_valid[6]),
    .col_lane  (tile_col_lane[6]),
    .col_half  (tile_col_half[6]),
    .col_data  (tile_col_data[6]),
    .ctl_valid (tile_ctl_valid[6]),
    .ctl_kbyte (tile_ctl_kbyte[6]),
    .ctl_half  (tile_ctl_half[6]),
    .ctl_first (tile_ctl_first[6]),
    .ctl_shift (tile_ctl_shift[6]),
    .ctl_copy  (tile_ctl_copy[6]),
    .drn_valid (drn_valid[6]),
    .drn_ready (drn_ready[6]),
    .drn_data  (drn_data[6]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[TOP_SCAN + 6*TILE_SCAN +: TILE_SCAN]),
    .scan_out  (tile_scan_out[6*TILE_SCAN +: TILE_SCAN])
  );

  syrk_tile u_tile7 (
    .clk       (tile_clk[7]),
    .rst_n     (core_rst_n),
    .row_data  (tile_row_data[7]),
    .col_valid (tile_col_valid[7]),
    .col_lane  (tile_col_lane[7]),
    .col_half  (tile_col_half[7]),
    .col_data  (tile_col_data[7]),
    .ctl_valid (tile_ctl_valid[7]),
    .ctl_kbyte (tile_ctl_kbyte[7]),
    .ctl_half  (tile_ctl_half[7]),
    .ctl_first (tile_ctl_first[7]),
    .ctl_shift (tile_ctl_shift[7]),
    .ctl_copy  (tile_ctl_copy[7]),
    .drn_valid (drn_valid[7]),
    .drn_ready (drn_ready[7]),
    .drn_data  (drn_data[7]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[TOP_SCAN + 7*TILE_SCAN +: TILE_SCAN]),
    .scan_out  (tile_scan_out[7*TILE_SCAN +: TILE_SCAN])
  );

`ifndef SYNTHESIS
  // Check each tile clock against the tile's work: running while control,
  // lane data or a drain beat is at the tile and for the five edges to its
  // drain copy, and stopped once the engine has been idle for 20 cycles
  int tile_work_left [8];
  int idle_cycles;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      idle_cycles <= 0;
      for (int tile = 0; tile < 8; tile++) begin
        tile_work_left[tile] <= 0;
      end
    end else begin
      idle_cycles <= busy ? 0 : idle_cycles + 1;
      for (int tile = 0; tile < 8; tile++) begin
        if (tile_ctl_valid[tile] || tile_col_valid[tile] || drn_valid[tile]) begin
          tile_work_left[tile] <= 6;
        end else if (tile_work_left[tile] > 0) begin
          tile_work_left[tile] <= tile_work_left[tile] - 1;
        end
        assert (tile_clk_run[tile] || (tile_work_left[tile] == 0 && !tile_ctl_valid[tile]
                                       && !tile_col_valid[tile] && !drn_valid[tile]))
          else $error("top: tile %0d clock stopped with work at the tile", tile);
        assert (idle_cycles < 20 || !tile_clk_run[tile])
          else $error("top: tile %0d clock running with the engine idle", tile);
      end
    end
  end
`endif

endmodule
