// AHB-Lite master for the top-level testbench

`timescale 1ns/1ps

module syrk_tb_ahb (
  input  logic        hclk,
  output logic        hsel,
  output logic [7:0]  haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int WAIT_LIMIT = 4000;
  localparam real SKEW = 0.1;

  int wait_states = 0;
  int errors = 0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // One transfer with an idle cycle around it. With align = 0 the address
  // phase is driven at once, so the caller controls the first sampling edge.
  // Outputs otherwise change SKEW after the edge, because Verilator can show
  // a value written at an edge to the design's flops on that same edge.
  task automatic transfer(input logic align, input logic select, input logic [1:0] trans,
                          input logic write, input logic [7:0] address, input logic [2:0] size,
                          input logic [31:0] data, output logic [31:0] read_data, output logic error);
    int waits;

    // drive the address phase
    if (align) begin
      @(posedge hclk);
      hsel <= #SKEW select;
      haddr <= #SKEW address;
      htrans <= #SKEW trans;
      hwrite <= #SKEW write;
      hsize <= #SKEW size;
    end else begin
      hsel = select;
      haddr = address;
      htrans = trans;
      hwrite = write;
      hsize = size;
    end

    // wait for the address phase to be taken
    waits = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
      waits++;
      @(posedge hclk);
    end
    hsel <= #SKEW 1'b0;
    htrans <= #SKEW IDLE;
    hwdata <= #SKEW write ? data : 32'hDEAD_BEEF;

    // wait for the data phase to end
    @(posedge hclk);
    while (hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
      waits++;
      @(posedge hclk);
    end
    wait_states += waits;
    read_data = hrdata;
    error = hresp;
    if (waits >= WAIT_LIMIT) begin
      $display("ERROR %0.3f ns: AHB transfer to 0x%02h stuck with hreadyout low", $realtime, address);
      errors++;
    end
    if (!write && !hresp && $isunknown(hrdata)) begin
      $display("ERROR %0.3f ns: AHB read of 0x%02h returned X (%h)", $realtime, address, hrdata);
      errors++;
    end
  endtask

  // Two writes in consecutive address phases. The second address phase is
  // driven while the first transfer's data phase runs.
  task automatic write_pair(input logic [7:0] first_address, input logic [31:0] first_data,
                            input logic [7:0] second_address, input logic [31:0] second_data,
                            output logic first_error, output logic second_error, output int second_waits);
    int waits;

    // first address phase
    @(posedge hclk);
    hsel <= #SKEW 1'b1;
    haddr <= #SKEW first_address;
    htrans <= #SKEW NONSEQ;
    hwrite <= #SKEW 1'b1;
    hsize <= #SKEW 3'd2;
    waits = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
      waits++;
      @(posedge hclk);
    end

    // second address phase over the first data phase
    haddr <= #SKEW second_address;
    hwdata <= #SKEW first_data;
    @(posedge hclk);
    while (hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
      waits++;
      @(posedge hclk);
    end
    first_error = hresp;
    hsel <= #SKEW 1'b0;
    htrans <= #SKEW IDLE;
    hwdata <= #SKEW second_data;

    // second data phase
    second_waits = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1 && second_waits < WAIT_LIMIT) begin
      second_waits++;
      @(posedge hclk);
    end
    second_error = hresp;
    wait_states += waits + second_waits;
    if (waits >= WAIT_LIMIT || second_waits >= WAIT_LIMIT) begin
      $display("ERROR %0.3f ns: AHB write pair to 0x%02h and 0x%02h stuck with hreadyout low", $realtime,
               first_address, second_address);
      errors++;
    end
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data, output logic error);
    transfer(1'b1, 1'b1, NONSEQ, 1'b0, address, 3'd2, 32'h0, data, error);
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    transfer(1'b1, 1'b1, NONSEQ, 1'b1, address, 3'd2, data, unused, error);
  endtask

endmodule
