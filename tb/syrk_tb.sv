// SYRK engine top-level testbench

`timescale 1ns/1ps

module syrk_tb;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SIZE = 8'h04;
  localparam logic [7:0] REG_TILE_EN = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h10;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h14;
  localparam logic [7:0] REG_PANELS = 8'h18;
  localparam logic [7:0] REG_BIST_RESULT = 8'h1C;

  // STATUS bits
  localparam int BUSY = 0;
  localparam int NAN_SEEN = 1;
  localparam int FRAME_ERR = 2;
  localparam int CFG_ERR = 3;
  localparam int CFG_PENDING = 4;
  localparam int BIST_DONE = 8;
  localparam int BIST_FAIL = 9;
  localparam int BIST_RUNNING = 10;

  // IRQ bits
  localparam int IRQ_PANEL = 0;
  localparam int IRQ_NAN = 1;
  localparam int IRQ_ERROR = 2;
  localparam int IRQ_BIST = 3;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_START = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h1059_A001;

  // AHB transfer types and sizes
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'd2;

  // minimum reset lengths in ns
  localparam real RST_MIN_NS = 84.0;
  localparam real HRESET_MIN_NS = 10.0;
  localparam real TRST_MIN_NS = 80.0;
  localparam real RESET_LONG_NS = 150.0;

  // March C- touches every address ten times
  localparam int MARCH_CYCLES = 10 * 256;
  localparam int START_OFFSETS = 6;
  localparam int MAX_META = 512;

  // clocks
  real clk_period;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    clk_period = 0.714;
    void'($value$plusargs("period_ns=%f", clk_period));
    #0.113;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.389;
    forever #0.714 hclk = ~hclk;
  end

  initial begin
    #3.71;
    forever #10.0 tck = ~tck;
  end

  // design under test
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic trst_n = 1'b1;
  logic tms;
  logic tdi;
  logic tdo;
  logic op_valid;
  logic op_ready;
  logic [255:0] op_data;
  logic op_last;
  logic res_valid;
  logic res_ready;
  logic [255:0] res_data;
  logic res_last;
  logic ahb_hsel;
  logic [7:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [139:0] scan_in = '0;
  logic [139:0] scan_out;

  // single slave, so the bus HREADY is the slave's own
  assign ahb_hready = ahb_hreadyout;

  syrk_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .op_last(op_last),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  syrk_tb_ahb u_ahb (
    .hclk(hclk),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hreadyout(ahb_hreadyout),
    .hrdata(ahb_hrdata),
    .hresp(ahb_hresp)
  );

  syrk_tb_tap u_tap (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  syrk_tb_source u_source (
    .clk(clk),
    .op_valid(op_valid),
    .op_data(op_data),
    .op_last(op_last),
    .op_ready(op_ready)
  );

  syrk_tb_sink u_sink (
    .clk(clk),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last)
  );

  // run state
  string test_name;
  string cases_dir;
  string phase = "start";
  int seed;
  int errors = 0;
  int lanes = 6;
  longint cycle = 0;
  longint watchdog_cycles = 0;
  logic outputs_checked = 1'b0;

  // loaded case
  string case_name;
  logic [31:0] meta [0:MAX_META-1];
  int panel_count;
  int panel_rows [0:63];
  int panel_depth [0:63];
  int panel_in_first [0:63];
  int panel_in_beats [0:63];
  int panel_out_first [0:63];
  int panel_out_beats [0:63];
  int panel_flags [0:63];
  int sent_panels = 0;

  always @(posedge clk) begin
    cycle++;
  end

  task automatic fail(input string message);
    $display("ERROR %0.3f ns: %s", $realtime, message);
    errors++;
  endtask

  task automatic note(input string message);
    $display("%0.3f ns: %s", $realtime, message);
  endtask

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic fabric_clocks(input int count);
    repeat (count) @(posedge hclk);
  endtask

  // Monitors

  // op_ready is forced low asynchronously with the core reset
  always @(negedge rst_n) begin
    #0.001;
    if (op_ready !== 1'b0) begin
      fail("op_ready is not low 1 ps after rst_n fell");
    end
  end

  always @(posedge clk or negedge clk) begin
    if (rst_n === 1'b0 && op_ready !== 1'b0) begin
      fail("op_ready is not low while rst_n is low");
    end
  end

  // longest op_ready low stretch since a test cleared it
  int ready_low = 0;
  int ready_low_longest = 0;

  always @(posedge clk) begin
    ready_low = op_ready === 1'b1 ? 0 : ready_low + 1;
    ready_low_longest = ready_low > ready_low_longest ? ready_low : ready_low_longest;
  end

  // no X on control outputs once reset has acted
  always @(posedge clk) begin
    if (outputs_checked && $isunknown({op_ready, res_valid})) begin
      fail($sformatf("X on op_ready %b or res_valid %b", op_ready, res_valid));
    end
    if (outputs_checked && res_valid === 1'b1 && $isunknown({res_data, res_last})) begin
      fail("X on res_data or res_last while res_valid is high");
    end
  end

  always @(posedge hclk) begin
    if (outputs_checked && hresetn && $isunknown({ahb_hreadyout, ahb_hresp, irq})) begin
      fail($sformatf("X on hreadyout %b, hresp %b or irq %b", ahb_hreadyout, ahb_hresp, irq));
    end
  end

  // watchdog
  initial begin
    wait (watchdog_cycles > 0);
    while (cycle < watchdog_cycles) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog after %0d core cycles in phase '%s'", cycle, phase));
    $display("  sent %0d operand beats, received %0d result beats", u_source.accepted, u_sink.received);
    finish();
  end

  // Registers

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    logic error;
    u_ahb.read(address, data, error);
    if (error) begin
      fail($sformatf("read of 0x%02h got ERROR", address));
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic error;
    u_ahb.write(address, data, error);
    if (error) begin
      fail($sformatf("write of 0x%08h to 0x%02h got ERROR", data, address));
    end
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data,
                     value, mask));
    end
  endtask

  // Expect an ERROR response and no change of the register behind it
  task automatic access_expect_error(input logic write, input logic [7:0] address, input logic [2:0] size,
                                     input logic [31:0] data, input string what);
    logic [31:0] read_data;
    logic error;
    u_ahb.transfer(1'b1, 1'b1, HTRANS_NONSEQ, write, address, size, data, read_data, error);
    if (!error) begin
      fail($sformatf("%s: %s of 0x%02h with size %0d got OKAY", what, write ? "write" : "read", address, size));
    end
  endtask

  // Poll STATUS until the configuration has reached the core
  task automatic wait_config();
    logic [31:0] status;
    logic error;
    int polls;
    polls = 0;
    do begin
      u_ahb.read(REG_STATUS, status, error);
      polls++;
    end while ((error || status[CFG_PENDING]) && polls < 500);
    if (polls >= 500) begin
      fail("configuration still pending after 500 STATUS reads");
    end
  endtask

  task automatic configure(input int rows, input int depth, input logic [7:0] tile_enable);
    reg_write(REG_SIZE, size_word(rows, depth));
    wait_config();
    reg_write(REG_TILE_EN, {24'b0, tile_enable});
    wait_config();
  endtask

  function automatic logic [31:0] size_word(input int rows, input int depth);
    logic [2:0] ng;
    logic [2:0] kg;
    ng = 3'(rows / 8 - 1);
    kg = 3'(depth / 8 - 1);
    return {21'b0, kg, 5'b0, ng};
  endfunction

  task automatic wait_op_ready(input int limit);
    int waited;
    waited = 0;
    while (op_ready !== 1'b1 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("op_ready still low after %0d cycles", limit));
    end
  endtask

  // Resets

  task automatic power_up();
    logic [31:0] data;
    logic error;
    int polls;

    // assert every reset before the first clock edge, so that no flop or
    // assertion in the design sees an edge with its start state
    phase = "power-up reset";
    #0.05;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    #(RESET_LONG_NS);
    rst_n = 1'b1;
    #0.31;
    hresetn = 1'b1;
    #1.17;
    trst_n = 1'b1;

    // wait for the core flag to clear and the configuration to be resent
    fabric_clocks(4);
    outputs_checked = 1'b1;
    polls = 0;
    do begin
      u_ahb.read(REG_STATUS, data, error);
      polls++;
    end while ((error || data[CFG_PENDING]) && polls < 500);
    if (polls >= 500) begin
      fail("engine not ready 500 STATUS reads after the power-up reset");
    end

    // identify the engine
    reg_read(REG_ID, data);
    if (data[31:8] !== 24'h5359_01) begin
      fail($sformatf("ID reads 0x%08h", data));
    end
    lanes = int'(data[7:0]);
    if (lanes != 3 && lanes != 4 && lanes != 6) begin
      fail($sformatf("ID gives %0d lanes per tile", lanes));
      lanes = 6;
    end
    note($sformatf("engine ID 0x%08h, %0d lanes per tile", data, lanes));
  endtask

  // Assert resets together (bit 0 rst_n, bit 1 hresetn, bit 2 trst_n), each for its own length
  task automatic pulse_resets(input int which, input real core_ns, input real fabric_ns, input real test_ns);
    if (which[0]) begin
      rst_n = 1'b0;
      u_source.abort();
      u_sink.flush(1'b1);
    end
    if (which[1]) begin
      hresetn = 1'b0;
    end
    if (which[2]) begin
      trst_n = 1'b0;
    end
    fork
      if (which[0]) begin
        #(core_ns);
        rst_n = 1'b1;
      end
      if (which[1]) begin
        #(fabric_ns);
        hresetn = 1'b1;
      end
      if (which[2]) begin
        #(test_ns);
        trst_n = 1'b1;
      end
      if (which[0]) begin
        #(3.0 * clk_period);
        u_sink.flush(1'b0);
      end
    join
  endtask

  // Cases

  task automatic load_case(input string name);
    string path;
    int in_total;
    int out_total;

    case_name = name;
    path = {cases_dir, "/", name, "_meta.hex"};
    for (int i = 0; i < MAX_META; i++) begin
      meta[i] = 32'hFFFF_FFFF;
    end
    $readmemh(path, meta);
    panel_count = int'(meta[0]);
    if (panel_count < 1 || panel_count > 16) begin
      fail($sformatf("%s is missing or gives %0d panels", path, panel_count));
      panel_count = 0;
      return;
    end

    // check every panel's sizes against the stream rules
    in_total = 0;
    out_total = 0;
    for (int p = 0; p < panel_count; p++) begin
      panel_rows[p] = int'(meta[1 + 5 * p]);
      panel_depth[p] = int'(meta[2 + 5 * p]);
      panel_in_beats[p] = int'(meta[3 + 5 * p]);
      panel_out_beats[p] = int'(meta[4 + 5 * p]);
      panel_flags[p] = int'(meta[5 + 5 * p]);
      panel_in_first[p] = in_total;
      panel_out_first[p] = out_total;
      if (panel_rows[p] < 8 || panel_rows[p] > 64 || panel_rows[p] % 8 != 0 || panel_depth[p] < 8
          || panel_depth[p] > 48 || panel_depth[p] % 8 != 0
          || panel_in_beats[p] != panel_rows[p] * panel_depth[p] / 4
          || panel_out_beats[p] != panel_rows[p] * panel_rows[p] / 4) begin
        fail($sformatf("%s panel %0d: N %0d K %0d in %0d out %0d do not fit", path, p, panel_rows[p],
                       panel_depth[p], panel_in_beats[p], panel_out_beats[p]));
      end
      in_total += panel_in_beats[p];
      out_total += panel_out_beats[p];
    end

    u_source.load({cases_dir, "/", name, "_in.hex"}, in_total);
    u_sink.load({cases_dir, "/", name, "_out.hex"}, out_total);
    note($sformatf("case %s: %0d panels, %0d operand beats, %0d result beats", name, panel_count, in_total,
                   out_total));
  endtask

  // Queue panel p of the loaded case on both streams
  task automatic queue_panel(input int p, input int last_at);
    u_sink.push(panel_out_first[p], panel_out_beats[p], sent_panels);
    u_source.push(panel_in_first[p], panel_in_beats[p], last_at);
    sent_panels++;
  endtask

  // Send the loaded case, rewriting SIZE where the next panel needs it.
  // With early_size the write follows the previous panel's first beat,
  // otherwise its last beat.
  task automatic send_case(input int repeats, input logic early_size);
    logic [31:0] size_now;
    int index;
    reg_read(REG_SIZE, size_now);
    index = u_source.queued;
    for (int r = 0; r < repeats; r++) begin
      for (int p = 0; p < panel_count; p++) begin
        if (size_word(panel_rows[p], panel_depth[p]) != size_now) begin
          if (index > 0) begin
            while (early_size ? (u_source.current < index - 1 || (u_source.current == index - 1 && u_source.beat == 0))
                              : u_source.current < index) begin
              @(posedge clk);
            end
          end
          size_now = size_word(panel_rows[p], panel_depth[p]);
          reg_write(REG_SIZE, size_now);
          wait_config();
        end
        queue_panel(p, -1);
        index++;
      end
    end
  endtask

  task automatic wait_results(input int limit);
    int waited;
    waited = 0;
    while (!u_sink.done() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!u_sink.done()) begin
      fail($sformatf("only %0d of %0d result panels after %0d cycles (%0d beats received)", u_sink.current,
                     u_sink.expected, limit, u_sink.received));
    end

    // watch for extra beats
    clocks(200);
    note($sformatf("%0d result panels received, %0d beats in all", u_sink.current, u_sink.received));
  endtask

  task automatic run_case(input string name, input int repeats, input logic early_size, input int limit);
    phase = {"case ", name};
    load_case(name);
    send_case(repeats, early_size);
    wait_results(limit);
  endtask

  task automatic expect_panels(input int count);
    fabric_clocks(40);
    reg_expect(REG_PANELS, 32'hFFFF_FFFF, count, "PANELS");
  endtask

  // Compute cycles of a panel from the job table's size: every job takes
  // 49*K issued cycles and a sub-round takes one job per enabled tile.
  function automatic longint compute_cycles(input int rows, input int depth, input int tiles);
    int groups;
    int columns;
    int jobs;
    int subrounds;
    groups = rows / 8;
    columns = 4 * groups * (groups + 1);
    jobs = (columns + lanes - 1) / lanes;
    subrounds = 0;
    for (int first = 0; first < jobs; first += 8) begin
      int in_round;
      in_round = jobs - first < 8 ? jobs - first : 8;
      subrounds += (in_round + tiles - 1) / tiles;
    end
    return longint'(subrounds) * 49 * depth;
  endfunction

  // Print a power window inside the compute phase of queued panel index
  task automatic print_window(input int index, input int rows, input int depth, input int tiles);
    real start_ns;
    real end_ns;
    real compute_ns;
    compute_ns = real'(compute_cycles(rows, depth, tiles)) * clk_period;
    start_ns = u_source.last_time[index] + 1000.0;
    end_ns = u_source.last_time[index] + compute_ns - 1000.0;
    if (u_source.ready_rise_time > 0.0) begin
      note($sformatf("compute of panel %0d: last beat at %0.1f ns, op_ready back at %0.1f ns, %0.1f ns expected",
                     index, u_source.last_time[index], u_source.ready_rise_time, compute_ns));
      if (u_source.ready_rise_time < end_ns) begin
        fail("op_ready returned before the end of the power window");
      end
    end
    if (end_ns <= start_ns) begin
      fail("compute phase too short for a power window");
    end
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", end_ns);
  endtask

  task automatic expect_clean_status(input string what);
    reg_expect(REG_STATUS, 32'h0000_071F, 32'h0, what);
  endtask

  // Tests

  task automatic test_workload();
    longint cycles;
    real products;
    real percent;
    int groups;

    configure(64, 48, 8'hFF);
    run_case("workload", 1, 1'b1, 120000);

    // measure from one panel's first beat to the next one's
    cycles = u_source.first_cycle[1] - u_source.first_cycle[0];
    groups = panel_rows[0] / 8;
    products = 8.0 * real'(4 * groups * (groups + 1)) * 49.0 * real'(panel_depth[0]);
    percent = 100.0 * products / (64.0 * real'(lanes) * real'(cycles));
    note($sformatf("panel 0 took %0d cycles from its first beat to panel 1's first beat", cycles));
    $display("FIGURE slice_products_pct %0.2f", percent);
    $display("FIGURE cycles %0d", cycles);
    print_window(1, 64, 48, 8);

    expect_panels(2);
    expect_clean_status("STATUS after the workload");
  endtask

  task automatic test_quarter();
    configure(64, 48, 8'h03);
    reg_expect(REG_TILE_EN, 32'hFFFF_FFFF, 32'h03, "TILE_EN");
    run_case("quarter", 1, 1'b1, 200000);
    print_window(0, 64, 48, 2);
    expect_panels(1);
    expect_clean_status("STATUS after the quarter load");
  endtask

  task automatic test_idle();
    real start_ns;
    real end_ns;

    phase = "idle";
    configure(64, 48, 8'hFF);
    start_ns = $realtime + 500.0;
    end_ns = start_ns + 2000.0;
    #(end_ns + 500.0 - $realtime);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", end_ns);

    if (op_ready !== 1'b1) begin
      fail("op_ready low in an idle, configured engine");
    end
    if (u_sink.received != 0) begin
      fail("result beats from an idle engine");
    end
    expect_panels(0);
    expect_clean_status("STATUS while idle");
  endtask

  task automatic test_backpressure();
    configure(32, 24, 8'hFF);
    u_sink.ready_percent = 60;
    u_sink.hold_after = 40;
    u_sink.hold_cycles = 5000;
    note("res_ready random at 60%, held low for 5000 cycles after 40 beats");
    run_case("traffic", 2, 1'b1, 60000);
    expect_panels(2);
    expect_clean_status("STATUS after back-pressure");
  endtask

  task automatic test_stalls();
    configure(32, 24, 8'hFF);
    u_source.stall_percent = 35;
    u_source.garbage = 1;
    u_source.withdraw = 1'b1;
    u_sink.ready_percent = 90;
    note("op_valid dropped or withdrawn in 35% of cycles with random data on the idle bus");
    run_case("traffic", 2, 1'b1, 60000);
    expect_panels(2);
    expect_clean_status("STATUS after operand stalls");
  endtask

  task automatic test_small();
    int small_panels;
    run_case("small", 1, 1'b0, 100000);
    small_panels = panel_count;
    expect_panels(small_panels);
    expect_clean_status("STATUS after the small panels");

    // Run a panel on five tiles, so that the seventh job of a round, which
    // reads in slot 6, goes to tile 4
    configure(64, 8, 8'hF8);
    run_case("tiles", 1, 1'b0, 40000);
    expect_panels(small_panels + panel_count);
    expect_clean_status("STATUS after the five-tile panel");
  endtask

  task automatic test_backtoback();
    run_case("backtoback", 1, 1'b1, 150000);
    expect_panels(panel_count);
    expect_clean_status("STATUS after the back-to-back panels");
  endtask

  task automatic test_special();
    int flagged;
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_NAN);
    expect_clean_status("STATUS before the special panels");
    run_case("special", 1, 1'b1, 60000);

    // expect NAN_SEEN and its interrupt when a row had a NaN or infinity
    flagged = 0;
    for (int p = 0; p < panel_count; p++) begin
      flagged |= panel_flags[p] & 1;
    end
    fabric_clocks(40);
    reg_expect(REG_STATUS, 32'h1 << NAN_SEEN, flagged << NAN_SEEN, "STATUS.NAN_SEEN");
    reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_NAN, flagged << IRQ_NAN, "IRQ_STATUS NaN bit");
    if (irq !== 1'(flagged)) begin
      fail($sformatf("irq is %b with NAN_SEEN %0d enabled", irq, flagged));
    end

    // clear both with W1C
    reg_write(REG_STATUS, 32'h1 << NAN_SEEN);
    reg_write(REG_IRQ_STATUS, 32'hF);
    fabric_clocks(4);
    reg_expect(REG_STATUS, 32'h1 << NAN_SEEN, 32'h0, "STATUS.NAN_SEEN after W1C");
    reg_expect(REG_IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS after W1C");
    if (irq !== 1'b0) begin
      fail("irq still high after IRQ_STATUS was cleared");
    end
    expect_panels(panel_count);
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] read_data;
    logic error;
    logic [7:0] unmapped [0:5];
    int irq_waited;

    // reset values
    phase = "register reset values";
    reg_expect(REG_ID, 32'hFFFF_FFFF, {16'h5359, 8'h01, 8'(lanes)}, "ID");
    reg_expect(REG_SIZE, 32'hFFFF_FFFF, 32'h0000_0507, "SIZE after reset");
    reg_expect(REG_TILE_EN, 32'hFFFF_FFFF, 32'h0000_00FF, "TILE_EN after reset");
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after reset");
    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after reset");
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after reset");
    reg_expect(REG_PANELS, 32'hFFFF_FFFF, 32'h0, "PANELS after reset");
    reg_expect(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, "BIST_RESULT after reset");

    // read and write
    phase = "register read and write";
    for (int ng = 0; ng < 8; ng++) begin
      for (int kg = 0; kg < 6; kg++) begin
        if ((ng + kg) % 3 == 0) begin
          reg_write(REG_SIZE, {21'b0, 3'(kg), 5'b0, 3'(ng)});
          reg_expect(REG_SIZE, 32'hFFFF_FFFF, {21'b0, 3'(kg), 5'b0, 3'(ng)}, "SIZE readback");
        end
      end
    end
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      reg_write(REG_TILE_EN, 32'h1 << bit_index);
      reg_expect(REG_TILE_EN, 32'hFFFF_FFFF, 32'h1 << bit_index, "TILE_EN readback");
    end
    reg_write(REG_TILE_EN, 32'hA5);
    reg_expect(REG_TILE_EN, 32'hFFFF_FFFF, 32'hA5, "TILE_EN readback");
    reg_write(REG_IRQ_ENABLE, 32'hA);
    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'hA, "IRQ_ENABLE readback");
    reg_write(REG_IRQ_ENABLE, 32'h5);
    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h5, "IRQ_ENABLE readback");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE readback");

    // two configuration writes in a row; the second may wait
    u_ahb.wait_states = 0;
    reg_write(REG_SIZE, size_word(32, 24));
    reg_write(REG_TILE_EN, 32'hFF);
    note($sformatf("two configuration writes in a row took %0d wait states", u_ahb.wait_states));
    reg_expect(REG_SIZE, 32'hFFFF_FFFF, size_word(32, 24), "SIZE after back-to-back writes");
    reg_expect(REG_TILE_EN, 32'hFFFF_FFFF, 32'hFF, "TILE_EN after back-to-back writes");
    wait_config();

    // transfers the slave must ignore
    u_ahb.transfer(1'b1, 1'b0, HTRANS_NONSEQ, 1'b1, REG_SIZE, HSIZE_WORD, 32'h0, read_data, error);
    u_ahb.transfer(1'b1, 1'b1, HTRANS_IDLE, 1'b1, REG_TILE_EN, HSIZE_WORD, 32'h1, read_data, error);
    if (error) begin
      fail("an IDLE transfer got ERROR");
    end
    reg_expect(REG_SIZE, 32'hFFFF_FFFF, size_word(32, 24), "SIZE after an unselected write");
    reg_expect(REG_TILE_EN, 32'hFFFF_FFFF, 32'hFF, "TILE_EN after an IDLE write");

    // writes to read-only registers are ignored with OKAY
    reg_write(REG_ID, 32'h0);
    reg_write(REG_PANELS, 32'hFFFF);
    reg_write(REG_BIST_RESULT, 32'hFFFF_FFFF);
    reg_expect(REG_ID, 32'hFFFF_FFFF, {16'h5359, 8'h01, 8'(lanes)}, "ID after a write");
    reg_expect(REG_PANELS, 32'hFFFF_FFFF, 32'h0, "PANELS after a write");
    reg_expect(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, "BIST_RESULT after a write");

    // reserved values are ignored and set CFG_ERR
    phase = "reserved values";
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_ERROR);
    reg_write(REG_SIZE, {21'b0, 3'd6, 5'b0, 3'd1});
    reg_expect(REG_SIZE, 32'hFFFF_FFFF, size_word(32, 24), "SIZE after KG = 6");
    reg_expect(REG_STATUS, 32'h1 << CFG_ERR, 32'h1 << CFG_ERR, "CFG_ERR after KG = 6");
    fabric_clocks(2);
    if (irq !== 1'b1) begin
      fail("irq low after CFG_ERR with the error interrupt enabled");
    end
    reg_write(REG_STATUS, 32'h1 << CFG_ERR);
    reg_expect(REG_STATUS, 32'h1 << CFG_ERR, 32'h0, "CFG_ERR after W1C");
    reg_expect(REG_IRQ_STATUS, 32'hF, 32'h1 << IRQ_ERROR, "IRQ_STATUS error bit");
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_ERROR);
    reg_expect(REG_IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS after W1C");
    fabric_clocks(2);
    if (irq !== 1'b0) begin
      fail("irq high after IRQ_STATUS was cleared");
    end

    reg_write(REG_SIZE, {21'b0, 3'd7, 5'b0, 3'd0});
    reg_expect(REG_SIZE, 32'hFFFF_FFFF, size_word(32, 24), "SIZE after KG = 7");
    reg_expect(REG_STATUS, 32'h1 << CFG_ERR, 32'h1 << CFG_ERR, "CFG_ERR after KG = 7");
    reg_write(REG_STATUS, 32'h1 << CFG_ERR);

    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_TILE_EN, 32'h0);
    reg_expect(REG_TILE_EN, 32'hFFFF_FFFF, 32'hFF, "TILE_EN after a write of 0");
    reg_expect(REG_STATUS, 32'h1 << CFG_ERR, 32'h1 << CFG_ERR, "CFG_ERR after TILE_EN = 0");
    reg_expect(REG_IRQ_STATUS, 32'hF, 32'h1 << IRQ_ERROR, "IRQ_STATUS error bit while disabled");
    if (irq !== 1'b0) begin
      fail("irq high with every interrupt disabled");
    end
    reg_write(REG_STATUS, 32'h1 << CFG_ERR);
    reg_write(REG_IRQ_STATUS, 32'hF);
    reg_expect(REG_STATUS, 32'h0000_000E, 32'h0, "STATUS after W1C");

    // STATUS bits outside [3:1] are not cleared by a write
    reg_write(REG_STATUS, 32'hFFFF_FFF1);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a write to its read-only bits");

    // wrong sizes and unmapped addresses
    phase = "error responses";
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        access_expect_error(1'b0, REG_STATUS, 3'(size), 32'h0, "wrong size");
        access_expect_error(1'b1, REG_SIZE, 3'(size), 32'h0000_0000, "wrong size");
        access_expect_error(1'b1, REG_TILE_EN, 3'(size), 32'h0000_0001, "wrong size");
      end
    end
    reg_expect(REG_SIZE, 32'hFFFF_FFFF, size_word(32, 24), "SIZE after wrong-size writes");
    reg_expect(REG_TILE_EN, 32'hFFFF_FFFF, 32'hFF, "TILE_EN after wrong-size writes");
    unmapped[0] = 8'h20;
    unmapped[1] = 8'h24;
    unmapped[2] = 8'h80;
    unmapped[3] = 8'hFC;
    unmapped[4] = 8'h05;
    unmapped[5] = 8'h0E;
    foreach (unmapped[i]) begin
      access_expect_error(1'b0, unmapped[i], HSIZE_WORD, 32'h0, "unmapped or misaligned");
      access_expect_error(1'b1, unmapped[i], HSIZE_WORD, 32'h0, "unmapped or misaligned");
    end
    reg_expect(REG_SIZE, 32'hFFFF_FFFF, size_word(32, 24), "SIZE after misaligned writes");
    reg_expect(REG_TILE_EN, 32'hFFFF_FFFF, 32'hFF, "TILE_EN after misaligned writes");
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after error responses");

    // panel done interrupt, BUSY and PANELS
    phase = "panel interrupt";
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_PANEL);
    load_case("traffic");
    send_case(1, 1'b1);
    while (u_sink.received < 8) begin
      @(posedge clk);
    end
    reg_expect(REG_STATUS, 32'h1 << BUSY, 32'h1 << BUSY, "BUSY during a panel");
    if (irq !== 1'b0) begin
      fail("irq high before the panel ended");
    end
    wait_results(40000);
    expect_panels(1);
    reg_expect(REG_IRQ_STATUS, 32'hF, 32'h1 << IRQ_PANEL, "IRQ_STATUS panel bit");
    reg_expect(REG_STATUS, 32'h1 << BUSY, 32'h0, "BUSY after the panel");
    if (irq !== 1'b1) begin
      fail("irq low after the panel with its interrupt enabled");
    end
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_PANEL);
    fabric_clocks(2);
    if (irq !== 1'b0) begin
      fail("irq high after the panel interrupt was cleared");
    end

    // op_last on the wrong beat sets FRAME_ERR; the size still governs
    phase = "frame error";
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_ERROR);
    queue_panel(0, 10);
    wait_results(40000);
    expect_panels(2);
    reg_expect(REG_STATUS, 32'h1 << FRAME_ERR, 32'h1 << FRAME_ERR, "FRAME_ERR after early op_last");
    reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_ERROR, 32'h1 << IRQ_ERROR, "IRQ_STATUS error bit after FRAME_ERR");
    if (irq !== 1'b1) begin
      fail("irq low after FRAME_ERR with the error interrupt enabled");
    end
    reg_write(REG_STATUS, 32'h1 << FRAME_ERR);
    reg_write(REG_IRQ_STATUS, 32'hF);
    reg_expect(REG_STATUS, 32'h1 << FRAME_ERR, 32'h0, "FRAME_ERR after W1C");

    // a panel with op_last missing, then a clean one
    queue_panel(0, 1000);
    queue_panel(0, -1);
    wait_results(60000);
    expect_panels(4);
    reg_expect(REG_STATUS, 32'h1 << FRAME_ERR, 32'h1 << FRAME_ERR, "FRAME_ERR after a missing op_last");
    reg_write(REG_STATUS, 32'h1 << FRAME_ERR);
    reg_write(REG_IRQ_STATUS, 32'hF);

    // a panel interrupt cleared at its first irq edge stays clear
    phase = "panel interrupt cleared at once";
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_PANEL);
    queue_panel(0, -1);
    irq_waited = 0;
    while (irq !== 1'b1 && irq_waited < 40000) begin
      @(posedge hclk);
      irq_waited++;
    end
    if (irq !== 1'b1) begin
      fail("irq never rose for the panel");
    end

    // Drive the clear's address phase just after the edge that showed irq,
    // one cycle sooner than reg_write, so that it lands within a few cycles
    // of the event's arrival.
    #0.1;
    u_ahb.transfer(1'b0, 1'b1, HTRANS_NONSEQ, 1'b1, REG_IRQ_STATUS, HSIZE_WORD, 32'h1 << IRQ_PANEL, read_data, error);
    if (error) begin
      fail("W1C of the panel interrupt got ERROR");
    end
    wait_results(40000);
    expect_panels(5);
    reg_expect(REG_IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS after a W1C at the panel's irq edge");
    if (irq !== 1'b0) begin
      fail("irq high again after the panel interrupt was cleared at its edge");
    end

    reg_write(REG_IRQ_ENABLE, 32'h0);
    expect_clean_status("STATUS at the end");
  endtask

  task automatic test_bist();
    logic [31:0] captured;
    logic [3:0] ir_captured;
    logic running_seen;
    logic ran;
    int polls;

    // IDCODE after reset, then BYPASS
    phase = "TAP instructions";
    u_tap.reset_state();
    u_tap.scan_dr(32, 32'h0, captured);
    if (captured !== IDCODE) begin
      fail($sformatf("IDCODE after reset reads 0x%08h", captured));
    end
    u_tap.scan_ir(IR_BYPASS, ir_captured);
    if (ir_captured[1:0] !== 2'b01) begin
      fail($sformatf("IR captures %b", ir_captured));
    end
    u_tap.scan_dr(9, 32'h0000_01A5, captured);
    if (captured[8:0] !== {8'hA5, 1'b0}) begin
      fail($sformatf("BYPASS returns %b", captured[8:0]));
    end
    u_tap.scan_ir(4'b0110, ir_captured);
    u_tap.scan_dr(9, 32'h0000_015A, captured);
    if (captured[8:0] !== {8'h5A, 1'b0}) begin
      fail($sformatf("unused instruction 0110 does not select BYPASS: %b", captured[8:0]));
    end
    u_tap.scan_ir(IR_IDCODE, ir_captured);
    u_tap.scan_dr(32, 32'hFFFF_FFFF, captured);
    if (captured !== IDCODE) begin
      fail($sformatf("IDCODE reads 0x%08h", captured));
    end
    u_tap.scan_ir(IR_BIST_STATUS, ir_captured);
    u_tap.scan_dr(32, 32'h0, captured);
    if (captured[30:0] !== 31'h0) begin
      fail($sformatf("BIST_STATUS before any run reads 0x%08h", captured));
    end

    // start March C- and watch op_ready
    phase = "BIST run";
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_BIST);
    u_tap.scan_ir(IR_BIST_START, ir_captured);
    ready_low_longest = 0;
    u_tap.scan_dr(1, 32'h1, captured);
    running_seen = 1'b0;
    polls = 0;
    u_tap.scan_ir(IR_BIST_STATUS, ir_captured);
    do begin
      u_tap.scan_dr(32, 32'h0, captured);
      running_seen |= captured[30];
      polls++;
    end while (!captured[29] && polls < 50);
    wait_op_ready(MARCH_CYCLES);
    note($sformatf("BIST_STATUS 0x%08h after %0d polls, op_ready low for %0d cycles", captured, polls,
                   ready_low_longest));
    if (!captured[29] || captured[30] || captured[28:0] !== 29'h0) begin
      fail($sformatf("BIST_STATUS reads 0x%08h: expected done, not running and no fail", captured));
    end
    if (!running_seen) begin
      fail("BIST_STATUS never showed the run");
    end
    if (ready_low_longest < MARCH_CYCLES) begin
      fail($sformatf("op_ready low for only %0d cycles during BIST", ready_low_longest));
    end
    reg_expect(REG_STATUS, 32'h0000_0700, 32'h1 << BIST_DONE, "STATUS BIST bits");
    reg_expect(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, "BIST_RESULT");
    reg_expect(REG_IRQ_STATUS, 32'hF, 32'h1 << IRQ_BIST, "IRQ_STATUS BIST bit");
    if (irq !== 1'b1) begin
      fail("irq low after BIST done with its interrupt enabled");
    end
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_BIST);

    // a TAP or core reset after a run must not start another
    phase = "resets after BIST";
    pulse_resets(4, 0.0, 0.0, TRST_MIN_NS);
    check_no_bist(800);
    pulse_resets(1, RST_MIN_NS, 0.0, 0.0);
    wait_config();
    wait_op_ready(2000);
    check_no_bist(800);

    // a start sent while the core is in reset is dropped
    phase = "BIST start during rst_n";
    fork
      pulse_resets(1, 1000.0, 0.0, 0.0);
      begin
        #50.0;
        u_tap.scan_ir(IR_BIST_START, ir_captured);
        u_tap.scan_dr(1, 32'h1, captured);
      end
    join
    wait_config();
    wait_op_ready(2000);
    check_no_bist(800);

    // trst_n during a run lets it finish
    phase = "trst_n during BIST";
    u_tap.scan_ir(IR_BIST_START, ir_captured);
    u_tap.scan_dr(1, 32'h1, captured);
    #500.0;
    pulse_resets(4, 0.0, 0.0, TRST_MIN_NS);
    wait_bist_done();
    u_tap.reset_state();
    u_tap.scan_ir(IR_BIST_STATUS, ir_captured);
    u_tap.scan_dr(32, 32'h0, captured);
    if (captured[30:0] !== 31'h2000_0000) begin
      fail($sformatf("BIST_STATUS 0x%08h after trst_n during BIST", captured));
    end

    // rst_n during a run loses it
    phase = "rst_n during BIST";
    u_tap.scan_ir(IR_BIST_START, ir_captured);
    u_tap.scan_dr(1, 32'h1, captured);
    #500.0;
    pulse_resets(1, RST_MIN_NS, 0.0, 0.0);
    wait_config();
    wait_op_ready(2000);
    check_no_bist(800);
    reg_expect(REG_STATUS, 32'h0000_0700, 32'h0, "STATUS BIST bits after rst_n during BIST");

    // each reset in every core cycle of the start's crossing
    for (int offset = 0; offset < START_OFFSETS; offset++) begin
      phase = $sformatf("trst_n %0d core cycles after a BIST start", offset);
      reset_after_start(4, offset);
      expect_bist_run(ran);
      if (ran) begin
        wait_bist_done();
      end
      phase = $sformatf("rst_n %0d core cycles after a BIST start", offset);
      reset_after_start(1, offset);
      wait_config();
      wait_op_ready(2000);
      check_no_bist(800);
      reg_expect(REG_STATUS, 32'h0000_0700, 32'h0, "STATUS BIST bits after rst_n across a start");
    end
    note($sformatf("resets across a BIST start: %0d offsets done", START_OFFSETS));

    // a start during a panel waits until the engine is idle
    phase = "BIST start during a panel";
    configure(32, 24, 8'hFF);
    load_case("traffic");
    send_case(1, 1'b1);
    while (u_source.current < 1) begin
      @(posedge clk);
    end
    u_tap.scan_ir(IR_BIST_START, ir_captured);
    u_tap.scan_dr(1, 32'h1, captured);
    wait_results(40000);
    u_tap.scan_ir(IR_BIST_STATUS, ir_captured);
    polls = 0;
    do begin
      u_tap.scan_dr(32, 32'h0, captured);
      polls++;
    end while (!captured[29] && polls < 100);
    if (!captured[29] || captured[28:0] !== 29'h0) begin
      fail($sformatf("BIST started during a panel ends with BIST_STATUS 0x%08h", captured));
    end

    // the engine works after BIST
    phase = "traffic after BIST";
    wait_op_ready(4 * MARCH_CYCLES);
    send_case(1, 1'b1);
    wait_results(40000);
    reg_expect(REG_STATUS, 32'h0000_000F, 32'h0, "STATUS after BIST and traffic");
  endtask

  // March C- on macro models that may hold a fault. +bist_expect gives the
  // fail bits that the run must report through the TAP and the AHB side.
  task automatic test_bist_fault();
    logic [28:0] expected;
    logic [31:0] captured;
    logic [31:0] result;
    logic [3:0] ir_captured;
    int polls;

    if (!$value$plusargs("bist_expect=%h", expected)) begin
      expected = '0;
    end
    note($sformatf("expecting fail bits 0x%08h", {3'b0, expected}));

    // start through the TAP and poll BIST_STATUS
    phase = "BIST run with faults";
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_BIST);
    u_tap.reset_state();
    u_tap.scan_ir(IR_BIST_START, ir_captured);
    u_tap.scan_dr(1, 32'h1, captured);
    u_tap.scan_ir(IR_BIST_STATUS, ir_captured);
    polls = 0;
    do begin
      u_tap.scan_dr(32, 32'h0, captured);
      polls++;
    end while (captured[29] !== 1'b1 && polls < 50);
    note($sformatf("BIST_STATUS 0x%08h after %0d polls", captured, polls));
    if (captured[31:29] !== 3'b001 || captured[28:0] !== expected) begin
      fail($sformatf("BIST_STATUS reads 0x%08h: expected done with fail bits 0x%08h", captured, {3'b0, expected}));
    end

    // read the same result on the AHB side
    wait_op_ready(MARCH_CYCLES);
    reg_read(REG_BIST_RESULT, result);
    note($sformatf("BIST_RESULT 0x%08h", result));
    if (result !== {3'b0, expected}) begin
      fail($sformatf("BIST_RESULT reads 0x%08h, expected 0x%08h", result, {3'b0, expected}));
    end
    reg_expect(REG_STATUS, 32'h0000_0700, {21'b0, 1'b0, expected != '0, 1'b1, 8'b0}, "STATUS BIST bits");
    reg_expect(REG_IRQ_STATUS, 32'hF, 32'h1 << IRQ_BIST, "IRQ_STATUS BIST bit");
    if (irq !== 1'b1) begin
      fail("irq low after BIST done with its interrupt enabled");
    end
  endtask

  // Start a BIST and assert one reset offset core cycles after Update-DR
  task automatic reset_after_start(input int which, input int offset);
    logic [31:0] captured;
    logic [3:0] ir_captured;
    int updates;
    real delay;
    u_tap.scan_ir(IR_BIST_START, ir_captured);
    ready_low_longest = 0;
    updates = u_tap.updates;
    fork
      u_tap.scan_dr(1, 32'h1, captured);
      begin
        while (u_tap.updates == updates) begin
          #0.1;
        end
        delay = u_tap.update_time + real'(offset) * clk_period + 0.21 - $realtime;
        #(delay > 0.0 ? delay : 0.0);
        pulse_resets(which, RST_MIN_NS, 0.0, TRST_MIN_NS);
      end
    join
    u_tap.reset_state();
  endtask

  // Expect op_ready to have stayed low for a whole March C- run since the start
  task automatic expect_bist_run(output logic ran);
    int waited;
    waited = 0;
    while ((op_ready !== 1'b1 || ready_low_longest == 0) && waited < 3 * MARCH_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    ran = ready_low_longest >= MARCH_CYCLES;
    if (!ran) begin
      fail($sformatf("op_ready low for %0d cycles where a BIST run should hold it low", ready_low_longest));
    end
  endtask

  // Poll STATUS until BIST_DONE and expect no failure
  task automatic wait_bist_done();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (!status[BIST_DONE] && polls < 3000);
    if (status[10:8] !== 3'b001) begin
      fail($sformatf("STATUS 0x%08h: expected BIST done without a fail", status));
    end
  endtask

  // op_ready stays high and STATUS shows no BIST for a while
  task automatic check_no_bist(input int count);
    int low;
    low = 0;
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      low += op_ready ? 0 : 1;
    end
    if (low > 0) begin
      fail($sformatf("op_ready low for %0d of %0d idle cycles after a reset", low, count));
    end
    reg_expect(REG_STATUS, 32'h1 << BIST_RUNNING, 32'h0, "BIST_RUNNING after a reset");
  endtask

  // Start the traffic case and return once some results have arrived
  task automatic start_traffic(input int beats);
    load_case("traffic");
    send_case(1, 1'b1);
    while (u_sink.received < beats && !u_sink.done()) begin
      @(posedge clk);
    end
    if (u_sink.done()) begin
      fail("traffic case ended before the reset could hit it");
    end
    #(0.17 * clk_period);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic error;
    int base;
    int transfer_cycles;
    int polls;
    longint start;

    configure(32, 24, 8'hFF);

    // core reset in mid-traffic, with AHB accesses while it lasts
    phase = "rst_n in mid-traffic";
    start_traffic(40);
    fork
      pulse_resets(1, RESET_LONG_NS, 0.0, 0.0);
      begin
        fabric_clocks(20);
        u_ahb.read(REG_STATUS, data, error);
        if (!error) begin
          fail("STATUS read while the core is in reset got OKAY");
        end
        u_ahb.read(REG_ID, data, error);
        if (error || data[31:8] !== 24'h5359_01) begin
          fail($sformatf("ID read while the core is in reset: error %b data 0x%08h", error, data));
        end
        u_ahb.write(REG_SIZE, 32'h0, error);
        if (!error) begin
          fail("SIZE write while the core is in reset got OKAY");
        end
      end
      begin
        // offer the first beat before the reset ends
        #(RESET_LONG_NS - 5.0);
        sent_panels = 0;
        queue_panel(0, -1);
      end
    join
    // access in the first hclk cycle after rst_n ends
    u_ahb.transfer(1'b0, 1'b1, HTRANS_NONSEQ, 1'b0, REG_ID, HSIZE_WORD, 32'h0, data, error);
    if (error || data[31:8] !== 24'h5359_01) begin
      fail($sformatf("ID read in the first cycle after rst_n: error %b data 0x%08h", error, data));
    end
    wait_results(40000);
    reg_expect(REG_SIZE, 32'hFFFF_FFFF, size_word(32, 24), "SIZE after rst_n alone");

    // fabric reset in mid-traffic: the panel in flight completes
    phase = "hresetn in mid-traffic";
    start_traffic(40);
    pulse_resets(2, 0.0, RESET_LONG_NS, 0.0);
    first_access_after_fabric_reset();
    wait_results(40000);
    reg_expect(REG_SIZE, 32'hFFFF_FFFF, 32'h0000_0507, "SIZE after hresetn alone");
    reg_expect(REG_TILE_EN, 32'hFFFF_FFFF, 32'h0000_00FF, "TILE_EN after hresetn alone");
    configure(32, 24, 8'hFF);
    sent_panels = 0;
    send_case(1, 1'b1);
    wait_results(40000);

    // TAP reset in mid-traffic: the panel completes and no BIST starts
    phase = "trst_n in mid-traffic";
    start_traffic(40);
    pulse_resets(4, 0.0, 0.0, RESET_LONG_NS);
    first_access_after_test_reset();
    wait_results(40000);
    reg_expect(REG_STATUS, 32'h0000_0700, 32'h0, "BIST bits after trst_n alone");

    // measure one configuration transfer in core cycles
    phase = "configuration transfer";
    reg_write(REG_SIZE, size_word(8, 8));
    start = cycle;
    polls = 0;
    do begin
      u_ahb.read(REG_STATUS, data, error);
      polls++;
    end while (data[CFG_PENDING] && polls < 200);
    transfer_cycles = int'(cycle - start);
    note($sformatf("a configuration transfer takes about %0d core cycles", transfer_cycles));
    reg_write(REG_SIZE, size_word(32, 24));
    wait_config();

    // rst_n in every core cycle and hresetn in every fabric cycle of a transfer.
    // trst_n is left out here because the TAP takes no part in this crossing.
    for (int which = 0; which < 2; which++) begin
      phase = which == 0 ? "rst_n across a transfer" : "hresetn across a transfer";
      for (int offset = 0; offset < transfer_cycles; offset += which + 1) begin
        reset_in_transfer(which, offset);
      end
      note($sformatf("%s: %0d offsets done", phase, (transfer_cycles + which) / (which + 1)));
    end

    // each reset alone and all together at their minimum lengths in mid-traffic
    for (int which = 1; which < 8; which = which == 4 ? 7 : which * 2) begin
      phase = $sformatf("minimum resets 0b%03b in mid-traffic", which);
      start_traffic(40);
      case (which)
        1: begin
          fork
            pulse_resets(1, RST_MIN_NS, 0.0, 0.0);
            begin
              #(RST_MIN_NS - 5.0);
              sent_panels = 0;
              queue_panel(0, -1);
            end
          join
          wait_results(40000);
        end
        2: begin
          pulse_resets(2, 0.0, HRESET_MIN_NS, 0.0);
          u_ahb.transfer(1'b0, 1'b1, HTRANS_NONSEQ, 1'b1, REG_SIZE, HSIZE_WORD, size_word(32, 24), data, error);
          if (error) begin
            fail("SIZE write in the first cycle after hresetn got ERROR");
          end
          wait_results(40000);
          reg_expect(REG_SIZE, 32'hFFFF_FFFF, size_word(32, 24), "SIZE written right after hresetn");
        end
        4: begin
          pulse_resets(4, 0.0, 0.0, TRST_MIN_NS);
          first_access_after_test_reset();
          wait_results(40000);
        end
        default: begin
          pulse_resets(which, RST_MIN_NS, HRESET_MIN_NS, TRST_MIN_NS);
          wait_config();
          reg_expect(REG_SIZE, 32'hFFFF_FFFF, 32'h0000_0507, "SIZE after all resets");
          u_tap.reset_state();
        end
      endcase

      // run the traffic case again where the panel in flight did not already show recovery
      if (which == 2 || which == 7) begin
        configure(32, 24, 8'hFF);
        wait_op_ready(4000);
        sent_panels = 0;
        send_case(1, 1'b1);
        wait_results(40000);
      end
      note($sformatf("%s: recovered", phase));
    end

    // Expect op_ready to fall while hresetn alone is low
    phase = "op_ready across hresetn";
    wait_op_ready(4000);
    fork
      pulse_resets(2, 0.0, RESET_LONG_NS, 0.0);
      begin
        #(RESET_LONG_NS / 2.0);
        if (op_ready !== 1'b0) begin
          fail("op_ready high while hresetn is low");
        end
      end
    join
    wait_op_ready(4000);
    note("op_ready fell during hresetn and returned after it");

    // Assert rst_n while the slave holds a STATUS read taken in the first
    // cycle after hresetn, and expect ERROR once the slave leaves its reset
    phase = "rst_n during a held transfer";
    hresetn = 1'b0;
    #(HRESET_MIN_NS);
    hresetn = 1'b1;
    fork
      u_ahb.transfer(1'b0, 1'b1, HTRANS_NONSEQ, 1'b0, REG_STATUS, HSIZE_WORD, 32'h0, data, error);
      begin
        @(posedge hclk);
        #0.2;
        pulse_resets(1, RST_MIN_NS, 0.0, 0.0);
      end
    join
    if (error !== 1'b1) begin
      fail($sformatf("STATUS read held across the start of rst_n: error %b data 0x%08h", error, data));
    end
    wait_config();

    // Read ID in the first cycle after hresetn while rst_n is low. Keep the
    // edge of rst_n off the clock edge, where the monitor would see it first.
    phase = "hresetn inside rst_n";
    #(0.17 * clk_period);
    fork
      pulse_resets(1, RESET_LONG_NS, 0.0, 0.0);
      begin
        #20.0;
        hresetn = 1'b0;
        #(HRESET_MIN_NS);
        hresetn = 1'b1;
        u_ahb.transfer(1'b0, 1'b1, HTRANS_NONSEQ, 1'b0, REG_ID, HSIZE_WORD, 32'h0, data, error);
        if (error || data[31:8] !== 24'h5359_01) begin
          fail($sformatf("ID read in the first cycle after hresetn, inside rst_n: error %b data 0x%08h", error,
                         data));
        end
      end
    join
    wait_config();
    note("held and first accesses around hresetn answered");
    reg_expect(REG_STATUS, 32'h0000_0700, 32'h0, "BIST bits after the resets");
  endtask

  // A write of SIZE = 8x8 is hit by rst_n (which = 0) or hresetn (which = 1),
  // offset core cycles after its data phase, and an 8x8 panel must then run.
  task automatic reset_in_transfer(input int which, input int offset);
    logic [31:0] data;
    reg_write(REG_SIZE, size_word(8, 8));
    #(real'(offset) * clk_period + 0.21);
    if (which == 0) begin
      pulse_resets(1, RST_MIN_NS, 0.0, 0.0);
    end else begin
      pulse_resets(2, 0.0, HRESET_MIN_NS, 0.0);
    end
    fabric_clocks(4);
    wait_config();
    reg_read(REG_SIZE, data);
    if (which == 1) begin
      if (data !== 32'h0000_0507) begin
        fail($sformatf("SIZE reads 0x%08h after hresetn", data));
      end
      reg_write(REG_SIZE, size_word(8, 8));
      wait_config();
    end else if (data !== size_word(8, 8)) begin
      fail($sformatf("SIZE reads 0x%08h after rst_n in a transfer", data));
    end

    // run the first panel of the small case
    load_case("small");
    sent_panels = 0;
    queue_panel(0, -1);
    wait_results(20000);
    reg_write(REG_SIZE, size_word(32, 24));
    wait_config();
  endtask

  // A read of SIZE in the first hclk cycle after hresetn ends
  task automatic first_access_after_fabric_reset();
    logic [31:0] data;
    logic error;
    u_ahb.transfer(1'b0, 1'b1, HTRANS_NONSEQ, 1'b0, REG_SIZE, HSIZE_WORD, 32'h0, data, error);
    if (error || data !== 32'h0000_0507) begin
      fail($sformatf("SIZE read in the first cycle after hresetn: error %b data 0x%08h", error, data));
    end
  endtask

  // An IDCODE scan that starts on the first tck edge after trst_n ends
  task automatic first_access_after_test_reset();
    logic [31:0] captured;
    u_tap.scan_dr_from_reset(32, 32'h0, captured);
    if (captured !== IDCODE) begin
      fail($sformatf("IDCODE scan started in the first cycle after trst_n reads 0x%08h", captured));
    end
  endtask

  // Meetings at the ports

  // STATUS.BUSY while a panel's res_last beat and the next panel's first
  // beat are transferred on one edge. A wrong BUSY may last a single core
  // cycle, which only the status snapshot of that cycle shows. The snapshot
  // repeats every 14 core cycles, so the meeting edge is moved over 36
  // residues of the cycle count, which puts the snapshot on each of the 14
  // cycles after the meeting at least twice.
  localparam int HANDOVER_OFFSETS = 36;
  localparam real HANDOVER_READ_NS = 60.0;

  task automatic test_busy_handover();
    logic [31:0] status;
    longint meet_cycle;
    realtime meet_time;
    int next_in;
    int held_out;
    int reads;
    int busy_low;
    int waited;

    phase = "BUSY across a panel handover";
    configure(8, 8, 8'hFF);
    reg_expect(REG_STATUS, 32'h1 << CFG_PENDING, 32'h0, "CFG_PENDING before the handovers");
    load_case("small");
    if (panel_rows[0] != 8 || panel_depth[0] != 8) begin
      fail($sformatf("small case panel 0 is %0d x %0d, not 8 x 8", panel_rows[0], panel_depth[0]));
      return;
    end
    sent_panels = 0;
    u_sink.hold_last = 1'b1;
    queue_panel(0, -1);
    reads = 0;
    busy_low = 0;

    for (int offset = 0; offset < HANDOVER_OFFSETS; offset++) begin
      phase = $sformatf("BUSY across a panel handover, meeting edge %0d of %0d", offset, HANDOVER_OFFSETS);
      next_in = u_source.queued;
      held_out = u_sink.expected - 1;

      // wait for the held res_last beat and for op_ready
      waited = 0;
      do begin
        @(posedge clk);
        #0.1;
        waited++;
      end while (!(res_valid === 1'b1 && res_last === 1'b1 && op_ready === 1'b1 && u_sink.current == held_out)
                 && waited < 20000);
      if (waited >= 20000) begin
        fail("res_last beat not held with op_ready high after 20000 cycles");
        return;
      end

      // choose the meeting edge by its residue and offer both beats one cycle ahead
      meet_cycle = cycle + 3;
      while (meet_cycle % HANDOVER_OFFSETS != offset) begin
        meet_cycle++;
      end
      while (cycle < meet_cycle - 2) begin
        @(posedge clk);
        #0.1;
      end
      queue_panel(0, -1);
      @(posedge clk);
      #0.1;
      u_sink.hold_last = 1'b0;
      @(posedge clk);
      meet_time = $realtime;
      #0.1;
      u_sink.hold_last = 1'b1;

      // read STATUS back to back from the meeting edge
      while ($realtime < meet_time + HANDOVER_READ_NS) begin
        reg_read(REG_STATUS, status);
        reads++;
        if (status[BUSY] !== 1'b1) begin
          busy_low++;
          fail($sformatf("STATUS reads 0x%08h with BUSY low %0.1f ns after a handover at cycle %0d (residue %0d)",
                         status, $realtime - meet_time, meet_cycle, offset));
        end
      end

      // both beats must have been transferred on the meeting edge
      if (u_source.current <= next_in || u_source.first_time[next_in] != meet_time) begin
        fail($sformatf("first beat of panel %0d not taken on the meeting edge at %0.3f ns", next_in, meet_time));
      end
      if (u_sink.current <= held_out || u_sink.last_time[held_out] != meet_time) begin
        fail($sformatf("res_last beat of panel %0d not taken on the meeting edge at %0.3f ns", held_out, meet_time));
      end
    end

    u_sink.hold_last = 1'b0;
    wait_results(20000);
    note($sformatf("%0d handovers, %0d STATUS reads, %0d with BUSY low", HANDOVER_OFFSETS, reads, busy_low));
    expect_panels(HANDOVER_OFFSETS + 1);
  endtask

  // BIST_STATUS captured while rst_n falls, after a run that found a fault.
  // The fall points step 1.88 ns from 2.01 ns before the Capture-DR edge,
  // which keeps each of them at least 10 ps off every clk and hclk edge.
  localparam real TCK_NS = 20.0;
  localparam int CAPTURE_POINTS = 20;
  localparam real CAPTURE_FIRST_NS = 2.01;
  localparam real CAPTURE_STEP_NS = 1.88;

  // A capture shows idle, running, or done with the run's fail bits
  function automatic logic bist_status_state(input logic [31:0] value, input logic [28:0] fails);
    return value == 32'h0 || value == 32'h4000_0000 || value == {3'b001, fails};
  endfunction

  task automatic test_bist_capture_reset();
    logic [28:0] expected;
    logic [31:0] status;
    logic [31:0] captured;
    logic [3:0] ir_captured;
    real lead;
    realtime fall_time;
    realtime capture_time;
    int polls;
    int done_seen;
    int idle_seen;

    if (!$value$plusargs("bist_expect=%h", expected) || expected == '0) begin
      fail("this test needs an SRAM model fault and its fail bits in +bist_expect");
      return;
    end
    note($sformatf("expecting fail bits 0x%08h", {3'b0, expected}));
    done_seen = 0;
    idle_seen = 0;

    for (int point = 0; point < CAPTURE_POINTS; point++) begin
      lead = CAPTURE_FIRST_NS + real'(point) * CAPTURE_STEP_NS;

      // run March C- to its end
      phase = $sformatf("BIST run before a capture %0.2f ns after rst_n", lead);
      u_tap.reset_state();
      u_tap.scan_ir(IR_BIST_START, ir_captured);
      u_tap.scan_dr(1, 32'h1, captured);
      polls = 0;
      do begin
        reg_read(REG_STATUS, status);
        polls++;
      end while (!status[BIST_DONE] && polls < 3000);
      if (status[10:8] !== 3'b011) begin
        fail($sformatf("STATUS 0x%08h after the run: expected BIST done with a fail", status));
      end
      reg_expect(REG_BIST_RESULT, 32'hFFFF_FFFF, {3'b0, expected}, "BIST_RESULT after the run");

      // BIST_STATUS follows STATUS by some tck cycles
      u_tap.scan_ir(IR_BIST_STATUS, ir_captured);
      polls = 0;
      do begin
        u_tap.scan_dr(32, 32'h0, captured);
        polls++;
        if (!bist_status_state(captured, expected)) begin
          fail($sformatf("BIST_STATUS reads 0x%08h after the run", captured));
        end
      end while (captured[29] !== 1'b1 && polls < 10);
      if (captured !== {3'b001, expected}) begin
        fail($sformatf("BIST_STATUS reads 0x%08h after the run, expected 0x%08h", captured, {3'b001, expected}));
      end

      // scan again with rst_n falling lead ns before the edge that leaves Capture-DR
      phase = $sformatf("BIST_STATUS capture %0.2f ns after rst_n falls", lead);
      @(posedge tck);
      fork
        u_tap.scan_dr(32, 32'h0, captured);
        begin
          #(3.0 * TCK_NS - lead);
          fall_time = $realtime;
          pulse_resets(1, RST_MIN_NS, 0.0, 0.0);
        end
        begin
          repeat (3) @(posedge tck);
          capture_time = $realtime;
        end
      join
      if (capture_time - fall_time < lead - 0.001 || capture_time - fall_time > lead + 0.001) begin
        fail($sformatf("rst_n fell %0.3f ns before the capture edge, not %0.3f ns", capture_time - fall_time, lead));
      end
      done_seen += captured[29] ? 1 : 0;
      idle_seen += captured == 32'h0 ? 1 : 0;
      if (!bist_status_state(captured, expected)) begin
        fail($sformatf("BIST_STATUS captured %0.2f ns after rst_n fell reads 0x%08h: expected 0x%08h or 0x00000000",
                       lead, captured, {3'b001, expected}));
      end

      // the reset loses the result
      wait_config();
      wait_op_ready(2000);
      u_tap.scan_dr(32, 32'h0, captured);
      if (captured !== 32'h0) begin
        fail($sformatf("BIST_STATUS reads 0x%08h after rst_n", captured));
      end
      reg_expect(REG_STATUS, 32'h0000_0700, 32'h0, "STATUS BIST bits after rst_n");
    end
    note($sformatf("BIST_STATUS captures after rst_n at %0d points from %0.2f to %0.2f ns: %0d done, %0d idle",
                   CAPTURE_POINTS, CAPTURE_FIRST_NS, CAPTURE_FIRST_NS + real'(CAPTURE_POINTS - 1) * CAPTURE_STEP_NS,
                   done_seen, idle_seen));
  endtask

  // hresetn while a configuration write waits, at points across the hclk period
  localparam real HCLK_NS = 1.428;
  localparam int FABRIC_RESET_POINTS = 14;

  logic fabric_reset_watch = 1'b0;
  int fabric_reset_edges = 0;

  // AMBA 3 AHB-Lite asks for HREADYOUT high during reset
  always @(posedge hclk) begin
    if (fabric_reset_watch && hresetn === 1'b0) begin
      fabric_reset_edges++;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("hreadyout %b and hresp %b at an hclk edge while hresetn is low (%s)", ahb_hreadyout,
                       ahb_hresp, phase));
      end
    end
  end

  task automatic test_hresetn_wait();
    logic first_error;
    logic second_error;
    logic pair_done;
    logic [31:0] data;
    logic error;
    int second_waits;
    int waits_seen;
    int waits_before;
    real offset;

    for (int point = 0; point < FABRIC_RESET_POINTS; point++) begin
      offset = (real'(point) + 0.5) * HCLK_NS / real'(FABRIC_RESET_POINTS);
      phase = $sformatf("hresetn %0.3f ns after an hclk edge in a TILE_EN wait", offset);
      wait_config();
      fabric_reset_edges = 0;
      fabric_reset_watch = 1'b1;
      pair_done = 1'b0;
      fork
        begin
          u_ahb.write_pair(REG_SIZE, 32'h0000_0107, REG_TILE_EN, 32'h0000_0055, first_error, second_error,
                           second_waits);
          pair_done = 1'b1;
        end
        begin
          // two wait states into the TILE_EN data phase
          waits_seen = 0;
          for (int edges = 0; edges < 20 && waits_seen < 2; edges++) begin
            @(posedge hclk);
            if (ahb_htrans == HTRANS_IDLE && ahb_hreadyout === 1'b0) begin
              waits_seen++;
            end
          end
          if (waits_seen < 2) begin
            fail("the TILE_EN write did not wait behind the SIZE write");
          end
          #(offset);
          hresetn = 1'b0;
          #(HRESET_MIN_NS);
          hresetn = 1'b1;

          // an access in the first hclk cycle after hresetn
          if (!pair_done) begin
            fail("the TILE_EN write had not ended when hresetn rose");
          end else begin
            waits_before = u_ahb.wait_states;
            u_ahb.transfer(1'b0, 1'b1, HTRANS_NONSEQ, 1'b0, REG_SIZE, HSIZE_WORD, 32'h0, data, error);
            if (error || data !== 32'h0000_0507 || u_ahb.wait_states - waits_before != 2) begin
              fail($sformatf("SIZE read in the first cycle after hresetn: error %b, data 0x%08h, %0d wait states",
                             error, data, u_ahb.wait_states - waits_before));
            end
          end
        end
      join
      fabric_reset_watch = 1'b0;
      if (fabric_reset_edges < 6) begin
        fail($sformatf("only %0d hclk edges seen during hresetn", fabric_reset_edges));
      end
      if (first_error) begin
        fail("SIZE write before hresetn got ERROR");
      end
      wait_config();
      reg_expect(REG_SIZE, 32'hFFFF_FFFF, 32'h0000_0507, "SIZE after hresetn in a TILE_EN wait");
      reg_expect(REG_TILE_EN, 32'hFFFF_FFFF, 32'h0000_00FF, "TILE_EN after hresetn in its own wait");
    end
    note($sformatf("hresetn in a TILE_EN wait: %0d points across the hclk period", FABRIC_RESET_POINTS));
  endtask

  // Run

  task automatic finish();
    int total;
    total = errors + u_ahb.errors + u_tap.errors + u_source.errors + u_sink.errors + u_sink.mismatches;
    note($sformatf("%0d operand beats sent, %0d result beats checked, %0d mismatches", u_source.accepted,
                   u_sink.received, u_sink.mismatches));
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    u_source.random_state = 32'h1234_5678 ^ seed;
    u_sink.random_state = 32'h8765_4321 ^ (seed * 7919);

    case (test_name)
      "busy_handover": watchdog_cycles = 60000;
      "bist_capture_reset": watchdog_cycles = 400000;
      "hresetn_wait": watchdog_cycles = 20000;
      "workload": watchdog_cycles = 150000;
      "quarter": watchdog_cycles = 250000;
      "idle": watchdog_cycles = 20000;
      "backpressure": watchdog_cycles = 60000;
      "stalls": watchdog_cycles = 60000;
      "small": watchdog_cycles = 100000;
      "special": watchdog_cycles = 60000;
      "backtoback": watchdog_cycles = 150000;
      "resets": watchdog_cycles = 600000;
      "ahb": watchdog_cycles = 100000;
      "bist": watchdog_cycles = 100000;
      "bist_fault": watchdog_cycles = 20000;
      default: watchdog_cycles = 1000;
    endcase
    $display("test %s, clk period %0.3f ns, seed %0d, cases from %s", test_name, clk_period, seed, cases_dir);

    power_up();
    case (test_name)
      "busy_handover": test_busy_handover();
      "bist_capture_reset": test_bist_capture_reset();
      "hresetn_wait": test_hresetn_wait();
      "workload": test_workload();
      "quarter": test_quarter();
      "idle": test_idle();
      "backpressure": test_backpressure();
      "stalls": test_stalls();
      "small": test_small();
      "special": test_special();
      "backtoback": test_backtoback();
      "resets": test_resets();
      "ahb": test_ahb();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      default: fail({"unknown test ", test_name});
    endcase
    finish();
  end

endmodule
