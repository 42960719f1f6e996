// fakeregfile_128x64 simulation model

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  // Fault settings
  // A run gives one instance a fault by plusargs that name it by the end of
  // its path, so the same arguments serve the RTL and a flat netlist.
  localparam integer DEPTH = 128;
  localparam integer FAULT_NONE = 0;
  localparam integer FAULT_STUCK = 1;
  localparam integer FAULT_COUPLING = 2;
  localparam integer FAULT_ADDRESS = 3;

  integer fault_class = FAULT_NONE;
  integer fault_word = 0;
  integer fault_bit = 0;
  integer fault_value = 0;
  integer fault_aggressor = 0;
  integer fault_aggressor_bit = 0;
  integer fault_alias = 0;
  string  fault_here;
  string  fault_wanted;
  string  fault_kind;
  reg [6:0]  read_row;
  reg [6:0]  write_row;
  reg [63:0] sensed;

  // Tell whether a path ends with the wanted instance name
  function automatic bit names_this(string path, string wanted);
    string plain;
    int start;
    plain = "";
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] != "\\" && path[index] != " ") begin
        plain = {plain, path.substr(index, index)};
      end
    end
    start = plain.len() - wanted.len();
    if (wanted.len() == 0 || start < 0 || plain.substr(start, plain.len() - 1) != wanted) begin
      return 1'b0;
    end
    return start == 0 || plain[start - 1] == ".";
  endfunction

  // Arm the fault of this instance
  initial begin
    fault_here = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", fault_wanted) && names_this(fault_here, fault_wanted)) begin
      if (!$value$plusargs("sram_fault_kind=%s", fault_kind)) begin
        fault_kind = "";
      end
      void'($value$plusargs("sram_fault_word=%d", fault_word));
      void'($value$plusargs("sram_fault_bit=%d", fault_bit));
      void'($value$plusargs("sram_fault_value=%d", fault_value));
      void'($value$plusargs("sram_fault_aggressor=%d", fault_aggressor));
      void'($value$plusargs("sram_fault_aggressor_bit=%d", fault_aggressor_bit));
      void'($value$plusargs("sram_fault_alias=%d", fault_alias));
      case (fault_kind)
        "stuck": fault_class = FAULT_STUCK;
        "coupling": fault_class = FAULT_COUPLING;
        "address": fault_class = FAULT_ADDRESS;
        default: $fatal(1, "SRAM FAULT %s: unknown kind '%s'", fault_here, fault_kind);
      endcase
      if (fault_word < 0 || fault_word >= DEPTH || fault_aggressor < 0 || fault_aggressor >= DEPTH ||
          fault_alias < 0 || fault_alias >= DEPTH || fault_bit < 0 || fault_bit > 63 ||
          fault_aggressor_bit < 0 || fault_aggressor_bit > 63 || fault_value < 0 || fault_value > 1) begin
        $fatal(1, "SRAM FAULT %s: word, bit or value out of range", fault_here);
      end
      $display("SRAM FAULT armed %s: %s word %0d bit %0d value %0d aggressor %0d bit %0d alias %0d", fault_here,
               fault_kind, fault_word, fault_bit, fault_value, fault_aggressor, fault_aggressor_bit, fault_alias);
    end
  end

  // Hold rdata_out while ren_in is low. A read and a write of the same
  // address on one edge return the old word. An address fault acts on both
  // ports, as one decoder would.
  always @(posedge rclk) begin
    if (ren_in) begin
      read_row = raddr_in;
      if (fault_class == FAULT_ADDRESS && raddr_in == fault_word) begin
        read_row = fault_alias;
        $display("SRAM FAULT event %s: read of address %0d reached word %0d at %0.3f ns", fault_here, raddr_in,
                 read_row, $realtime);
      end
      sensed = memory[read_row];
      if (fault_class == FAULT_STUCK && read_row == fault_word) begin
        sensed[fault_bit] = fault_value[0];
        if (memory[read_row][fault_bit] !== fault_value[0]) begin
          $display("SRAM FAULT event %s: read of word %0d returns bit %0d as %0d at %0.3f ns", fault_here,
                   read_row, fault_bit, fault_value, $realtime);
        end
      end
      rdata_out <= sensed;
    end
  end

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      write_row = waddr_in;
      if (fault_class == FAULT_ADDRESS && waddr_in == fault_word) begin
        write_row = fault_alias;
        $display("SRAM FAULT event %s: write of address %0d reached word %0d at %0.3f ns", fault_here, waddr_in,
                 write_row, $realtime);
      end
      memory[write_row] <= (memory[write_row] & ~wmask_in) | (wdata_in & wmask_in);

      // Let a rising aggressor bit set the victim, after the word itself
      if (fault_class == FAULT_COUPLING && write_row == fault_aggressor && wmask_in[fault_aggressor_bit] &&
          memory[write_row][fault_aggressor_bit] === 1'b0 && wdata_in[fault_aggressor_bit] === 1'b1) begin
        memory[fault_word][fault_bit] <= fault_value[0];
        $display("SRAM FAULT event %s: word %0d bit %0d rose, word %0d bit %0d set to %0d from %b at %0.3f ns",
                 fault_here, write_row, fault_aggressor_bit, fault_word, fault_bit, fault_value,
                 write_row == fault_word && wmask_in[fault_bit] ? wdata_in[fault_bit] : memory[fault_word][fault_bit],
                 $realtime);
      end
    end
  end

endmodule
