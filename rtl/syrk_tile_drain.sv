// Tile drain registers and chains

module syrk_tile_drain #(
  parameter int C = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   copy,
  input  logic [8*C-1:0][31:0]   accumulators,
  output logic                   drn_valid,
  input  logic                   drn_ready,
  output logic [95:0]            drn_data
);

  localparam int VALUES = 8 * C;
  localparam int BEATS = (VALUES + 2) / 3;
  localparam int BEAT_BITS = $clog2(BEATS);

  logic                 transfer;
  logic                 last_beat;
  logic                 chain_enable;
  logic [BEAT_BITS-1:0] beat;

  assign transfer = drn_valid && drn_ready;
  assign last_beat = beat == BEAT_BITS'(BEATS - 1);
  assign chain_enable = copy || transfer;

  // Count beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drn_valid <= 1'b0;
      beat <= '0;
    end else if (copy) begin
      drn_valid <= 1'b1;
      beat <= '0;
    end else if (transfer) begin
      drn_valid <= !last_beat;
      beat <= last_beat ? '0 : beat + 1'b1;
    end
  end

  // Chain l holds values l, l+3, l+6 and so on
  // Every transfer shifts zeros in at the tail, so a chain that is one value
  // short reads zero on the last beat and every chain reads zero once drained.
  for (genvar l = 0; l < 3; l++) begin : g_chain
    localparam int LENGTH = (VALUES - l + 2) / 3;

    logic        gated_clock;
    logic [31:0] value [LENGTH];

    syrk_clock_gate u_gate (
      .clk         (clk),
      .enable      (chain_enable),
      .test_enable (test_enable),
      .gated_clk   (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      for (int m = 0; m < LENGTH; m++) begin
        if (copy)
          value[m] <= accumulators[3*m + l];
        else if (m + 1 < LENGTH)
          value[m] <= value[m + 1];
        else
          value[m] <= '0;
      end
    end

    assign drn_data[32*l +: 32] = value[0];
  end

  // Check that a copy never overwrites values still to be sent
  assert property (@(posedge clk) disable iff (!rst_n)
    copy |-> !drn_valid || (transfer && last_beat))
    else $error("drain copy while beat %0d of %0d is still unsent", beat, BEATS);

endmodule
