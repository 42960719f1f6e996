// Partial memory wrapper with BIST

module syrk_rf_128 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,

  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        bist_sel_q;
  logic        bist_ce_q;
  logic        bist_we_q;
  logic [7:0]  bist_addr_q;
  logic        bist_data_q;
  logic        bist_cmp_q;
  logic        bist_expect_q;
  logic        bist_clear_q;
  logic        in_range;
  logic        compare_q;
  logic        expect_q;
  logic [7:0]  byte_mismatch;
  logic        macro_read_enable;
  logic [6:0]  macro_read_address;
  logic        macro_write_enable;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;

  // Register the BIST bus while a test or a clear is under way
  // The controller drives access, write and compare only together with the
  // select, and holds clear through a core reset. Outside these windows the
  // address, data and expect copies are never read, and loading also on the
  // cycle after select or clear falls returns every flag to zero.
  logic bus_load;

  assign bus_load = bist_sel || bist_sel_q || bist_clear || bist_clear_q;

  always_ff @(posedge clk) begin
    if (bus_load) begin
      bist_sel_q    <= bist_sel;
      bist_ce_q     <= bist_ce;
      bist_we_q     <= bist_we;
      bist_addr_q   <= bist_addr;
      bist_data_q   <= bist_data;
      bist_cmp_q    <= bist_cmp;
      bist_expect_q <= bist_expect;
      bist_clear_q  <= bist_clear;
    end
  end

  // Skip addresses beyond the macro depth
  assign in_range = (bist_addr_q[7] == 1'b0);

  // Select the macro inputs
  assign macro_read_enable   = bist_sel_q ? (bist_ce_q & ~bist_we_q & in_range) : read_enable;
  assign macro_read_address  = bist_sel_q ? bist_addr_q[6:0] : read_address;
  assign macro_write_enable  = bist_sel_q ? (bist_ce_q & bist_we_q & in_range) : write_enable;
  assign macro_write_address = bist_sel_q ? bist_addr_q[6:0] : write_address;
  assign macro_write_data    = bist_sel_q ? {64{bist_data_q}} : write_data;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}})
  );

  // Clock the compare stages only while a compare or a clear moves through them
  logic check_load;

  assign check_load = bist_cmp_q || compare_q || (|byte_mismatch) || bist_clear_q;

  // Delay the compare flag to the read data
  always_ff @(posedge clk) begin
    if (check_load) begin
      compare_q <= bist_cmp_q & in_range;
      expect_q  <= bist_expect_q;
    end
  end

  // Compare each byte first. The macro output arrives late in the cycle, so
  // the reduction to one fail bit waits for the next edge.
  always_ff @(posedge clk) begin
    if (check_load) begin
      for (int index = 0; index < 8; index++) begin
        byte_mismatch[index] <= compare_q && (read_data[8*index +: 8] != {8{expect_q}});
      end
    end
  end

  // Keep a sticky fail flag
  always_ff @(posedge clk) begin
    if (check_load) begin
      bist_fail <= !bist_clear_q && (bist_fail || (|byte_mismatch));
    end
  end

endmodule
