// JTAG TAP controller

module syrk_tap (
  input  logic        tck,
  input  logic        test_rst_n,
  input  logic        test_from_core_rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        bist_start_request,
  input  logic        bist_done,
  input  logic        bist_running,
  input  logic [28:0] bist_result
);

  localparam logic [3:0]  INSTRUCTION_IDCODE      = 4'b0001;
  localparam logic [3:0]  INSTRUCTION_BIST_START  = 4'b1000;
  localparam logic [3:0]  INSTRUCTION_BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE            = 32'h1059_A001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic        select_idcode;
  logic        select_start;
  logic        select_status;
  logic        select_long;
  logic        bist_done_sync;
  logic        bist_running_sync;
  logic [1:0]  bist_pair_q;
  logic [1:0]  done_age;
  logic [28:0] fail_copy;
  logic        report_running;
  logic        report_done;

  // Follow the TAP state diagram
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck) begin
    if (!test_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Shift and update the instruction
  always_ff @(posedge tck) begin
    if (!test_rst_n) begin
      instruction_shift <= INSTRUCTION_IDCODE;
      instruction       <= INSTRUCTION_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction       <= INSTRUCTION_IDCODE;
        CAPTURE_IR:       instruction_shift <= 4'b0001;
        SHIFT_IR:         instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction       <= instruction_shift;
        default:          ;
      endcase
    end
  end

  // Decode the instruction; unused codes select BYPASS
  assign select_idcode = instruction == INSTRUCTION_IDCODE;
  assign select_start  = instruction == INSTRUCTION_BIST_START;
  assign select_status = instruction == INSTRUCTION_BIST_STATUS;
  assign select_long   = select_idcode || select_status;

  // Synchronize the BIST state
  syrk_sync #(.STAGES(2), .WIDTH(2)) u_bist_sync (
    .clk      (tck),
    .rst_n    (test_rst_n),
    .data_in  ({bist_running, bist_done}),
    .data_out ({bist_running_sync, bist_done_sync})
  );

  // Copy the fail bits on the first edge that sees done, and report done
  // only once done is seen again from a sample taken after the copy. A core
  // reset clears done and the fail bits on one clk edge, so the copy keeps
  // the run's bits until done is reported low.
  always_ff @(posedge tck) begin
    if (!test_rst_n) begin
      done_age  <= 2'd0;
      fail_copy <= 29'h0;
    end else if (!bist_done_sync) begin
      done_age <= 2'd0;
    end else begin
      if (done_age == 2'd0) begin
        fail_copy <= bist_result;
      end
      if (done_age != 2'd3) begin
        done_age <= done_age + 2'd1;
      end
    end
  end

  // Report one state of the controller. Running and done change on one clk
  // edge, so a pair that differs from the one before may mix two states
  // and is held back for an edge.
  always_ff @(posedge tck) begin
    if (!test_rst_n) begin
      bist_pair_q    <= 2'b00;
      report_running <= 1'b0;
      report_done    <= 1'b0;
    end else begin
      bist_pair_q <= {bist_running_sync, bist_done_sync};
      if ({bist_running_sync, bist_done_sync} == bist_pair_q) begin
        if (!bist_done_sync) begin
          report_running <= bist_running_sync;
          report_done    <= 1'b0;
        end else if (done_age == 2'd3) begin
          report_running <= 1'b0;
          report_done    <= 1'b1;
        end
      end
    end
  end

  // Capture and shift the data registers
  always_ff @(posedge tck) begin
    if (!test_rst_n) begin
      data_shift <= 32'h0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        data_shift <= IDCODE_VALUE;
      end else if (select_status) begin
        data_shift <= {1'b0, report_running, report_done, report_done ? fail_copy : 29'h0};
      end else begin
        data_shift[0] <= 1'b0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_long) begin
        data_shift <= {tdi, data_shift[31:1]};
      end else begin
        data_shift[0] <= tdi;
      end
    end
  end

  // Raise the BIST start request on the edge that enters Update-DR and keep
  // it for that state. A test reset holds the request as it is, so trst_n can
  // neither start a run nor stop one already sent. While the core is in reset
  // the request is cleared, and the core absorbs both edges. Only a rising
  // edge starts a run, so tck stopping and resuming around a core reset
  // cannot start one either.
  always_ff @(posedge tck) begin
    if (!test_from_core_rst_n) begin
      bist_start_request <= 1'b0;
    end else if (test_rst_n) begin
      bist_start_request <= (state_next == UPDATE_DR) && select_start && data_shift[0];
    end
  end

  // Launch tdo on the falling edge
  always_ff @(negedge tck) begin
    if (!test_rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end
  end

endmodule
