// Sequential cell models for netlist simulation

`timescale 1ns/1ps

// Every register updates with a nonblocking assignment, so that a flop
// behind a clock gate or a clock buffer samples its data before any flop
// of the same edge has changed. The kit's models update at once and race
// in a simulation without delays.
module scan_model_flop #(
  parameter FALLING = 0
) (
  input  CLK,
  input  D,
  input  SE,
  input  SI,
  output QN
);

  reg state;
  wire edge_clock = FALLING ? ~CLK : CLK;

  always @(posedge edge_clock) begin
    state <= SE ? SI : D;
  end

  assign QN = ~state;

endmodule

module scan_model_reset_flop (
  input  CLK,
  input  D,
  input  RESETN,
  input  SETN,
  output QN
);

  reg state;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      state <= 1'b0;
    end else if (!SETN) begin
      state <= 1'b1;
    end else begin
      state <= D;
    end
  end

  assign QN = ~state;

endmodule

module scan_model_latch #(
  parameter OPEN_HIGH = 1
) (
  input  CLK,
  input  D,
  output Q
);

  reg state;

  always @(CLK or D) begin
    if (CLK == OPEN_HIGH) begin
      state <= D;
    end
  end

  assign Q = state;

endmodule

module scan_model_clock_gate (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  // Hold the enable open while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
