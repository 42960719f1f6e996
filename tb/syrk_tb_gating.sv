// Tile clock and bank enable checks

`timescale 1ns/1ps

package syrk_tb_gating_pkg;

  localparam int TILES = 8;
  localparam int BANKS = 24;
  localparam int MARCH_STEPS = 10 * 256;

  // Panel and reset state from the port monitor
  bit [TILES-1:0] tiles_allowed = '0;
  bit panels_idle = 1'b0;
  bit core_reset = 1'b1;

  // Checks in place
  bit [TILES-1:0] tile_found = '0;
  bit [TILES-1:0] gate_found = '0;
  int banks_found = 0;
  int marches_done = 0;

  // Give the tile number that follows the last "tile" in a path, or -1
  function automatic int tile_in_path(string path);
    int found;
    found = -1;
    for (int index = 0; index + 5 <= path.len(); index++) begin
      if (path.substr(index, index + 3) == "tile" && path[index + 4] >= "0" && path[index + 4] <= "7"
          && (index + 5 == path.len() || path[index + 5] == "." || path[index + 5] == " ")) begin
        found = path[index + 4] - "0";
      end
    end
    return found;
  endfunction

  // Give the tile of a clock gate in u_clkrst, or -1 for any other gate
  function automatic int gate_in_path(string path);
    string key;
    key = "u_clkrst.g_tile[";
    for (int index = 0; index + key.len() < path.len(); index++) begin
      if (path.substr(index, index + key.len() - 1) == key) begin
        return path[index + key.len()] - "0";
      end
    end
    return -1;
  endfunction

  // Describe March C- step s on a 256-word bank: up(w0), up(r0, w1),
  // up(r1, w0), down(r0, w1), down(r1, w0), up(r0)
  function automatic void march_step(int step, output bit write, output bit [7:0] address, output bit value);
    int element;
    int offset;
    if (step < 256) begin
      write = 1'b1;
      address = 8'(step);
      value = 1'b0;
      return;
    end
    if (step >= 2304) begin
      write = 1'b0;
      address = 8'(step - 2304);
      value = 1'b0;
      return;
    end
    element = 1 + (step - 256) / 512;
    offset = (step - 256) % 512;
    write = offset % 2 == 1;
    address = element >= 3 ? 8'(255 - offset / 2) : 8'(offset / 2);
    value = write ? element % 2 == 1 : element % 2 == 0;
  endfunction

endpackage

// Follow panels, TILE_EN and the core reset at the ports
module syrk_tb_gating (
  input logic        clk,
  input logic        rst_n,
  input logic        hclk,
  input logic        hresetn,
  input logic        op_valid,
  input logic        op_ready,
  input logic        res_valid,
  input logic        res_ready,
  input logic        res_last,
  input logic        ahb_hsel,
  input logic [7:0]  ahb_haddr,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [31:0] ahb_hwdata,
  input logic [31:0] ahb_hrdata,
  input logic        ahb_hready,
  input logic        ahb_hresp
);
  import syrk_tb_gating_pkg::*;

  // Tile clocks run through a core reset and until the scheduler's hold
  // count has run out after it, so that the tile registers take their
  // synchronous reset. 24 cycles cover the two synchronizer stages, the
  // hold of 15 cycles and the gate.
  localparam int RESET_TAIL = 24;

  logic [7:0] tile_enable = 8'hFF;
  logic [7:0] tile_enable_before = 8'hFF;
  logic config_pending = 1'b1;
  logic write_tile_enable = 1'b0;
  logic read_status = 1'b0;

  logic [7:0] open_masks [$];
  int panel = 0;
  int beat = 0;
  int tail = 0;
  int march_runs = 0;

  // Follow TILE_EN on the bus. A panel whose first beat comes while a
  // write is pending may take the value before it.
  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      if (tile_enable != 8'hFF) begin
        tile_enable_before = tile_enable;
      end
      tile_enable = 8'hFF;
      config_pending = 1'b1;
      write_tile_enable = 1'b0;
      read_status = 1'b0;
    end else if (ahb_hready === 1'b1) begin
      if (write_tile_enable && ahb_hresp === 1'b0 && ahb_hwdata[7:0] != 8'h00) begin
        tile_enable_before = tile_enable;
        tile_enable = ahb_hwdata[7:0];
        config_pending = 1'b1;
      end
      if (read_status && ahb_hresp === 1'b0 && ahb_hrdata[4] === 1'b0) begin
        config_pending = 1'b0;
      end
      write_tile_enable = ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_haddr == 8'h08;
      read_status = ahb_hsel && ahb_htrans[1] && !ahb_hwrite && ahb_haddr == 8'h0C;
    end
  end

  // Mark the core reset at once
  always @(rst_n) begin
    if (rst_n !== 1'b1) begin
      core_reset = 1'b1;
    end
  end

  // Open a panel at its first beat and close it at its res_last. The
  // source's beat count ends a panel, because op_last may be misplaced.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      open_masks.delete();
      panel = 0;
      beat = 0;
      tail = RESET_TAIL;
      core_reset = 1'b1;
    end else begin
      if (op_valid === 1'b1 && op_ready === 1'b1) begin
        if (beat == 0) begin
          open_masks.push_back(tile_enable | (config_pending ? tile_enable_before : 8'h00));
        end
        beat++;
        if (beat >= syrk_tb.u_source.queue_count[panel]) begin
          panel++;
          beat = 0;
        end
      end
      if (res_valid === 1'b1 && res_ready === 1'b1 && res_last === 1'b1 && open_masks.size() > 0) begin
        void'(open_masks.pop_front());
      end
      if (tail > 0) begin
        tail--;
      end
      core_reset = tail > 0;
    end

    tiles_allowed = '0;
    foreach (open_masks[index]) begin
      tiles_allowed |= open_masks[index];
    end
    panels_idle = open_masks.size() == 0;
  end

  // Require every check to have found its place
  initial begin
    #1.0;
    $display("gating checks on tiles 0x%02h, tile clock gates 0x%02h and %0d banks", tile_found, gate_found,
             banks_found);
    if ((tile_found | gate_found) != 8'hFF || banks_found != BANKS) begin
      $error("gating checks found tiles 0x%02h, tile clock gates 0x%02h and %0d of %0d banks", tile_found,
             gate_found, banks_found, BANKS);
    end
  end

  // Report each March C- run that every bank completed in order
  always @(posedge clk) begin
    if (marches_done >= BANKS * (march_runs + 1)) begin
      march_runs++;
      $display("%0.3f ns: March C- run %0d in order on all %0d banks", $realtime, march_runs, BANKS);
    end
  end

endmodule

// A tile clock edge needs an open panel whose TILE_EN holds the tile
module syrk_tb_tile_clock_check (
  input logic clock
);
  import syrk_tb_gating_pkg::*;

  int tile = -1;

  initial begin
    tile = tile_in_path($sformatf("%m"));
    if (tile >= 0) begin
      tile_found[tile] = 1'b1;
    end
  end

  always @(posedge clock) begin
    if (tile >= 0 && !core_reset && !tiles_allowed[tile]) begin
      $error("tile %0d clocked with %0s (tiles allowed 0x%02h)", tile,
             panels_idle ? "no panel open" : "a panel whose TILE_EN leaves it out", tiles_allowed);
    end
  end

endmodule

// The same rule at the tile clock gates of u_clkrst. The gate passes an
// edge when its enable or test enable is high before it, and sampling on
// the common clock keeps the other gates' checks cheap.
module syrk_tb_gate_check (
  input logic clock,
  input logic enable,
  input logic test_enable
);
  import syrk_tb_gating_pkg::*;

  int tile = -1;

  initial begin
    tile = gate_in_path($sformatf("%m"));
    if (tile >= 0) begin
      gate_found[tile] = 1'b1;
    end
  end

  always @(posedge clock) begin
    if (tile >= 0 && !core_reset && !tiles_allowed[tile] && (enable | test_enable) !== 1'b0) begin
      $error("clock gate of tile %0d open with %0s (tiles allowed 0x%02h)", tile,
             panels_idle ? "no panel open" : "a panel whose TILE_EN leaves it out", tiles_allowed);
    end
  end

endmodule

// A bank enable with no panel open must be the next March C- operation
module syrk_tb_bank_enable_check (
  input logic        clock,
  input logic        enable,
  input logic        write,
  input logic [7:0]  address,
  input logic [63:0] data
);
  import syrk_tb_gating_pkg::*;

  int step = 0;
  bit want_write;
  bit [7:0] want_address;
  bit want_value;

  initial begin
    banks_found++;
  end

  always @(posedge clock) begin
    if (core_reset) begin
      step = 0;
    end else if (!panels_idle) begin
      if (step != 0) begin
        $error("bank left March C- after %0d of %0d operations when a panel opened", step, MARCH_STEPS);
      end
      step = 0;
    end else if (enable !== 1'b0) begin
      march_step(step, want_write, want_address, want_value);
      if (enable !== 1'b1 || write !== want_write || address !== want_address
          || (want_write && data !== {64{want_value}})) begin
        $error("bank enabled with no panel open outside March C-: %0s of 0x%02h where operation %0d is %0s%0d at 0x%02h",
               write === 1'b1 ? "write" : write === 1'b0 ? "read" : "unknown access", address, step,
               want_write ? "w" : "r", want_value, want_address);
        step = 0;
      end else if (step == MARCH_STEPS - 1) begin
        step = 0;
        marches_done++;
      end else begin
        step++;
      end
    end
  end

endmodule

bind syrk_tb syrk_tb_gating u_gating (
  .clk        (clk),
  .rst_n      (rst_n),
  .hclk       (hclk),
  .hresetn    (hresetn),
  .op_valid   (op_valid),
  .op_ready   (op_ready),
  .res_valid  (res_valid),
  .res_ready  (res_ready),
  .res_last   (res_last),
  .ahb_hsel   (ahb_hsel),
  .ahb_haddr  (ahb_haddr),
  .ahb_htrans (ahb_htrans),
  .ahb_hwrite (ahb_hwrite),
  .ahb_hwdata (ahb_hwdata),
  .ahb_hrdata (ahb_hrdata),
  .ahb_hready (ahb_hready),
  .ahb_hresp  (ahb_hresp)
);

// Watch each tile clock at the tile, and at its gate cell in a top that is
// flattened with its tiles
bind syrk_tile syrk_tb_tile_clock_check u_clock_rule (.clock(clk));

bind ICGx1_ASAP7_75t_R syrk_tb_gate_check u_clock_rule (
  .clock       (CLK),
  .enable      (ENA),
  .test_enable (SE)
);

bind fakeram_256x64 syrk_tb_bank_enable_check u_enable_rule (
  .clock   (clk),
  .enable  (ce_in),
  .write   (we_in),
  .address (addr_in),
  .data    (wd_in)
);
