// Row exponent and flag tables

module syrk_exp_table #(
  parameter int PORTS = 6
) (
  input  logic                        clk,

  input  logic                        write_enable,
  input  logic                        write_panel,
  input  logic [5:0]                  write_row,
  input  logic [10:0]                 write_exponent,
  input  logic                        write_flag,

  input  logic                        read_enable,
  input  logic [PORTS-1:0][63:0]      read_select,
  output logic [1:0][PORTS-1:0][10:0] read_exponent,
  output logic [1:0][PORTS-1:0]       read_flag
);

  logic [11:0] entry [2][64];

  // Write one row of one panel
  always_ff @(posedge clk) begin
    if (write_enable)
      entry[write_panel][write_row] <= {write_flag, write_exponent};
  end

  // Read both panels, registered
  // Each port's row arrives as a registered one-hot select, so the read is an
  // AND-OR tree with no decoder or address buffers in front of it.
  logic [1:0][PORTS-1:0][11:0] selected;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int p = 0; p < PORTS; p++) begin
        selected[t][p] = '0;
        for (int r = 0; r < 64; r++)
          selected[t][p] = selected[t][p] | (entry[t][r] & {12{read_select[p][r]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      for (int t = 0; t < 2; t++) begin
        for (int p = 0; p < PORTS; p++)
          {read_flag[t][p], read_exponent[t][p]} <= selected[t][p];
      end
    end
  end

endmodule
