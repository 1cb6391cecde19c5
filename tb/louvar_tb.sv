`timescale 1ns/1ps

module louvar_tb;

  localparam int PORTS = 16;
  localparam real CORE_NS = 1.176;

  // Loops run to this variable rather than to PORTS, so that Verilator does
  // not unroll them into every caller of an inlined task.
  int ports = PORTS;

  // Registers
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] SCHED = 12'h010;
  localparam logic [11:0] IN_ENABLE = 12'h014;
  localparam logic [11:0] OUT_ENABLE = 12'h018;
  localparam logic [11:0] VOQ_LIMIT = 12'h020;
  localparam logic [11:0] EG_LIMIT = 12'h024;
  localparam logic [11:0] CELLS = 12'h028;
  localparam logic [11:0] DROP_SUMMARY = 12'h02C;
  localparam logic [11:0] DROP = 12'h040;
  localparam logic [11:0] PLL_CFG = 12'h080;
  localparam logic [11:0] PLL_CMD = 12'h084;
  localparam logic [11:0] PLL_STATUS = 12'h088;

  localparam logic [31:0] ID_VALUE = 32'h4c53_4302;
  localparam logic [31:0] PLL_DEFAULT = 32'h0001_1102;
  localparam logic [31:0] PLL_800 = 32'h0002_1002;
  localparam logic [31:0] PLL_NO_LOCK = 32'h0001_1e02;
  localparam logic [31:0] PLL_400 = 32'h0001_0401;
  localparam logic [31:0] PLL_400_REFDIV2 = 32'h0001_0802;
  localparam logic [31:0] PLL_1200 = 32'h0001_0c01;
  localparam logic [31:0] PLL_1200_REFDIV2 = 32'h0001_1802;
  localparam logic [31:0] LOCK = 32'h0100_0000;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Cell fates and kinds, as in the scoreboard and the ingress links
  localparam int GOOD = 0;
  localparam int MAYBE = 1;
  localparam int DROPPED = 2;
  localparam int NORMAL = 0;
  localparam int LONG = 1;
  localparam int SHORT = 2;
  localparam int HEADLESS = 3;
  localparam int STRAY = 4;
  localparam int CUT = 5;
  localparam int SINGLE = 6;
  localparam int BUBBLED = 7;
  localparam int NO_CREDIT = 8;

  // Pins
  logic ref_clk = 0;
  logic test_clk = 0;
  logic rst_n = 0;
  logic rst_axi_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire link_clk;
  wire axi_clk;

  wire [15:0] in_valid;
  wire [15:0] in_sop;
  wire [15:0] in_eop;
  wire [511:0] in_data;
  wire [15:0] in_credit;
  wire [15:0] in_ready;
  wire [15:0] eg_valid;
  wire [15:0] eg_sop;
  wire [15:0] eg_eop;
  wire [511:0] eg_data;
  wire [15:0] eg_ready;
  wire [15:0] eg_credit;

  wire axi_awvalid;
  wire [11:0] axi_awaddr;
  wire axi_awready;
  wire axi_wvalid;
  wire [31:0] axi_wdata;
  wire [3:0] axi_wstrb;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_bready;
  wire axi_arvalid;
  wire [11:0] axi_araddr;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rready;

  // Bench state
  string test = "";
  real period_ns = 10.0;
  bit test_clk_on = 0;
  longint cycle = 0;
  bit reset_allowed = 0;
  int cells = 0;
  logic [31:0] random_state = 32'h1234_5678;
  bit feeder_on = 0;
  bit go = 0;
  bit done = 0;
  int test_id = -1;
  string tests[12] = '{"workload", "uniform", "latency", "stall", "errors", "softreset",
                       "axireset", "rstn", "relock", "axi", "testmode", "backtoback"};
  int drop_base[PORTS];
  realtime watchdog_ns = 300_000.0;
  int fed[PORTS];
  bit feeding = 0;

  // A test can delay one edge of ref_clk. Once locked, the PLL model runs
  // free of the reference's phase, so this moves the sequencer's edges
  // within a link_clk cycle.
  real ref_delay_ns = 0.0;

  louvar_sch dut (
    .in_valid(in_valid),
    .in_sop(in_sop),
    .in_eop(in_eop),
    .in_data(in_data),
    .in_credit(in_credit),
    .in_ready(in_ready),
    .eg_valid(eg_valid),
    .eg_sop(eg_sop),
    .eg_eop(eg_eop),
    .eg_data(eg_data),
    .eg_ready(eg_ready),
    .eg_credit(eg_credit),
    .axi_awvalid(axi_awvalid),
    .axi_awaddr(axi_awaddr),
    .axi_awready(axi_awready),
    .axi_wvalid(axi_wvalid),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wready(axi_wready),
    .axi_bvalid(axi_bvalid),
    .axi_bresp(axi_bresp),
    .axi_bready(axi_bready),
    .axi_arvalid(axi_arvalid),
    .axi_araddr(axi_araddr),
    .axi_arready(axi_arready),
    .axi_rvalid(axi_rvalid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rready(axi_rready),
    .ref_clk(ref_clk),
    .axi_clk(axi_clk),
    .link_clk(link_clk),
    .rst_n(rst_n),
    .rst_axi_n(rst_axi_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  louvar_tb_scoreboard scoreboard ();

  louvar_tb_ingress ingress (
    .clk(link_clk),
    .cycle(cycle),
    .in_ready(in_ready),
    .in_credit(in_credit),
    .in_valid(in_valid),
    .in_sop(in_sop),
    .in_eop(in_eop),
    .in_data(in_data)
  );

  louvar_tb_egress egress (
    .clk(link_clk),
    .cycle(cycle),
    .eg_valid(eg_valid),
    .eg_sop(eg_sop),
    .eg_eop(eg_eop),
    .eg_data(eg_data),
    .eg_ready(eg_ready),
    .eg_credit(eg_credit)
  );

  louvar_tb_axi axi (
    .clk(axi_clk),
    .awvalid(axi_awvalid),
    .awaddr(axi_awaddr),
    .awready(axi_awready),
    .wvalid(axi_wvalid),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .wready(axi_wready),
    .bvalid(axi_bvalid),
    .bresp(axi_bresp),
    .bready(axi_bready),
    .arvalid(axi_arvalid),
    .araddr(axi_araddr),
    .arready(axi_arready),
    .rvalid(axi_rvalid),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .rready(axi_rready)
  );

  // Clocks
  initial begin
    real half_ns;
    // The reference is 100 MHz. A port group's run passes the period of its
    // own clock, which the PLL makes, and keeps the nominal reference, since
    // the sequencer's waits hold only at that frequency.
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns < 5.0) begin
      period_ns = 10.0;
    end
    forever begin
      half_ns = period_ns / 2.0 + ref_delay_ns;
      ref_delay_ns = 0.0;
      #(half_ns);
      ref_clk = ~ref_clk;
    end
  end

  initial begin
    forever begin
      #5.0;
      test_clk = test_clk_on ? ~test_clk : 1'b0;
    end
  end

  always @(posedge link_clk) begin
    cycle <= cycle + 1;
  end

  // Clock monitors: a pause of over 50 ns is a stop, as in a relock
  realtime link_last = 0;
  real link_period = 0.0;
  int link_stops = 0;
  longint link_edges = 0;
  realtime axi_last = 0;
  real axi_period = 0.0;
  longint axi_edges = 0;

  always @(posedge link_clk) begin
    if (link_edges > 0) begin
      if ($realtime - link_last > 50.0) begin
        link_stops++;
      end
      else begin
        link_period = $realtime - link_last;
      end
    end
    link_last = $realtime;
    link_edges++;
  end

  always @(posedge axi_clk) begin
    if (axi_edges > 0 && $realtime - axi_last <= 50.0) begin
      axi_period = $realtime - axi_last;
    end
    axi_last = $realtime;
    axi_edges++;
  end

  // Stopped clocks rest low, checked on the reference clock. A clock seen
  // high and still twice in a row is a fault; once may be an edge that falls
  // in the same time step as the check. axi_clk is checked only from its first
  // falling edge on, because the divider holds its unknown power-up value until
  // it is first reset.
  realtime link_change = 0;
  realtime axi_change = 0;
  bit axi_clk_fallen = 0;
  int link_high_checks = 0;
  int axi_high_checks = 0;

  always @(posedge link_clk) begin
    link_change = $realtime;
  end

  always @(negedge link_clk) begin
    link_change = $realtime;
  end

  always @(posedge axi_clk) begin
    axi_change = $realtime;
  end

  always @(negedge axi_clk) begin
    axi_change = $realtime;
    axi_clk_fallen = 1;
  end

  always @(posedge ref_clk) begin
    link_high_checks = ($realtime - link_change > 20.0 && link_clk !== 1'b0) ? link_high_checks + 1 : 0;
    axi_high_checks = (axi_clk_fallen && $realtime - axi_change > 20.0 && axi_clk !== 1'b0) ? axi_high_checks + 1 : 0;
    if (link_high_checks == 2) begin
      scoreboard.fail($sformatf("link_clk stopped at %b at %0.1f ns, not low", link_clk, $realtime));
    end
    if (axi_high_checks == 2) begin
      scoreboard.fail($sformatf("axi_clk stopped at %b at %0.1f ns, not low", axi_clk, $realtime));
    end
  end

  // Reset release, counted in link_clk cycles at the falling edge. in_ready
  // and eg_ready rise together, the first in_credit follows, and after rst_n
  // or a relock axi_clk starts on a fixed edge from there. After a soft reset
  // the count runs from the clearing write's bvalid.
  localparam int CLEAR_TO_READY = 5;
  localparam int READY_TO_CREDIT = 1;
  localparam int READY_TO_AXI_CLK = 6;
  localparam int AXI_EDGES_TO_READY = 5;
  localparam int TEST_EDGES_TO_READY = 1;
  localparam int TEST_EDGES_TO_AXI_READY = 1;

  bit core_ready_q = 0;
  bit axi_clk_q = 0;
  bit bvalid_q = 0;
  int axi_low_cycles = 0;
  longint ready_cycle = -1;
  longint axi_start_cycle = -1;
  bit credit_open = 0;
  bit clear_armed = 0;
  longint clear_cycle = -1;
  longint test_release_cycle = -1;

  always @(negedge link_clk) begin
    if (ingress.armed) begin
      if (in_ready !== eg_ready && (in_ready === 16'hffff || eg_ready === 16'hffff)) begin
        scoreboard.fail($sformatf("cycle %0d: in_ready %04h and eg_ready %04h do not rise and fall together", cycle, in_ready, eg_ready));
      end

      // in_ready rises
      if (plane_ready() && !core_ready_q) begin
        ready_cycle = cycle;
        credit_open = 1;
        if (test_release_cycle >= 0) begin
          scoreboard.check(ready_cycle - test_release_cycle == TEST_EDGES_TO_READY,
                           $sformatf("in_ready rose on test_clk edge %0d after rst_n in test mode, expected edge %0d",
                                     ready_cycle - test_release_cycle, TEST_EDGES_TO_READY));
          test_release_cycle = -1;
        end
        if (clear_armed && clear_cycle >= 0) begin
          scoreboard.check(ready_cycle - clear_cycle == CLEAR_TO_READY,
                           $sformatf("in_ready rose %0d cycles after bvalid of the write clearing SOFT_RESET, expected %0d",
                                     ready_cycle - clear_cycle, CLEAR_TO_READY));
          clear_armed = 0;
          clear_cycle = -1;
        end
      end
      if (credit_open && in_credit !== '0) begin
        credit_open = 0;
        scoreboard.check(in_credit === 16'hffff && cycle - ready_cycle == READY_TO_CREDIT,
                         $sformatf("first in_credit (%04h) %0d cycles after in_ready rose, expected %0d on every port",
                                   in_credit, cycle - ready_cycle, READY_TO_CREDIT));
      end
      core_ready_q = plane_ready();

      // Clearing write's response
      if (clear_armed && axi_bvalid === 1'b1 && !bvalid_q) begin
        clear_cycle = cycle;
      end
      bvalid_q = axi_bvalid === 1'b1;

      // axi_clk: never high two cycles running, and after a stop its first
      // rise is READY_TO_AXI_CLK cycles after in_ready
      if (!test_mode) begin
        if (axi_clk === 1'b1 && axi_clk_q) begin
          scoreboard.fail($sformatf("cycle %0d: axi_clk high in two link_clk cycles running", cycle));
        end
        if (axi_clk === 1'b1 && axi_low_cycles > 2) begin
          axi_start_cycle = cycle;
          scoreboard.check(ready_cycle >= 0 && axi_start_cycle - ready_cycle == READY_TO_AXI_CLK,
                           $sformatf("axi_clk started %0d link_clk cycles after in_ready rose, expected %0d",
                                     axi_start_cycle - ready_cycle, READY_TO_AXI_CLK));
        end
        axi_low_cycles = axi_clk === 1'b1 ? 0 : axi_low_cycles + 1;
      end
      axi_clk_q = axi_clk === 1'b1;
    end
  end

  // AXI readies after a release, counted in axi_clk rising edges: from the
  // first edge after rst_axi_n rises, or the first edge once axi_clk runs again
  longint axi_release_edge = -1;
  bit axi_release_open = 0;
  int axi_edges_expected = AXI_EDGES_TO_READY;

  always @(posedge rst_axi_n) begin
    if (ingress.armed && !test_mode) begin
      axi_release_edge = axi.count + 1;
      axi_release_open = 1;
      axi_edges_expected = AXI_EDGES_TO_READY;
    end
  end

  // In test mode rst_n is every domain's reset, released on the next test_clk edge
  always @(posedge rst_n) begin
    if (ingress.armed && test_mode) begin
      axi_release_edge = axi.count + 1;
      axi_release_open = 1;
      axi_edges_expected = TEST_EDGES_TO_AXI_READY;
      test_release_cycle = cycle;
    end
  end

  always @(negedge axi_clk) begin
    bit readies;
    #0.001;
    readies = axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1 || axi_bvalid === 1'b1 || axi_rvalid === 1'b1;
    if (!test_mode && axi_release_edge < 0 && axi_start_cycle >= 0 && !readies) begin
      axi_release_edge = axi.count;
      axi_release_open = 1;
      axi_edges_expected = AXI_EDGES_TO_READY;
    end
    if (axi_release_open && readies) begin
      axi_release_open = 0;
      scoreboard.check(axi_awready === 1'b1 && axi_wready === 1'b1 && axi_arready === 1'b1
                       && axi.count - axi_release_edge + 1 == axi_edges_expected,
                       $sformatf("AXI readies high from axi_clk edge %0d after the release, expected edge %0d",
                                 axi.count - axi_release_edge + 1, axi_edges_expected));
      axi_release_edge = -1;
      axi_start_cycle = -1;
    end
  end

  // Background traffic: every input keeps two cells queued, to random outputs
  // and with random gaps, so that cells end on every phase of the epoch
  always @(negedge link_clk) begin
    if (feeder_on) begin
      for (int p = 0; p < ports; p++) begin
        if (ingress.queue[p].size() < 2) begin
          void'(ingress.push(p, random_port(), NORMAL, GOOD, int'(random_next() % 4)));
        end
      end
    end
  end

  // Steady drains: every input keeps four cells on their way to output 0
  always @(negedge link_clk) begin
    if (feeding) begin
      for (int i = 0; i < ports; i++) begin
        if (fed[i] - scoreboard.received_count[i][0] < 4) begin
          void'(ingress.push(i, 0, NORMAL, GOOD));
          fed[i]++;
        end
      end
    end
  end

  // Watchdog
  initial begin
    #1;
    #(watchdog_ns);
    scoreboard.fail($sformatf("watchdog: test %s still running at %0t", test, $realtime));
    scoreboard.report();
    $finish;
  end

  // Random numbers of the bench's own, so that runs repeat whatever the simulator's seed
  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_port();
    return int'(random_next() % PORTS);
  endfunction

  // Helpers
  function automatic bit near(real value, real target);
    return value > target * 0.99 && value < target * 1.01;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge link_clk);
  endtask

  // Register accesses run in one process, so that a call stays a few lines
  // of code: Verilator inlines a task wherever it is called.
  bit reg_request = 0;
  bit reg_writing = 0;
  bit reg_checking = 0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_data = '0;
  logic [3:0] reg_strb = '0;
  logic [31:0] reg_mask = '0;
  logic [31:0] reg_result = '0;
  string reg_name = "";

  initial begin
    logic [1:0] resp;
    logic [31:0] data;
    forever begin
      wait (reg_request);
      if (reg_writing) begin
        axi.write(reg_addr, reg_data, resp, reg_strb);
        if (resp !== OKAY) begin
          scoreboard.fail($sformatf("write of %08h to %03h answered %b", reg_data, reg_addr, resp));
        end
      end
      else begin
        axi.read(reg_addr, data, resp);
        if (resp !== OKAY) begin
          scoreboard.fail($sformatf("read of %03h answered %b", reg_addr, resp));
        end
        reg_result = data;
        if (reg_checking) begin
          scoreboard.check((data & reg_mask) === (reg_data & reg_mask),
                           $sformatf("%s reads %08h (expected %08h under mask %08h)", reg_name, data, reg_data, reg_mask));
        end
      end
      reg_request = 0;
    end
  end

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hf);
    reg_writing = 1;
    reg_addr = addr;
    reg_data = data;
    reg_strb = strb;
    reg_request = 1;
    wait (!reg_request);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    reg_writing = 0;
    reg_checking = 0;
    reg_addr = addr;
    reg_request = 1;
    wait (!reg_request);
    data = reg_result;
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] want, string name, logic [31:0] mask = '1);
    reg_writing = 0;
    reg_checking = 1;
    reg_addr = addr;
    reg_data = want;
    reg_mask = mask;
    reg_name = name;
    reg_request = 1;
    wait (!reg_request);
  endtask

  // Ready outputs of the core domain, all high
  function automatic bit plane_ready();
    return in_ready === 16'hffff && eg_ready === 16'hffff;
  endfunction

  task automatic wait_down_now(real limit_ns, string what);
    realtime start;
    start = $realtime;
    while (in_ready !== '0 && $realtime - start < limit_ns) begin
      #1.0;
    end
    scoreboard.check(in_ready === '0, $sformatf("%s: in_ready low after %.0f ns", what, $realtime - start));
  endtask

  task automatic wait_ready_now(real limit_ns, string what);
    realtime start;
    start = $realtime;
    while (!plane_ready() && $realtime - start < limit_ns) begin
      #1.0;
    end
    scoreboard.check(plane_ready(), $sformatf("%s: in_ready and eg_ready high after %.0f ns", what, $realtime - start));
    if (!plane_ready()) begin
      $display("FIGURE cycles %0d", cycle);
      scoreboard.report();
      $finish;
    end
    @(negedge link_clk);
  endtask

  // Wait until every cell sent has left or been given up
  task automatic drain_now(int limit, string what);
    int count;
    count = 0;
    while (count < limit && !(ingress.idle() && scoreboard.outstanding_good() == 0 && !egress.busy())) begin
      @(negedge link_clk);
      count++;
    end
    if (count >= limit) begin
      scoreboard.fail($sformatf("%s: %0d cells still expected after %0d cycles", what, scoreboard.outstanding_good(), limit));
    end
    cycles(80);
  endtask

  // Wait until no cell has left for a while
  task automatic quiet_now(int still, int limit);
    int seen;
    int count;
    int same;
    seen = egress.cells_seen;
    count = 0;
    same = 0;
    while (same < still && count < limit) begin
      @(negedge link_clk);
      count++;
      same = (egress.cells_seen == seen) ? same + 1 : 0;
      seen = egress.cells_seen;
    end
  endtask

  task automatic check_credits_now(string what);
    int wrong;
    wrong = 0;
    for (int p = 0; p < ports; p++) begin
      if (ingress.credits[p] != cells) begin
        wrong++;
        $display("  port %0d holds %0d credits", p, ingress.credits[p]);
      end
    end
    scoreboard.check(wrong == 0, $sformatf("%s: every ingress link holds CELLS (%0d) credits when idle", what, cells));
  endtask

  // Every cell queued has been sent and no link holds a credit
  function automatic bit ports_full();
    bit full;
    full = ingress.idle();
    for (int p = 0; p < ports; p++) begin
      full &= ingress.credits[p] == 0;
    end
    return full;
  endfunction

  // Drops counted by the plane against those the bench caused
  task automatic check_drops_now(string what);
    logic [31:0] data;
    logic [15:0] nonzero;
    int want;
    int wrong;
    int total;
    wrong = 0;
    total = 0;
    nonzero = '0;
    for (int p = 0; p < ports; p++) begin
      reg_read(DROP + 12'(4 * p), data);
      want = ingress.drop_expected[p] + scoreboard.maybe_dropped[p] - drop_base[p];
      total += want;
      nonzero[p] = data !== 32'h0;
      if (data !== 32'(want)) begin
        wrong++;
        $display("  DROP[%0d] reads %0d, expected %0d", p, data, want);
      end
    end
    scoreboard.check(wrong == 0, $sformatf("%s: DROP[0..15] read back exactly (%0d drops in all)", what, total));
    reg_read(DROP_SUMMARY, data);
    scoreboard.check(data === {16'h0, nonzero},
                     $sformatf("%s: DROP_SUMMARY reads %08h, the counters that are not 0 (%04h)", what, data, nonzero));
  endtask

  // The longer helpers run in a process of their own, called through the
  // short tasks below, for the same reason as the register accesses.
  localparam int DRAIN = 0;
  localparam int QUIET = 1;
  localparam int CHECK_CREDITS = 2;
  localparam int CHECK_DROPS = 3;
  localparam int WAIT_READY = 4;
  localparam int WAIT_DOWN = 5;

  bit helper_request = 0;
  int helper_operation = 0;
  int helper_count = 0;
  int helper_limit = 0;
  string helper_text = "";

  initial begin
    forever begin
      wait (helper_request);
      case (helper_operation)
        DRAIN: drain_now(helper_limit, helper_text);
        QUIET: quiet_now(helper_count, helper_limit);
        CHECK_CREDITS: check_credits_now(helper_text);
        CHECK_DROPS: check_drops_now(helper_text);
        WAIT_READY: wait_ready_now(real'(helper_limit), helper_text);
        WAIT_DOWN: wait_down_now(real'(helper_limit), helper_text);
        default: begin
        end
      endcase
      helper_request = 0;
    end
  end

  task automatic call_helper(int operation, int count, int limit, string text);
    helper_operation = operation;
    helper_count = count;
    helper_limit = limit;
    helper_text = text;
    helper_request = 1;
    wait (!helper_request);
  endtask

  task automatic drain(int limit, string what);
    call_helper(DRAIN, 0, limit, what);
  endtask

  task automatic quiet(int still, int limit);
    call_helper(QUIET, still, limit, "");
  endtask

  task automatic check_credits(string what);
    call_helper(CHECK_CREDITS, 0, 0, what);
  endtask

  task automatic check_drops(string what);
    call_helper(CHECK_DROPS, 0, 0, what);
  endtask

  task automatic wait_ready(int limit_ns, string what);
    call_helper(WAIT_READY, 0, limit_ns, what);
  endtask

  task automatic wait_down(int limit_ns, string what);
    call_helper(WAIT_DOWN, 0, limit_ns, what);
  endtask

  // One cell to drop on each port of the mask, short or long in turn
  task automatic drop_on(logic [15:0] mask);
    for (int p = 0; p < ports; p++) begin
      if (mask[p]) begin
        void'(ingress.push(p, (p + 6) % PORTS, p % 2 == 0 ? SHORT : LONG, DROPPED));
      end
    end
  endtask

  function automatic void rebase_drops();
    for (int p = 0; p < ports; p++) begin
      drop_base[p] = ingress.drop_expected[p] + scoreboard.maybe_dropped[p];
    end
  endfunction

  // One output's link holds a single buffer across a reset, so that its only
  // credit is the one given in the first cycle with eg_ready high. Two cells
  // sent to it then show whether that credit was counted.
  task automatic hold_one_credit(int port);
    egress.set_link(port, 1, 0);
    egress.waiting[port] = 0;
  endtask

  task automatic check_one_credit(int port, string what);
    void'(ingress.push(3, port, NORMAL, GOOD));
    void'(ingress.push(4, port, NORMAL, GOOD));
    cycles(300);
    scoreboard.check(egress.waiting[port] == 1,
                     $sformatf("%s: output %0d sent %0d cells on the one credit given in the first cycle of eg_ready",
                               what, port, egress.waiting[port]));
    egress.set_link(port, 8, 1);
  endtask

  // Offers in the last cycle before the readies rise, set up while the core
  // domain is in reset. Two ingress ports hold a lone word and word 0 of a
  // cell, and two outputs hold a credit pulse. One of them gets no other
  // credit and the other gets two once eg_ready is high.
  int offer_word_port = 0;
  int offer_cell_port = 0;
  int offer_silent_output = 0;
  int offer_short_output = 0;

  task automatic offer_early(int word_port, int cell_port, int silent_output, int short_output);
    // Let the links see the readies fall first, since a cell cut off there
    // counts as one waiting in the link
    cycles(2);
    offer_word_port = word_port;
    offer_cell_port = cell_port;
    offer_silent_output = silent_output;
    offer_short_output = short_output;
    ingress.offer(word_port, (word_port + 5) % PORTS, 0);
    ingress.offer(cell_port, (cell_port + 7) % PORTS, 1);
    egress.set_link(silent_output, 0, 0);
    egress.set_link(short_output, 2, 0);
    egress.waiting[silent_output] = 0;
    egress.waiting[short_output] = 0;
    egress.offer_credit[silent_output] = 1;
    egress.offer_credit[short_output] = 1;

    // The DROP counters are held at 0 in reset, and count again from here
    rebase_drops();
  endtask

  task automatic check_offers(string what);
    bit feeder_was_on;
    for (int k = 0; k < 2; k++) begin
      void'(ingress.push(3 + k, offer_silent_output, NORMAL, GOOD));
      void'(ingress.push(3 + k, offer_short_output, NORMAL, GOOD));
    end
    void'(ingress.push(5, offer_short_output, NORMAL, GOOD));
    cycles(300);
    scoreboard.check(egress.waiting[offer_silent_output] == 0,
                     $sformatf("%s: output %0d sent %0d cells with no credit but a pulse in the last cycle before eg_ready rose",
                               what, offer_silent_output, egress.waiting[offer_silent_output]));
    scoreboard.check(egress.waiting[offer_short_output] == 2,
                     $sformatf("%s: output %0d sent %0d cells on the 2 credits given after eg_ready rose",
                               what, offer_short_output, egress.waiting[offer_short_output]));
    egress.set_link(offer_silent_output, 8, 1);
    egress.set_link(offer_short_output, 8, 1);

    // The lone word and word 0 were ignored: no cell, credit or drop from
    // them, and one drop for the stray words that followed word 0
    feeder_was_on = feeder_on;
    feeder_on = 0;
    drain(3000, what);
    check_credits($sformatf("%s, with a lone word on port %0d and word 0 on port %0d before in_ready rose",
                            what, offer_word_port, offer_cell_port));
    check_drops($sformatf("%s, with a lone word on port %0d and word 0 on port %0d before in_ready rose",
                          what, offer_word_port, offer_cell_port));
    feeder_on = feeder_was_on;
  endtask

  // A relock, with link_clk back at the new period in time. The PLL's reset
  // ends at most 300 ns after the relock write's response is taken: the
  // sequence takes 27 reference cycles besides the lock time, and the request
  // crosses in three at most. link_clk must run again within 1 us of that.
  localparam real RELOCK_NS = 1300.0;

  task automatic relock_to(logic [31:0] setting, real new_ns, real delay_ns, string what);
    logic [1:0] resp;
    realtime start;
    longint edges;
    int stops;
    reg_write(PLL_CFG, setting);
    stops = link_stops;
    reset_allowed = 1;
    ref_delay_ns = delay_ns;
    axi.write(PLL_CMD, 32'h1, resp);
    start = $realtime;
    edges = -1;
    while ($realtime - start < RELOCK_NS && !(edges >= 0 && link_edges > edges)) begin
      #1.0;
      if (edges < 0 && link_stops > stops) begin
        edges = link_edges;
      end
    end
    scoreboard.check(resp === OKAY && edges >= 0 && link_edges > edges && link_stops == stops + 1 && near(link_period, new_ns),
                     $sformatf("%s: link_clk at %.3f ns, expected %.3f ns within %.0f ns of the relock write's response (%0d stops, %.0f ns since the last edge)",
                               what, link_period, new_ns, RELOCK_NS, link_stops - stops, $realtime - link_last));
    wait_ready(20_000, what);
    reg_expect(PLL_STATUS, setting | LOCK, $sformatf("PLL_STATUS %s", what));
    cycles(200);
    reset_allowed = 0;
  endtask

  // Power-up: the PLL locks at the default setting while rst_n is low
  task automatic startup();
    logic [31:0] data;
    rst_n = 0;
    rst_axi_n = 0;
    #600.0;
    scoreboard.check(link_edges > 100 && near(link_period, CORE_NS),
                     $sformatf("link_clk runs at %.3f ns while rst_n is low", link_period));
    if (link_edges <= 100) begin
      scoreboard.report();
      $finish;
    end
    @(negedge link_clk);
    scoreboard.check(in_ready === '0 && in_credit === '0 && eg_ready === '0 && eg_valid === '0,
                     "in_ready, in_credit, eg_ready and eg_valid low in reset");
    ingress.armed = 1;
    egress.armed = 1;

    // A lone word held until in_ready rises must not come back as a credit
    ingress.offer(2, 9, 0);

    #0.3;
    rst_axi_n = 1;
    rst_n = 1;
    wait_ready(20_000, "power-up");
    cycles(100);
    reg_read(CELLS, data);
    cells = int'(data);
    scoreboard.check(cells >= 48 && cells <= 64, $sformatf("CELLS reads %0d, within 48 to 64", cells));
    ingress.cells = cells;
    check_credits("power-up");
    for (int p = 0; p < ports; p++) begin
      drop_base[p] = 0;
    end
  endtask

  task automatic finish_test();
    int lost;
    feeder_on = 0;
    drain(6000, "end of test");
    lost = scoreboard.settle();
    $display("INFO %0d cells cut at ingress and %0d at egress by resets", ingress.aborted, egress.truncated);
    scoreboard.check(lost == 0 && scoreboard.corrupted == 0,
                     $sformatf("cells checked at egress: %0d delivered, %0d lost, %0d corrupted, %0d lost in resets",
                               scoreboard.received, lost, scoreboard.corrupted, scoreboard.lost_in_reset));
    if (in_ready === 16'hffff) begin
      check_credits("end of test");
    end
    $display("FIGURE cycles %0d", cycle);
    scoreboard.report();
    $finish;
  endtask

  // Throughput over a window of the run, in bits on eg_data per ns
  function automatic real window_gbps();
    longint words;
    words = 0;
    for (int j = 0; j < ports; j++) begin
      words += egress.window_words[j];
    end
    return real'(words) * 32.0 / (egress.window_t1 - egress.window_t0);
  endfunction

  task automatic measure(int warm_cells, int window_cells);
    longint start;
    start = cycle + 16 * warm_cells;
    egress.set_window(start, start + 16 * window_cells);
    while (cycle <= start + 16 * window_cells) begin
      @(negedge link_clk);
    end
  endtask

  //--------------------------------------------------------------------------
  // Tests

  // Input i sends its k-th cell to output (i + k) mod 16
  task automatic test_workload();
    real gbps;
    int idle_outputs;
    for (int k = 0; k < 112; k++) begin
      for (int i = 0; i < ports; i++) begin
        void'(ingress.push(i, (i + k) % PORTS, NORMAL, GOOD));
      end
    end
    measure(24, 80);
    gbps = window_gbps();
    idle_outputs = 0;
    for (int j = 0; j < ports; j++) begin
      if (egress.window_words[j] == 0) begin
        idle_outputs++;
      end
    end
    $display("FIGURE plane_gbps %.2f", gbps);
    $display("FIGURE window_start_ns %.1f", egress.window_t0);
    $display("FIGURE window_end_ns %.1f", egress.window_t1);
    $display("INFO plane delivered %.2f Gb/s over %0d cell times, %.2f%% of line rate",
             gbps, 80, 100.0 * gbps * CORE_NS / 512.0);
    scoreboard.check(idle_outputs == 0, "every output delivered cells in the window");
  endtask

  task automatic test_uniform();
    real gbps;
    for (int k = 0; k < 272; k++) begin
      for (int i = 0; i < ports; i++) begin
        void'(ingress.push(i, random_port(), NORMAL, GOOD));
      end
    end
    measure(160, 96);
    gbps = window_gbps();
    $display("FIGURE uniform_gbps %.2f", gbps);
    $display("INFO uniform traffic delivered %.2f%% of line rate", 100.0 * gbps * CORE_NS / 512.0);
    scoreboard.check(gbps > 0.0, "uniform traffic moves cells");
  endtask

  // Sixteen rounds of one permutation each, 96 cycles apart; input i starts
  // at offset (i + 5r) mod 16 in round r, so each input sees every phase.
  task automatic test_latency();
    longint base;
    scoreboard.clear_latency();
    base = cycle + 32;
    for (int r = 0; r < ports; r++) begin
      for (int i = 0; i < ports; i++) begin
        void'(ingress.push(i, (i + r) % PORTS, NORMAL, GOOD, 0, base + 96 * r + (i + 5 * r) % 16));
      end
    end
    drain(3000, "latency");
    $display("FIGURE latency_cycles %0d", scoreboard.latency_max);
    scoreboard.check(scoreboard.latency_count == 256,
                     $sformatf("latency measured on %0d cells over every input, output and phase", scoreboard.latency_count));
    scoreboard.check(scoreboard.latency_max <= 38,
                     $sformatf("largest latency %0d cycles, within 38", scoreboard.latency_max));
  endtask

  // Output 9 holds its credits while inputs 2 and 13 fill their VOQs for it
  // and then join the other inputs at line rate to the other 15 outputs.
  task automatic test_stall();
    int stalled;
    int slots;
    int burst;
    int position;
    int accepted;
    int total_accepted;
    int slow_outputs;
    int inputs[$];
    int outputs[$];
    stalled = 9;
    slots = 120;
    burst = 64;
    for (int p = 0; p < ports; p++) begin
      if (p != stalled) begin
        inputs.push_back(p);
        outputs.push_back(p);
      end
    end

    egress.set_link(stalled, 8, 0);
    for (int index = 0; index < 15; index++) begin
      int i;
      i = inputs[index];
      for (int t = 0; t < slots; t++) begin
        if ((i == 2 || i == 13) && t < burst) begin
          void'(ingress.push(i, stalled, NORMAL, MAYBE));
        end
        else begin
          void'(ingress.push(i, outputs[(index + t) % 15], NORMAL, GOOD));
        end
      end
    end
    measure(burst + 8, 40);
    slow_outputs = 0;
    for (int j = 0; j < ports; j++) begin
      if (j != stalled && egress.window_words[j] < 40 * 16 * 95 / 100) begin
        slow_outputs++;
        $display("  output %0d moved %0d of %0d words", j, egress.window_words[j], 40 * 16);
      end
    end
    scoreboard.check(slow_outputs == 0, "with output 9 stalled the other 15 outputs keep at least 95% of line rate");
    scoreboard.check(egress.window_words[stalled] == 0, "the stalled output sends nothing without credits");

    // Resume and let every held cell leave
    while (!ingress.idle()) begin
      @(negedge link_clk);
    end
    cycles(200);
    egress.set_link(stalled, 8, 1);
    drain(4000, "stalled output resumed");
    quiet(200, 4000);
    void'(scoreboard.settle());
    total_accepted = 0;
    foreach (inputs[index]) begin
      int i;
      i = inputs[index];
      if (i == 2 || i == 13) begin
        accepted = burst - scoreboard.maybe_dropped[i];
        total_accepted += accepted;
        scoreboard.check(accepted >= cells - 16,
                         $sformatf("input %0d: %0d of %0d cells for output 9 kept, at least the VOQ limit", i, accepted, burst));
      end
    end
    scoreboard.check(total_accepted <= 2 * (cells - 16) + 24,
                     $sformatf("%0d cells kept for output 9, at most the two VOQ limits and the 24 it could take", total_accepted));
    check_drops("after the stall");
    check_credits("after the stall");

    test_steady_drains();
  endtask

  // Every input keeps four cells queued for output 0, whose link drains one
  // cell every 32, 64, 128 and 256 cycles in turn.
  task automatic test_steady_drains();
    int served[PORTS];
    int periods[4] = '{32, 64, 128, 256};
    int grants[4] = '{64, 64, 32, 32};
    for (int i = 0; i < ports; i++) begin
      fed[i] = 0;
    end
    feeding = 1;

    for (int rate = 0; rate < 4; rate++) begin
      int least;
      int distinct;
      longint limit;
      egress.set_link(0, 8, periods[rate]);
      scoreboard.clear_arrivals();
      limit = cycle + 4 * periods[rate] * (grants[rate] + 8);
      while (scoreboard.arrivals[0].size() < 4 && cycle < limit) begin
        @(negedge link_clk);
      end
      scoreboard.clear_arrivals();
      while (scoreboard.arrivals[0].size() < grants[rate] && cycle < limit) begin
        @(negedge link_clk);
      end
      for (int i = 0; i < ports; i++) begin
        served[i] = 0;
      end
      for (int k = 0; k < grants[rate] && k < scoreboard.arrivals[0].size(); k++) begin
        served[scoreboard.arrivals[0][k].src]++;
      end
      least = grants[rate];
      distinct = 0;
      for (int i = 0; i < ports; i++) begin
        if (served[i] < least) begin
          least = served[i];
        end
        if (served[i] > 0) begin
          distinct++;
        end
      end
      $write("INFO output 0 drained every %0d cycles, cells per input:", periods[rate]);
      for (int i = 0; i < ports; i++) begin
        $write(" %0d", served[i]);
      end
      $display("");
      scoreboard.check(scoreboard.arrivals[0].size() >= grants[rate],
                       $sformatf("drain every %0d cycles: %0d cells in the window", periods[rate], scoreboard.arrivals[0].size()));
      if (grants[rate] >= 64) begin
        scoreboard.check(least >= grants[rate] / 64,
                         $sformatf("drain every %0d cycles: every input served, least %0d of %0d cells", periods[rate], least, grants[rate]));
      end
      else begin
        scoreboard.check(distinct >= 8,
                         $sformatf("drain every %0d cycles: %0d inputs served in %0d cells, at least 8", periods[rate], distinct, grants[rate]));
      end
    end
    feeding = 0;
    egress.set_link(0, 8, 1);
  endtask

  // Malformed cells, cells over the VOQ limit and cells without credit, on every port
  task automatic test_errors();
    int kinds[16] = '{NORMAL, LONG, NORMAL, SHORT, BUBBLED, HEADLESS, NORMAL, CUT,
                      NORMAL, SINGLE, NORMAL, STRAY, NORMAL, LONG, SHORT, BUBBLED};
    bit filled;
    longint limit;
    logic [31:0] data;
    logic [1:0] resp;
    logic [15:0] summary;

    // Every input streams to one output, in 16 rounds of one permutation
    // each, so that every VOQ of every port carries a stream. One idle cycle
    // between cells moves each cell's end one cycle later in the epoch, so
    // over 17 cells some cell joins its VOQ in the cycle in which the cell
    // ahead of it is granted.
    for (int r = 0; r < ports; r++) begin
      for (int k = 0; k < 17; k++) begin
        for (int p = 0; p < ports; p++) begin
          void'(ingress.push(p, (p + r) % PORTS, NORMAL, GOOD, 1));
        end
      end
      drain(2000, $sformatf("streams of round %0d", r));
    end

    // Malformed cells between good ones, twice with other gaps
    for (int pass = 0; pass < 2; pass++) begin
      for (int p = 0; p < ports; p++) begin
        for (int k = 0; k < ports; k++) begin
          int kind;
          int fate;
          kind = kinds[k];
          fate = (kind == NORMAL || kind == BUBBLED) ? GOOD : DROPPED;
          void'(ingress.push(p, (p + 3 * k + pass) % PORTS, kind, fate, (k * (pass + 1) + p) % 4));
        end
      end
    end

    // A word with both marks ends a cut cell and is a one-word cell itself,
    // which owes a second drop count. The next word, one cycle later, drops
    // a third cell, so that both counts meet in one cycle.
    for (int p = 0; p < ports; p++) begin
      void'(ingress.push(p, (p + 1) % PORTS, CUT, DROPPED));
      void'(ingress.push(p, (p + 2) % PORTS, SINGLE, DROPPED));
      void'(ingress.push(p, (p + 3) % PORTS, p % 2 == 0 ? SINGLE : STRAY, DROPPED));
      void'(ingress.push(p, (p + 4) % PORTS, NORMAL, GOOD));
    end
    drain(3000, "malformed cells");
    check_credits("malformed cells");
    check_drops("malformed cells");

    // VOQ limit 2 with outputs 8 to 15 off: each port alternates two dropped
    // cells and one departing cell at a 17-cycle pitch, so drops fall on every
    // phase of the epoch and of clk_axi while the port departs.
    reg_write(VOQ_LIMIT, 32'd2);
    reg_write(OUT_ENABLE, 32'h00ff);
    for (int p = 0; p < ports; p++) begin
      void'(ingress.push(p, 8 + p % 8, NORMAL, GOOD, 1));
      void'(ingress.push(p, 8 + p % 8, NORMAL, GOOD, 1));
      for (int k = 0; k < ports; k++) begin
        void'(ingress.push(p, 8 + p % 8, NORMAL, DROPPED, 1));
        void'(ingress.push(p, 8 + p % 8, NORMAL, DROPPED, 1));
        void'(ingress.push(p, p % 8, NORMAL, GOOD, 1));
      end

      // Ten drops 16 cycles apart, all on one clk_axi parity
      for (int k = 0; k < 10; k++) begin
        void'(ingress.push(p, 8 + p % 8, NORMAL, DROPPED));
      end
    end
    while (!ingress.idle()) begin
      @(negedge link_clk);
    end
    cycles(200);
    filled = 1;
    for (int p = 0; p < ports; p++) begin
      filled &= ingress.credits[p] == cells - 2;
    end
    scoreboard.check(filled, "every port holds CELLS - 2 credits with two cells waiting at the VOQ limit");
    check_drops("VOQ limit");
    reg_write(OUT_ENABLE, 32'hffff);
    reg_write(VOQ_LIMIT, 32'(cells - 16));
    drain(3000, "VOQ limit");
    check_credits("VOQ limit");

    // Drops among held cells, with the outputs off. Every port takes CELLS
    // good cells with a short or long cell to drop after every second one,
    // in two passes that start one good cell apart, so that drops meet the
    // port at every fill level from empty to full. A slot that a drop frees
    // twice or not at all shows as a lost, duplicated or corrupted cell, a
    // wrong DROP count or a missing credit.
    reg_write(VOQ_LIMIT, 32'd127);
    reg_write(OUT_ENABLE, 32'h0000);
    for (int pass = 0; pass < 2; pass++) begin
      for (int p = 0; p < ports; p++) begin
        int left;
        left = cells;
        if (pass == 1) begin
          void'(ingress.push(p, (p + 11) % PORTS, NORMAL, GOOD));
          left--;
        end
        while (left > 0) begin
          void'(ingress.push(p, (p + 11) % PORTS, left % 4 < 2 ? SHORT : LONG, DROPPED));
          for (int k = 0; k < 2 && left > 0; k++) begin
            void'(ingress.push(p, (p + 11) % PORTS, NORMAL, GOOD));
            left--;
          end
        end
      end
      limit = cycle + 40 * cells + 400;
      filled = 0;
      while (!filled && cycle < limit) begin
        @(negedge link_clk);
        filled = ports_full();
      end
      scoreboard.check(filled, $sformatf("pass %0d: every port took %0d good cells among drops", pass, cells));
      check_drops($sformatf("drops among held cells, pass %0d", pass));
      reg_write(OUT_ENABLE, 32'hffff);
      drain(3000, $sformatf("drops among held cells, pass %0d", pass));
      check_credits($sformatf("drops among held cells, pass %0d", pass));
      reg_write(OUT_ENABLE, 32'h0000);
    end

    // Every slot of every port in use, with VOQ_LIMIT over CELLS. A dropped
    // cell, of one of three kinds in turn, goes ahead of each waiting one,
    // and two cells without credit follow.
    reg_write(VOQ_LIMIT, 32'd127);
    reg_write(OUT_ENABLE, 32'h0000);
    for (int p = 0; p < ports; p++) begin
      for (int k = 0; k < cells; k++) begin
        void'(ingress.push(p, (p + 5) % PORTS, k % 3 == 0 ? SHORT : (k % 3 == 1 ? SINGLE : LONG), DROPPED));
        void'(ingress.push(p, (p + 5) % PORTS, NORMAL, GOOD));
      end
    end
    limit = cycle + 40 * cells + 400;
    filled = 0;
    while (!filled && cycle < limit) begin
      @(negedge link_clk);
      filled = ports_full();
    end
    cycles(60);
    scoreboard.check(filled, $sformatf("every port took %0d cells for one output with VOQ_LIMIT 127", cells));
    for (int p = 0; p < ports; p++) begin
      void'(ingress.push(p, (p + 7) % PORTS, NO_CREDIT, DROPPED));
      void'(ingress.push(p, (p + 9) % PORTS, NO_CREDIT, DROPPED, 3));
    end
    cycles(100);
    filled = 1;
    for (int p = 0; p < ports; p++) begin
      filled &= ingress.credits[p] == 0;
    end
    scoreboard.check(filled, "cells sent without credit to a full port return no credit");
    check_drops("cells without credit");
    reg_write(OUT_ENABLE, 32'hffff);
    reg_write(VOQ_LIMIT, 32'(cells - 16));
    drain(3000, "full ports");
    check_credits("full ports");

    // Each port alternates a cell for an open output with one for a closed
    // output (8 to 15) until it holds CELLS - 1 closed cells. Every slot is
    // then freed by a departure and taken again while the slots held around
    // it fill up, and a slot handed out twice spoils a held cell.
    reg_write(VOQ_LIMIT, 32'd127);
    reg_write(OUT_ENABLE, 32'h00ff);
    for (int k = 0; k < cells - 1; k++) begin
      for (int p = 0; p < ports; p++) begin
        void'(ingress.push(p, p % 8, NORMAL, GOOD));
        void'(ingress.push(p, 8 + p % 8, NORMAL, GOOD, 40));
      end
    end
    while (!ingress.idle()) begin
      @(negedge link_clk);
    end
    cycles(200);
    filled = 1;
    for (int p = 0; p < ports; p++) begin
      filled &= ingress.credits[p] == 1;
    end
    scoreboard.check(filled, "every port holds one credit with CELLS - 1 cells waiting for closed outputs");
    reg_write(OUT_ENABLE, 32'hffff);
    reg_write(VOQ_LIMIT, 32'(cells - 16));
    drain(3000, "slots reused while filling");
    check_credits("slots reused while filling");

    // DROP_SUMMARY takes a write with OKAY and keeps its value and every counter
    check_drops("before writes to DROP_SUMMARY");
    reg_read(DROP_SUMMARY, data);
    summary = data[15:0];
    scoreboard.check(summary === 16'hffff, $sformatf("DROP_SUMMARY reads %04h with drops counted on every port", summary));
    axi.write(DROP_SUMMARY, 32'h0, resp);
    scoreboard.check(resp === OKAY, $sformatf("write of 0 to DROP_SUMMARY answered %b", resp));
    axi.write(DROP_SUMMARY, 32'hffff_ffff, resp, 4'b0101);
    scoreboard.check(resp === OKAY, $sformatf("write of ones to DROP_SUMMARY answered %b", resp));
    reg_expect(DROP_SUMMARY, {16'h0, summary}, "DROP_SUMMARY after writes to it");
    check_drops("after writes to DROP_SUMMARY");

    // A write clears a counter, whatever its data and strobes, and its bit
    for (int p = 0; p < ports; p++) begin
      reg_write(DROP + 12'(4 * p), random_next(), 4'(p));
      summary[p] = 1'b0;
      reg_expect(DROP_SUMMARY, {16'h0, summary}, $sformatf("DROP_SUMMARY after clearing DROP[%0d]", p));
    end
    rebase_drops();
    check_drops("after clearing");
    test_clear_meets_drop();
    void'(ingress.push(7, 2, SHORT, DROPPED));
    void'(ingress.push(7, 2, NORMAL, GOOD));
    drain(1000, "one more drop");
    check_drops("after one more drop");
  endtask

  // A drop and the clear of its counter in one core cycle. Port 10 drops a
  // one-word cell at an offset from the clearing write that steps by one
  // core cycle per trial, so that one trial puts the drop in the clear's own
  // cycle. Drops before it are cleared, that one and later ones are counted,
  // and bit 10 of DROP_SUMMARY follows the counter in every trial.
  task automatic test_clear_meets_drop();
    localparam int PORT = 10;
    localparam int LEAD = 40;
    localparam int SPAN = 16;
    logic [31:0] count;
    logic [31:0] data;
    logic [1:0] resp;
    logic [15:0] others;
    longint start;
    int first_counted;
    int wrong;
    reg_read(DROP_SUMMARY, data);
    others = data[15:0] & ~(16'h1 << PORT);
    first_counted = SPAN + 1;
    wrong = 0;
    for (int offset = -SPAN; offset <= SPAN; offset++) begin
      @(negedge axi_clk);
      start = cycle;

      // An early drop, so that the clear always finds the counter above 0
      void'(ingress.push(PORT, 3, SINGLE, DROPPED, 0, start + 4));
      void'(ingress.push(PORT, 3, SINGLE, DROPPED, 0, start + LEAD + offset));
      repeat (LEAD / 2) @(negedge axi_clk);
      axi.write(DROP + 12'(4 * PORT), 32'h0, resp, 4'hf, 1);
      cycles(SPAN + 40);
      reg_read(DROP + 12'(4 * PORT), count);
      reg_read(DROP_SUMMARY, data);
      if (count === 32'h1 && first_counted > SPAN) begin
        first_counted = offset;
      end
      if (resp !== OKAY || count !== (offset < first_counted ? 32'h0 : 32'h1)
          || data !== {16'h0, others | (16'(count != 0) << PORT)}) begin
        wrong++;
        $display("  drop at offset %0d: clear answered %b, DROP[%0d] reads %0d, DROP_SUMMARY %08h",
                 offset, resp, PORT, count, data);
      end
    end
    $display("INFO the drop at offset %0d from the clearing write is the first one counted", first_counted);
    scoreboard.check(wrong == 0 && first_counted > -SPAN && first_counted <= SPAN,
                     $sformatf("a drop in the clear's core cycle and later leaves DROP[%0d] at 1 and its DROP_SUMMARY bit at 1, an earlier one is cleared (%0d trials wrong)",
                               PORT, wrong));
    reg_write(DROP + 12'(4 * PORT), 32'h0);
    rebase_drops();
    check_drops("after drops met clears");
  endtask

  // CTRL.SOFT_RESET set and cleared under full random load
  task automatic test_softreset();
    logic [31:0] data;
    logic [1:0] resp;
    int low_cycles;
    int bad_cycles;
    feeder_on = 1;
    reg_write(SCHED, 32'h3);
    reg_write(EG_LIMIT, 32'd15);
    void'(ingress.push(2, 4, SHORT, DROPPED));
    drop_on(16'h8420);
    cycles(400);
    check_drops("before the soft reset");

    reset_allowed = 1;
    reg_write(CTRL, 32'h1);
    cycles(12);
    low_cycles = 0;
    bad_cycles = 0;
    repeat (60) begin
      @(negedge link_clk);
      low_cycles++;
      if (in_ready !== '0 || eg_ready !== '0 || in_credit !== '0 || eg_valid !== '0) begin
        bad_cycles++;
      end
    end
    scoreboard.check(bad_cycles == 0,
                     $sformatf("in_ready, eg_ready, in_credit and eg_valid low in soft reset (%0d of %0d cycles not)",
                               bad_cycles, low_cycles));
    reg_expect(STATUS, 32'h7, "STATUS in soft reset", 32'h3);
    reg_expect(DROP_SUMMARY, 32'h0, "DROP_SUMMARY in soft reset");

    // Clear it, and read in the first cycle after the write completes
    hold_one_credit(11);
    offer_early(1, 14, 2, 7);
    clear_armed = 1;
    axi.write(CTRL, 32'h0, resp);
    scoreboard.check(resp === OKAY, "write clearing SOFT_RESET answered OKAY");
    axi.read(SCHED, data, resp);
    scoreboard.check(resp === OKAY && data === 32'h3,
                     $sformatf("read in the first clk_axi cycle after the soft reset returns SCHED %08h", data));
    wait_ready(2000, "after the soft reset");
    cycles(cells + 16);
    for (int p = 0; p < ports; p++) begin
      if (ingress.burst_run[p] < cells) begin
        scoreboard.fail($sformatf("port %0d got %0d credits in a row after the soft reset, not %0d", p, ingress.burst_run[p], cells));
      end
    end
    scoreboard.check(ingress.ready_falls > 0, "in_ready fell during the soft reset");
    check_one_credit(11, "after the soft reset");
    check_offers("after the soft reset");
    reset_allowed = 0;
    check_drops("after the soft reset");
    reg_expect(STATUS, 32'h5, "STATUS after the soft reset", 32'h7);
    reg_expect(EG_LIMIT, 32'd15, "EG_LIMIT kept through the soft reset");
    cycles(500);

    // A second soft reset, with drops counted on ports 3, 6 and 12 and
    // DROP_SUMMARY read in the first clk_axi cycle after it
    drop_on(16'h1048);
    cycles(400);
    check_drops("before the second soft reset");
    reset_allowed = 1;
    reg_write(CTRL, 32'h1);
    wait_down(200, "second soft reset");
    rebase_drops();
    axi.write(CTRL, 32'h0, resp);
    axi.read(DROP_SUMMARY, data, resp);
    scoreboard.check(resp === OKAY && data === 32'h0,
                     $sformatf("read in the first clk_axi cycle after the second soft reset returns DROP_SUMMARY %08h (%b)", data, resp));
    wait_ready(2000, "after the second soft reset");
    cycles(100);
    reset_allowed = 0;
    check_drops("after the second soft reset");
  endtask

  // rst_axi_n alone under full load
  task automatic test_axireset();
    logic [31:0] data;
    logic [31:0] summary;
    logic [1:0] resp;
    int stops;
    int busy_cycles;
    bit write_held;
    real offset;
    string held;
    feeder_on = 1;
    reg_write(VOQ_LIMIT, 32'd40);
    reg_write(EG_LIMIT, 32'd12);
    reg_write(SCHED, 32'h5);
    reg_write(PLL_CFG, PLL_800);
    void'(ingress.push(6, 1, SHORT, DROPPED));
    drop_on(16'h0a01);
    cycles(300);
    check_drops("before rst_axi_n");
    stops = link_stops;

    @(negedge axi_clk);
    #0.7;
    rst_axi_n = 0;
    repeat (4) @(negedge axi_clk);
    busy_cycles = 0;
    repeat (20) begin
      @(negedge axi_clk);
      if (axi_awready !== 0 || axi_wready !== 0 || axi_arready !== 0 || axi_bvalid !== 0 || axi_rvalid !== 0) begin
        busy_cycles++;
      end
    end
    scoreboard.check(busy_cycles == 0, "AXI readies and valids low while rst_axi_n is low");

    // An access in the first cycle after rst_axi_n rises
    @(negedge axi_clk);
    rst_axi_n = 1;
    axi.read(VOQ_LIMIT, data, resp, 1);
    scoreboard.check(resp === OKAY && data === 32'(cells - 16),
                     $sformatf("read in the first cycle after rst_axi_n returns VOQ_LIMIT %08h", data));
    reg_expect(SCHED, 32'h0, "SCHED back to its reset value");
    reg_expect(EG_LIMIT, 32'd16, "EG_LIMIT back to its reset value");
    reg_expect(IN_ENABLE, 32'hffff, "IN_ENABLE back to its reset value");
    reg_expect(OUT_ENABLE, 32'hffff, "OUT_ENABLE back to its reset value");
    reg_expect(CTRL, 32'h0, "CTRL back to its reset value");
    reg_expect(PLL_CFG, PLL_800, "PLL_CFG kept through rst_axi_n");
    reg_expect(PLL_STATUS, PLL_DEFAULT | LOCK, "PLL_STATUS unchanged (no relock)");
    reg_expect(STATUS, 32'h5, "STATUS after rst_axi_n", 32'h7);
    check_drops("DROP counters kept through rst_axi_n");
    cycles(300);
    scoreboard.check(link_stops == stops && ingress.ready_falls == 0, "no relock and no core reset from rst_axi_n");

    // A second rst_axi_n, with drops counted on ports 4 and 14 as well and
    // DROP_SUMMARY read in the first cycle after it
    drop_on(16'h4010);
    cycles(300);
    check_drops("before the second rst_axi_n");
    reg_read(DROP_SUMMARY, summary);
    @(negedge axi_clk);
    #0.7;
    rst_axi_n = 0;
    repeat (6) @(negedge axi_clk);
    rst_axi_n = 1;
    axi.read(DROP_SUMMARY, data, resp, 1);
    scoreboard.check(resp === OKAY && data === summary && summary !== 32'h0,
                     $sformatf("read in the first cycle after the second rst_axi_n returns DROP_SUMMARY %08h, kept from %08h", data, summary));
    check_drops("DROP counters kept through the second rst_axi_n");
    scoreboard.check(link_stops == stops && ingress.ready_falls == 0, "no relock and no core reset from the second rst_axi_n");

    // rst_axi_n while the relock write's response, or a read's response that
    // the relock waits for, is held. The master raises its ready after the
    // fall and before the next axi_clk edge, at six phases of that clock.
    for (int k = 0; k < 12; k++) begin
      write_held = k < 6;
      offset = 0.1 + 0.44 * (k % 6);
      if (write_held) begin
        axi.write_unanswered(PLL_CMD, 32'h1);
      end
      else begin
        axi.read_unanswered(ID);
        axi.write(PLL_CMD, 32'h1, resp);
        scoreboard.check(resp === OKAY, "relock write answered OKAY while a read's response is held");
      end
      cycles(20);
      @(posedge axi_clk);
      #(offset);
      rst_axi_n = 0;
      #0.02;
      axi.take_now(write_held);
      repeat (4) @(negedge axi_clk);
      rst_axi_n = 1;
      axi.let_go();
      cycles(300);
      held = write_held ? "the relock write's response" : "a read's response";
      scoreboard.check(link_stops == stops && ingress.ready_falls == 0,
                       $sformatf("no relock after rst_axi_n fell %.2f ns after an axi_clk edge with %s held", offset, held));
      reg_expect(PLL_STATUS, PLL_DEFAULT | LOCK,
                 $sformatf("PLL_STATUS unchanged after rst_axi_n fell %.2f ns after an axi_clk edge with %s held", offset, held));
    end

    // A relock write afterwards relocks exactly once
    reset_allowed = 1;
    axi.write(PLL_CMD, 32'h1, resp);
    wait_down(1000, "relock after the held responses");
    wait_ready(20_000, "relock after the held responses");
    cycles(300);
    scoreboard.check(link_stops == stops + 1 && near(link_period, 1.25),
                     $sformatf("one relock after the held responses (%0d), link_clk at %.3f ns", link_stops - stops, link_period));
    reg_expect(PLL_STATUS, PLL_800 | LOCK, "PLL_STATUS after the relock that follows the held responses");
    reset_allowed = 0;
  endtask

  // rst_n under full load, then a relock to a setting that cannot lock
  task automatic test_rstn();
    logic [31:0] data;
    logic [1:0] resp;
    int stops;
    longint edges;
    real offset;
    feeder_on = 1;
    reg_write(PLL_CFG, PLL_800);
    reg_write(SCHED, 32'h5);
    cycles(300);

    reset_allowed = 1;
    stops = link_stops;
    #0.37;
    rst_n = 0;
    #300.0;
    scoreboard.check(in_ready === '0 && in_credit === '0 && eg_ready === '0 && eg_valid === '0,
                     "core ready and valid outputs low while rst_n is low");
    scoreboard.check(axi_awready === 0 && axi_wready === 0 && axi_arready === 0 && axi_bvalid === 0 && axi_rvalid === 0,
                     "AXI readies and valids low while rst_n is low");
    scoreboard.check(near(link_period, CORE_NS) && $realtime - link_last < 5.0,
                     "link_clk keeps running at the default setting while rst_n is low");
    hold_one_credit(6);
    offer_early(8, 0, 12, 5);
    #0.41;
    rst_n = 1;

    // The read is presented from the first axi_clk cycle on and waits for the slave
    axi.read(PLL_CFG, data, resp);
    scoreboard.check(resp === OKAY && data === PLL_DEFAULT,
                     $sformatf("first read after rst_n returns PLL_CFG %08h, the default", data));
    wait_ready(20_000, "after rst_n");
    scoreboard.check(link_stops == stops + 1 && near(link_period, CORE_NS),
                     $sformatf("one relock after rst_n, link_clk at %.3f ns", link_period));
    reg_expect(PLL_STATUS, PLL_DEFAULT | LOCK, "PLL_STATUS after rst_n");
    reg_expect(SCHED, 32'h0, "SCHED after rst_n");
    cycles(cells + 16);
    check_one_credit(6, "after rst_n");
    check_offers("after rst_n");
    reset_allowed = 0;
    cycles(300);

    // A setting at which the PLL cannot lock keeps the plane down until rst_n
    reg_write(PLL_CFG, PLL_NO_LOCK);
    reg_expect(PLL_CFG, PLL_NO_LOCK, "PLL_CFG staged with a VCO of 1500 MHz");
    reset_allowed = 1;
    axi.write(PLL_CMD, 32'h1, resp);
    scoreboard.check(resp === OKAY, "relock write answered OKAY");
    #3000.0;
    edges = link_edges;
    #2000.0;
    scoreboard.check(link_edges == edges && in_ready === '0 && eg_ready === '0,
                     "plane stays down after a relock that cannot lock");
    rst_n = 0;
    #700.0;
    scoreboard.check(near(link_period, CORE_NS) && $realtime - link_last < 5.0,
                     "rst_n brings the PLL back at the default setting");
    offer_early(15, 10, 1, 14);
    rst_n = 1;
    wait_ready(20_000, "recovery from the failed relock");
    reg_expect(PLL_CFG, PLL_DEFAULT, "PLL_CFG back to the default after rst_n");
    reg_expect(PLL_STATUS, PLL_DEFAULT | LOCK, "PLL_STATUS at the default after rst_n");
    cycles(cells + 16);
    check_offers("recovery from the failed relock");
    reset_allowed = 0;
    cycles(300);

    // rst_n once more under full load, with drops counted on ports 1, 7 and
    // 13 and DROP_SUMMARY read from the first axi_clk cycle after it
    drop_on(16'h2082);
    cycles(400);
    check_drops("before the third rst_n");
    reset_allowed = 1;
    #0.37;
    rst_n = 0;
    #300.0;
    rebase_drops();
    #0.41;
    rst_n = 1;
    axi.read(DROP_SUMMARY, data, resp);
    scoreboard.check(resp === OKAY && data === 32'h0,
                     $sformatf("first read after the third rst_n returns DROP_SUMMARY %08h (%b)", data, resp));
    wait_ready(20_000, "after the third rst_n");
    cycles(100);
    reset_allowed = 0;
    check_drops("after the third rst_n");

    // rst_n in the high phase of link_clk while the PLL runs at 400 MHz
    for (int k = 0; k < 2; k++) begin
      offset = k == 0 ? 0.2 : 1.0;
      relock_to(PLL_400, 2.5, 0.0, "relock to 400 MHz before rst_n");
      reset_allowed = 1;
      stops = link_stops;
      @(posedge link_clk);
      #(offset);
      rst_n = 0;
      #20.0;
      scoreboard.check(link_stops == stops && $realtime - link_last < 2.0 && near(link_period, CORE_NS),
                       $sformatf("rst_n %.1f ns after a rising edge of link_clk at 400 MHz: link_clk at %.3f ns without a stop, last edge %.1f ns ago",
                                 offset, link_period, $realtime - link_last));
      #300.0;
      rst_n = 1;
      wait_ready(20_000, "after rst_n at 400 MHz");
      reg_expect(PLL_STATUS, PLL_DEFAULT | LOCK, "PLL_STATUS at the default after rst_n at 400 MHz");
      cycles(200);
      reset_allowed = 0;
    end
  endtask

  // A relock with the write response and a read response held back
  task automatic test_relock();
    logic [31:0] data;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    int stops;
    int falls;
    int open_readies;
    feeder_on = 1;
    reg_write(SCHED, 32'h3);

    // Data ahead of its address
    axi.write(PLL_CFG, PLL_800, write_resp, 4'hf, 0, 6, 0);
    scoreboard.check(write_resp === OKAY, "PLL_CFG written with W six cycles ahead of AW");
    reg_expect(PLL_CFG, PLL_800, "PLL_CFG staged for 800 MHz");
    cycles(200);

    stops = link_stops;
    falls = ingress.ready_falls;
    reset_allowed = 1;
    open_readies = 0;
    @(negedge axi_clk);
    axi.start_write(PLL_CMD, 32'h1, 4'hf, 1, 0, 0, 30);
    axi.start_read(PLL_STATUS, 1, 40);
    wait (axi_bvalid === 1'b1 || !axi.write_request);
    while (axi.write_request || axi.read_request) begin
      @(negedge axi_clk);
      #0.002;
      if ((axi.write_request || axi.read_request) && (axi_awready !== 0 || axi_wready !== 0 || axi_arready !== 0)) begin
        open_readies++;
      end
    end
    axi.finish_write(write_resp);
    axi.finish_read(data, read_resp);
    scoreboard.check(write_resp === OKAY, "relock write answered OKAY after bready was held low 30 cycles");
    scoreboard.check(read_resp === OKAY && data === (PLL_DEFAULT | LOCK),
                     $sformatf("read taken with the relock returns PLL_STATUS %08h after rready was held low 40 cycles", data));
    scoreboard.check(link_stops == stops && ingress.ready_falls == falls,
                     "no relock before both responses were taken");
    scoreboard.check(open_readies == 0, "awready, wready and arready low while the relock waits");

    // A read presented at once waits out the relock and is taken in the first
    // cycle after the AXI domain leaves reset
    axi.read(PLL_STATUS, data, read_resp);
    scoreboard.check(read_resp === OKAY && data === (PLL_800 | LOCK),
                     $sformatf("read presented during the relock returns PLL_STATUS %08h", data));
    scoreboard.check(link_stops == stops + 1 && ingress.ready_falls > falls, "that read was taken after the relock");
    wait_ready(20_000, "after the relock");
    cycles(800);
    scoreboard.check(link_stops == stops + 1, $sformatf("exactly one relock (%0d)", link_stops - stops));
    scoreboard.check(near(link_period, 1.25), $sformatf("link_clk at %.3f ns after the relock to 800 MHz", link_period));
    reg_expect(PLL_STATUS, PLL_800 | LOCK, "PLL_STATUS shows the applied setting");
    reg_expect(PLL_CFG, PLL_800, "PLL_CFG kept through the relock");
    reg_expect(SCHED, 32'h0, "SCHED reset by the relock");
    reset_allowed = 0;
    rebase_drops();
    cycles(300);

    // Back to the default, with the relock write's data ahead of its address
    reg_write(PLL_CFG, PLL_DEFAULT);
    reset_allowed = 1;
    axi.write(PLL_CMD, 32'h1, write_resp, 4'hf, 0, 4, 0);
    scoreboard.check(write_resp === OKAY, "second relock written with W ahead of AW");
    wait_down(1000, "second relock under way");
    offer_early(4, 12, 0, 10);
    hold_one_credit(13);
    wait_ready(20_000, "after the second relock");
    cycles(cells + 16);
    check_one_credit(13, "after the second relock");
    check_offers("after the second relock");
    scoreboard.check(link_stops == stops + 2 && near(link_period, CORE_NS),
                     $sformatf("second relock back to %.3f ns", link_period));
    reg_expect(PLL_STATUS, PLL_DEFAULT | LOCK, "PLL_STATUS back at the default");
    reset_allowed = 0;
    cycles(300);

    // A third relock, with drops counted on ports 4, 8 and 11 and a read of
    // DROP_SUMMARY presented at once, which the first cycle after it takes
    drop_on(16'h0910);
    cycles(400);
    check_drops("before the third relock");
    stops = link_stops;
    reset_allowed = 1;
    axi.write(PLL_CMD, 32'h1, write_resp);
    scoreboard.check(write_resp === OKAY, "third relock write answered OKAY");
    axi.start_read(DROP_SUMMARY);
    wait_down(1000, "third relock under way");
    rebase_drops();
    axi.finish_read(data, read_resp);
    scoreboard.check(read_resp === OKAY && data === 32'h0 && link_stops == stops + 1,
                     $sformatf("read presented during the third relock returns DROP_SUMMARY %08h (%b)", data, read_resp));
    wait_ready(20_000, "after the third relock");
    cycles(100);
    reset_allowed = 0;
    check_drops("after the third relock");

    // Relocks that more than double the frequency. At 400 MHz the PLL's
    // edges and the sequencer's share the reference's grid, so the controls
    // change with a rising edge of link_clk. A delayed reference edge moves
    // the change into the high phase.
    relock_to(PLL_400, 2.5, 0.0, "relock to 400 MHz");
    relock_to(PLL_DEFAULT, CORE_NS, 0.0, "relock from 400 MHz to the default");
    relock_to(PLL_400_REFDIV2, 2.5, 0.0, "relock to 400 MHz with REFDIV 2");
    relock_to(PLL_1200, 0.833, 0.0, "relock from 400 MHz to 1200 MHz");
    relock_to(PLL_400, 2.5, 0.0, "relock from 1200 MHz to 400 MHz");
    relock_to(PLL_DEFAULT, CORE_NS, 0.6, "relock from 400 MHz to the default, controls 0.6 ns into the high phase");
    relock_to(PLL_400_REFDIV2, 2.5, 0.0, "relock to 400 MHz with REFDIV 2 again");
    relock_to(PLL_1200_REFDIV2, 0.833, 1.1, "relock from 400 MHz to 1200 MHz, controls 1.1 ns into the high phase");
    relock_to(PLL_DEFAULT, CORE_NS, 0.0, "relock from 1200 MHz to the default");
  endtask


  // Register map and AXI4-Lite corner cases
  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] old_data;
    logic [1:0] resp;
    logic [1:0] first_resp;
    longint first_b;
    longint second_aw;
    longint second_w;
    longint second_ar;
    longint first_r;
    int stops;
    logic [11:0] unmapped[$] = '{12'h00c, 12'h01c, 12'h030, 12'h03c, 12'h08c, 12'h090, 12'h100, 12'h800, 12'hffc};
    logic [11:0] read_only[$] = '{ID, STATUS, CELLS, DROP_SUMMARY, PLL_STATUS};
    int order[$];
    int want[$];
    bit same;

    // Reset values
    reg_expect(ID, ID_VALUE, "ID");
    reg_expect(CTRL, 32'h0, "CTRL");
    reg_expect(STATUS, 32'h5, "STATUS (PLL_READY, PLL_LOCK)", 32'h7);
    reg_expect(SCHED, 32'h0, "SCHED");
    reg_expect(IN_ENABLE, 32'hffff, "IN_ENABLE");
    reg_expect(OUT_ENABLE, 32'hffff, "OUT_ENABLE");
    reg_expect(VOQ_LIMIT, 32'(cells - 16), "VOQ_LIMIT");
    reg_expect(EG_LIMIT, 32'd16, "EG_LIMIT");
    reg_expect(CELLS, 32'(cells), "CELLS");
    for (int p = 0; p < ports; p++) begin
      reg_expect(DROP + 12'(4 * p), 32'h0, $sformatf("DROP[%0d]", p));
    end
    reg_expect(DROP_SUMMARY, 32'h0, "DROP_SUMMARY");
    reg_expect(PLL_CFG, PLL_DEFAULT, "PLL_CFG");
    reg_expect(PLL_CMD, 32'h0, "PLL_CMD");
    reg_expect(PLL_STATUS, PLL_DEFAULT | LOCK, "PLL_STATUS");

    // Unmapped offsets answer SLVERR and change nothing
    foreach (unmapped[n]) begin
      axi.read(unmapped[n], data, resp);
      scoreboard.check(resp === SLVERR, $sformatf("read of unmapped %03h answers SLVERR (%b)", unmapped[n], resp));
      axi.write(unmapped[n], 32'hffff_ffff, resp);
      scoreboard.check(resp === SLVERR, $sformatf("write to unmapped %03h answers SLVERR (%b)", unmapped[n], resp));
    end
    reg_expect(CTRL, 32'h0, "CTRL after writes to unmapped offsets");
    reg_expect(SCHED, 32'h0, "SCHED after writes to unmapped offsets");
    reg_expect(EG_LIMIT, 32'd16, "EG_LIMIT after writes to unmapped offsets");

    // Address bits [1:0] are ignored
    reg_write(SCHED + 12'h2, 32'h3);
    reg_expect(SCHED, 32'h3, "SCHED written at offset 012");
    reg_expect(SCHED + 12'h3, 32'h3, "SCHED read at offset 013");

    // Read-only registers take the write, answer OKAY and keep their value
    stops = link_stops;
    foreach (read_only[n]) begin
      reg_read(read_only[n], data);
      reg_write(read_only[n], ~data);
      reg_expect(read_only[n], data, $sformatf("read-only %03h after a write", read_only[n]));
    end
    reg_write(PLL_CMD, 32'h0);
    reg_expect(PLL_CMD, 32'h0, "PLL_CMD reads 0");
    #2000.0;
    scoreboard.check(link_stops == stops && ingress.ready_falls == 0, "writing 0 to PLL_CMD starts no relock");

    // Fields: reserved bits read 0
    reg_write(SCHED, 32'hffff_ffff);
    reg_expect(SCHED, 32'h0000_010f, "SCHED after writing all ones");
    reg_write(IN_ENABLE, 32'hffff_ffff);
    reg_expect(IN_ENABLE, 32'h0000_ffff, "IN_ENABLE after writing all ones");
    reg_write(VOQ_LIMIT, 32'hffff_ffff);
    reg_expect(VOQ_LIMIT, 32'h0000_007f, "VOQ_LIMIT after writing all ones");
    reg_write(EG_LIMIT, 32'hffff_ffff);
    reg_expect(EG_LIMIT, 32'h0000_001f, "EG_LIMIT after writing all ones");
    reg_write(PLL_CFG, 32'hffff_ffff);
    reg_expect(PLL_CFG, 32'h0003_ff0f, "PLL_CFG after writing all ones");
    reg_write(CTRL, 32'hffff_fffe);
    reg_expect(CTRL, 32'h0, "CTRL after writing ones to its reserved bits");
    reg_write(SCHED, 32'h0);
    reg_write(VOQ_LIMIT, 32'(cells - 16));
    reg_write(EG_LIMIT, 32'd16);
    reg_write(PLL_CFG, PLL_DEFAULT);

    // Byte strobes
    reg_write(IN_ENABLE, 32'h0000_1234, 4'b0001);
    reg_expect(IN_ENABLE, 32'h0000_ff34, "IN_ENABLE after a write of byte 0");
    reg_write(IN_ENABLE, 32'h0000_5600, 4'b0010);
    reg_expect(IN_ENABLE, 32'h0000_5634, "IN_ENABLE after a write of byte 1");
    reg_write(IN_ENABLE, 32'h0000_0000, 4'b0000);
    reg_expect(IN_ENABLE, 32'h0000_5634, "IN_ENABLE after a write with no strobes");
    reg_write(IN_ENABLE, 32'h0000_ffff);
    reg_write(PLL_CFG, 32'h0000_0005, 4'b0001);
    reg_write(PLL_CFG, 32'h0002_0000, 4'b0100);
    reg_write(PLL_CFG, 32'h0000_1000, 4'b0010);
    reg_expect(PLL_CFG, 32'h0002_1005, "PLL_CFG after three single-byte writes");
    reg_write(PLL_CFG, PLL_DEFAULT);

    // Address and data in either order
    axi.write(SCHED, 32'h1, resp, 4'hf, 0, 0, 3);
    scoreboard.check(resp === OKAY, "write with AW three cycles ahead of W");
    reg_expect(SCHED, 32'h1, "SCHED after AW ahead of W");
    axi.write(SCHED, 32'h2, resp, 4'hf, 0, 3, 0);
    scoreboard.check(resp === OKAY, "write with W three cycles ahead of AW");
    reg_expect(SCHED, 32'h2, "SCHED after W ahead of AW");
    axi.write(SCHED, 32'h4, resp, 4'hf, 0, 12, 0);
    reg_expect(SCHED, 32'h4, "SCHED after W twelve cycles ahead of AW");

    // bready held low: bvalid waits, and the next write waits for it
    axi.start_write(SCHED, 32'h5, 4'hf, 0, 0, 0, 12);
    repeat (3) @(negedge axi_clk);
    wait (axi.aw_busy == 0 && axi.w_busy == 0);
    axi.aw(EG_LIMIT);
    second_aw = axi.aw_when;
    axi.w(32'd14);
    second_w = axi.w_when;
    axi.finish_write(first_resp);
    first_b = axi.b_when;
    axi.b(resp);
    scoreboard.check(first_resp === OKAY && resp === OKAY, "two writes with bready held low on the first");
    scoreboard.check(second_aw >= first_b && second_w >= first_b,
                     $sformatf("second AW and W taken at %0d and %0d, not before the first B at %0d", second_aw, second_w, first_b));
    reg_expect(SCHED, 32'h5, "SCHED after the held write");
    reg_expect(EG_LIMIT, 32'd14, "EG_LIMIT after the write that waited");

    // rready held low: rvalid waits, and the next read waits for it
    axi.start_read(SCHED, 0, 10);
    repeat (3) @(negedge axi_clk);
    wait (axi.ar_busy == 0);
    axi.ar(EG_LIMIT);
    second_ar = axi.ar_when;
    axi.finish_read(data, resp);
    first_r = axi.r_when;
    axi.r(old_data, first_resp);
    scoreboard.check(resp === OKAY && data === 32'h5 && first_resp === OKAY && old_data === 32'd14,
                     "two reads with rready held low 10 cycles on the first");
    scoreboard.check(second_ar >= first_r,
                     $sformatf("second AR taken at %0d, not before the first R at %0d", second_ar, first_r));

    // A read and a write of one register in the same cycle: the read sees the old value
    @(negedge axi_clk);
    axi.start_write(SCHED, 32'h6, 4'hf, 1);
    axi.start_read(SCHED, 1);
    axi.finish_write(resp);
    axi.finish_read(old_data, first_resp);
    scoreboard.check(first_resp === OKAY && old_data === 32'h5,
                     $sformatf("read issued with a write of SCHED returns the old value (%08h)", old_data));

    // Back to back
    reg_expect(SCHED, 32'h6, "SCHED after the write issued with a read");
    reg_write(SCHED, 32'h7);
    reg_write(EG_LIMIT, 32'd9);
    reg_write(VOQ_LIMIT, 32'd20);
    reg_expect(SCHED, 32'h7, "SCHED, back-to-back");
    reg_expect(EG_LIMIT, 32'd9, "EG_LIMIT, back-to-back");
    reg_expect(VOQ_LIMIT, 32'd20, "VOQ_LIMIT, back-to-back");
    reg_write(SCHED, 32'h0);
    reg_write(EG_LIMIT, 32'd16);
    reg_write(VOQ_LIMIT, 32'(cells - 16));

    // IN_ENABLE holds an input's requests
    reg_write(IN_ENABLE, 32'hffff & ~(32'h1 << 5));
    for (int k = 0; k < 3; k++) begin
      void'(ingress.push(5, 2, NORMAL, GOOD));
    end
    void'(ingress.push(6, 2, NORMAL, GOOD));
    cycles(300);
    scoreboard.check(scoreboard.received_count[5][2] == 0 && scoreboard.received_count[6][2] == 1,
                     "input 5 is not scheduled while IN_ENABLE[5] is 0");
    reg_write(IN_ENABLE, 32'hffff);
    drain(1000, "IN_ENABLE");
    scoreboard.check(scoreboard.received_count[5][2] == 3, "input 5 is scheduled again");

    // With SCHED.FIXED and PRIORITY 6, diagonal 6 wins every epoch, then 9, then 2
    reg_write(OUT_ENABLE, 32'hfffe);
    reg_write(SCHED, 32'h106);
    for (int k = 0; k < 4; k++) begin
      void'(ingress.push(2, 0, NORMAL, GOOD));
      void'(ingress.push(6, 0, NORMAL, GOOD));
      void'(ingress.push(9, 0, NORMAL, GOOD));
    end
    while (!ingress.idle()) begin
      @(negedge link_clk);
    end
    cycles(60);
    scoreboard.clear_arrivals();
    reg_write(OUT_ENABLE, 32'hffff);
    drain(1000, "fixed priority");
    want = '{6, 6, 6, 6, 9, 9, 9, 9, 2, 2, 2, 2};
    order.delete();
    for (int k = 0; k < scoreboard.arrivals[0].size(); k++) begin
      order.push_back(scoreboard.arrivals[0][k].src);
    end
    same = order.size() == want.size();
    for (int k = 0; k < order.size() && same; k++) begin
      same = order[k] == want[k];
    end
    scoreboard.check(same, $sformatf("fixed priority 6 serves output 0 in the order %p", order));

    // EG_LIMIT 2 and VOQ_LIMIT 5 with output 4's link full: 8 cells reach the
    // link, 2 wait in the FIFO, 5 in the VOQ and the rest are dropped.
    egress.set_link(4, 8, 0);
    reg_write(SCHED, 32'h0);
    reg_write(EG_LIMIT, 32'd2);
    reg_write(VOQ_LIMIT, 32'd5);
    for (int k = 0; k < 10; k++) begin
      void'(ingress.push(7, 4, NORMAL, GOOD));
    end
    while (!ingress.idle()) begin
      @(negedge link_clk);
    end
    cycles(250);
    for (int k = 0; k < 8; k++) begin
      void'(ingress.push(7, 4, NORMAL, k < 5 ? GOOD : DROPPED, 4));
    end
    while (!ingress.idle()) begin
      @(negedge link_clk);
    end
    cycles(100);
    scoreboard.check(scoreboard.received_count[7][4] == 8, "output 4 sent the 8 cells its link took");
    check_drops("EG_LIMIT 2 and VOQ_LIMIT 5");

    // A write to DROP_SUMMARY clears no counter
    axi.write(DROP_SUMMARY, 32'hffff_ffff, resp);
    scoreboard.check(resp === OKAY, $sformatf("write to DROP_SUMMARY with drops on port 7 answered %b", resp));
    check_drops("after a write to DROP_SUMMARY");
    egress.set_link(4, 8, 1);
    reg_write(EG_LIMIT, 32'd16);
    reg_write(VOQ_LIMIT, 32'(cells - 16));
    drain(2000, "EG_LIMIT");
    scoreboard.check(scoreboard.received_count[7][4] == 15, "output 4 sent the 15 cells kept");
  endtask

  // Test mode: the plane runs from test_clk, with the PLL held in reset
  task automatic test_testmode();
    logic [31:0] data;
    logic [1:0] resp;
    int cut;
    int low_cycles;
    int bad_cycles;
    int busy_cycles;
    int moved;
    reset_allowed = 1;
    rst_n = 0;
    #300.0;
    offer_early(7, 2, 15, 3);
    test_mode = 1;
    test_clk_on = 1;
    #200.0;
    scoreboard.check(near(link_period, 10.0), $sformatf("link_clk follows test_clk (%.3f ns)", link_period));
    scoreboard.check(near(axi_period, 10.0), $sformatf("axi_clk follows test_clk (%.3f ns)", axi_period));
    @(negedge test_clk);
    rst_n = 1;
    wait_ready(400, "test mode on rst_n alone");
    cycles(cells + 16);
    check_credits("test mode");
    check_offers("test mode on rst_n alone");
    reset_allowed = 0;
    reg_expect(ID, ID_VALUE, "ID in test mode");
    reg_expect(PLL_STATUS, 32'h0, "PLL_STATUS LOCK low with the PLL held in reset", LOCK);

    // The sequencer's outputs stay still in test mode, which the shift mode's timing relies on
    reg_read(PLL_STATUS, data);
    reg_expect(STATUS, 32'h0, "STATUS PLL_READY low in test mode", 32'h1);
    moved = scoreboard.received;
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < ports; i++) begin
        void'(ingress.push(i, (i + 3 + k) % PORTS, NORMAL, GOOD));
      end
    end
    drain(400, "capture in test mode");
    scoreboard.check(scoreboard.received - moved == 32, $sformatf("%0d cells moved in test mode", scoreboard.received - moved));
    reg_expect(PLL_STATUS, data, "PLL_STATUS unchanged through test mode traffic");
    reg_expect(STATUS, 32'h0, "STATUS PLL_READY still low after test mode traffic", 32'h1);

    // rst_n pulse with test_mode held high and cells in flight
    reg_write(EG_LIMIT, 32'd11);
    reg_expect(EG_LIMIT, 32'd11, "EG_LIMIT written in test mode");
    feeder_on = 1;
    cycles(45);
    cut = egress.truncated + ingress.aborted;
    reset_allowed = 1;
    @(negedge test_clk);
    rst_n = 0;
    wait_down(40, "rst_n in test mode");
    offer_early(13, 5, 8, 4);
    low_cycles = 0;
    bad_cycles = 0;
    busy_cycles = 0;
    repeat (4) begin
      @(negedge test_clk);
      low_cycles++;
      if (in_ready !== '0 || eg_ready !== '0 || in_credit !== '0 || eg_valid !== '0) begin
        bad_cycles++;
      end
      if (axi_awready !== 0 || axi_wready !== 0 || axi_arready !== 0 || axi_bvalid !== 0 || axi_rvalid !== 0) begin
        busy_cycles++;
      end
    end
    scoreboard.check(bad_cycles == 0,
                     $sformatf("in_ready, eg_ready, in_credit and eg_valid low while rst_n is low in test mode (%0d of %0d cycles not)",
                               bad_cycles, low_cycles));
    scoreboard.check(busy_cycles == 0,
                     $sformatf("AXI readies and valids low while rst_n is low in test mode (%0d of %0d cycles not)",
                               busy_cycles, low_cycles));
    scoreboard.check(egress.truncated + ingress.aborted > cut,
                     $sformatf("rst_n in test mode cut %0d cells in flight", egress.truncated + ingress.aborted - cut));
    hold_one_credit(9);
    rst_n = 1;

    // Read in the first cycle after release
    axi.read(EG_LIMIT, data, resp);
    scoreboard.check(resp === OKAY && data === 32'd16,
                     $sformatf("first read after rst_n in test mode returns EG_LIMIT %08h, the reset value", data));
    wait_ready(400, "after rst_n in test mode");
    cycles(cells + 16);
    check_one_credit(9, "after rst_n in test mode");
    check_offers("after rst_n in test mode");
    feeder_on = 0;
    drain(2000, "traffic after rst_n in test mode");
    check_credits("after rst_n in test mode");
    reset_allowed = 0;

    // Back to the functional mode through rst_n
    reset_allowed = 1;
    @(negedge test_clk);
    rst_n = 0;
    #100.0;
    test_mode = 0;
    test_clk_on = 0;
    #700.0;
    scoreboard.check(near(link_period, CORE_NS) && $realtime - link_last < 5.0,
                     $sformatf("PLL clock back at %.3f ns after test mode", link_period));
    rst_n = 1;
    wait_ready(20_000, "functional mode after test mode");
    reg_expect(PLL_STATUS, PLL_DEFAULT | LOCK, "PLL_STATUS locked after test mode");
    cycles(cells + 16);
    reset_allowed = 0;
    feeder_on = 1;
    cycles(300);
  endtask

  // Pairs of inputs send one cell each to one output in the same cycle, so
  // the two are granted in consecutive epochs and must leave back to back.
  // Last, every link holds its credits until each egress FIFO is full.
  task automatic test_backtoback();
    bit covered[4][4];
    int ports_in[PORTS];
    int ports_out[PORTS];
    int rounds;
    int missing;
    int gaps;
    longint start;
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        covered[a][b] = 0;
      end
    end
    rounds = 0;
    missing = 16;
    gaps = 0;
    while (missing > 0 && rounds < 32) begin
      for (int i = 0; i < ports; i++) begin
        ports_in[i] = i;
        ports_out[i] = i;
      end
      for (int i = ports - 1; i > 0; i--) begin
        int j;
        int swap;
        j = int'(random_next() % (i + 1));
        swap = ports_in[i];
        ports_in[i] = ports_in[j];
        ports_in[j] = swap;
        j = int'(random_next() % (i + 1));
        swap = ports_out[i];
        ports_out[i] = ports_out[j];
        ports_out[j] = swap;
      end
      scoreboard.clear_arrivals();
      start = cycle + 4 + (rounds % 16);
      for (int k = 0; k < 8; k++) begin
        void'(ingress.push(ports_in[2 * k], ports_out[k], NORMAL, GOOD, 0, start));
        void'(ingress.push(ports_in[2 * k + 1], ports_out[k], NORMAL, GOOD, 0, start));
      end
      drain(400, "back-to-back round");
      for (int k = 0; k < 8; k++) begin
        int o;
        o = ports_out[k];
        if (scoreboard.arrivals[o].size() != 2) begin
          gaps++;
          scoreboard.fail($sformatf("output %0d sent %0d cells in a round, not 2", o, scoreboard.arrivals[o].size()));
        end
        else if (scoreboard.arrivals[o][1].first_cycle - scoreboard.arrivals[o][0].first_cycle != 16) begin
          gaps++;
          scoreboard.fail($sformatf("output %0d: cells from inputs %0d and %0d started %0d cycles apart, not 16",
                                    o, scoreboard.arrivals[o][0].src, scoreboard.arrivals[o][1].src,
                                    scoreboard.arrivals[o][1].first_cycle - scoreboard.arrivals[o][0].first_cycle));
        end
        else begin
          covered[scoreboard.arrivals[o][0].src / 4][scoreboard.arrivals[o][1].src / 4] = 1;
        end
      end
      missing = 0;
      for (int a = 0; a < 4; a++) begin
        for (int b = 0; b < 4; b++) begin
          missing += covered[a][b] ? 0 : 1;
        end
      end
      rounds++;
    end
    scoreboard.check(gaps == 0, $sformatf("cells granted in consecutive epochs leave back to back (%0d rounds)", rounds));
    scoreboard.check(missing == 0, "every ordered pair of port groups was seen back to back at one output");

    // One input of each port group to one output: four cells in a row
    for (int n = 0; n < 4; n++) begin
      int o;
      o = 3 * n + 3;
      scoreboard.clear_arrivals();
      start = cycle + 4 + n;
      for (int g = 0; g < 4; g++) begin
        void'(ingress.push(4 * g + (n + g) % 4, o, NORMAL, GOOD, 0, start));
      end
      drain(400, "four in a row");
      gaps = 0;
      if (scoreboard.arrivals[o].size() != 4) begin
        gaps++;
      end
      else begin
        for (int k = 1; k < 4; k++) begin
          if (scoreboard.arrivals[o][k].first_cycle - scoreboard.arrivals[o][k - 1].first_cycle != 16) begin
            gaps++;
          end
        end
      end
      scoreboard.check(gaps == 0, $sformatf("output %0d sent four cells from four port groups back to back", o));
    end

    // Every FIFO fills while its link holds its credits, then drains
    scoreboard.clear_arrivals();
    for (int j = 0; j < ports; j++) begin
      egress.set_link(j, 8, 0);
    end
    for (int k = 0; k < 26; k++) begin
      for (int i = 0; i < ports; i++) begin
        void'(ingress.push(i, (i + k) % PORTS, NORMAL, GOOD));
      end
    end
    while (!ingress.idle()) begin
      @(negedge link_clk);
    end
    cycles(300);
    gaps = 0;
    for (int j = 0; j < ports; j++) begin
      gaps += scoreboard.arrivals[j].size() == 8 ? 0 : 1;
      egress.set_link(j, 8, 1);
    end
    scoreboard.check(gaps == 0, "every output sent 8 cells, one for each credit, while its link held them");
    drain(2000, "full egress FIFOs");
  endtask


  //--------------------------------------------------------------------------
  // Main

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) * 32'h9e37_79b9 + 32'h1234_5678;
    end
    for (int p = 0; p < ports; p++) begin
      drop_base[p] = 0;
    end
    $display("INFO test %s", test);
    foreach (tests[k]) begin
      if (tests[k] == test) begin
        test_id = k;
      end
    end
    if (test_id < 0) begin
      scoreboard.fail($sformatf("unknown test %s", test));
      scoreboard.report();
      $finish;
    end
    startup();
    go = 1;
    wait (done);
    finish_test();
  end

  // One process per test, so that no process grows too large for the compiler

  initial begin
    wait (go && test_id == 0);
    test_workload();
    done = 1;
  end

  initial begin
    wait (go && test_id == 1);
    test_uniform();
    done = 1;
  end

  initial begin
    wait (go && test_id == 2);
    test_latency();
    done = 1;
  end

  initial begin
    wait (go && test_id == 3);
    test_stall();
    done = 1;
  end

  initial begin
    wait (go && test_id == 4);
    test_errors();
    done = 1;
  end

  initial begin
    wait (go && test_id == 5);
    test_softreset();
    done = 1;
  end

  initial begin
    wait (go && test_id == 6);
    test_axireset();
    done = 1;
  end

  initial begin
    wait (go && test_id == 7);
    test_rstn();
    done = 1;
  end

  initial begin
    wait (go && test_id == 8);
    test_relock();
    done = 1;
  end

  initial begin
    wait (go && test_id == 9);
    test_axi();
    done = 1;
  end

  initial begin
    wait (go && test_id == 10);
    test_testmode();
    done = 1;
  end

  initial begin
    wait (go && test_id == 11);
    test_backtoback();
    done = 1;
  end

endmodule
