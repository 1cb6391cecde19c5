`timescale 1ns/1ps

// Unit testbench of louvar_ctrl with the PLL model

module ctrl_tb;
  import louvar_pkg::*;

  // Stimulus
  logic ref_clk = 1'b0;
  logic test_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_n = 1'b1;
  logic rst_axi_n = 1'b1;
  logic axi_awvalid = 1'b0;
  logic [11:0] axi_awaddr = 12'd0;
  logic axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = 32'd0;
  logic [3:0] axi_wstrb = 4'd0;
  logic axi_bready = 1'b0;
  logic axi_arvalid = 1'b0;
  logic [11:0] axi_araddr = 12'd0;
  logic axi_rready = 1'b0;
  logic [15:0] evt_drop = 16'd0;

  // Responses
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_clk;
  wire link_clk;
  wire pll_ref_clk;
  wire pll_reset;
  wire [3:0] pll_refdiv;
  wire [7:0] pll_fbdiv;
  wire [1:0] pll_bandwidth;
  wire pll_clk_out;
  wire pll_lock;
  wire clk_core;
  wire rst_core;
  wire [3:0] cfg_priority;
  wire cfg_fixed;
  wire [15:0] cfg_in_enable;
  wire [15:0] cfg_out_enable;
  wire [6:0] cfg_voq_limit;
  wire [4:0] cfg_eg_limit;

  louvar_ctrl dut (.*);

  louvar_pll u_pll (
    .ref_clk   (pll_ref_clk),
    .reset     (pll_reset),
    .refdiv    (pll_refdiv),
    .fbdiv     (pll_fbdiv),
    .bandwidth (pll_bandwidth),
    .clk_out   (pll_clk_out),
    .lock      (pll_lock)
  );

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] PLL_CFG_DEFAULT = 32'h0001_1102;

  // Clocks
  real ref_period_ns = 10.0;
  bit test_clk_on = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", ref_period_ns)) begin
      ref_period_ns = 10.0;
    end
    forever begin
      #(ref_period_ns / 2.0);
      ref_clk = ~ref_clk;
    end
  end

  initial begin
    forever begin
      #5;
      test_clk = test_clk_on ? ~test_clk : 1'b0;
    end
  end

  // Results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endfunction

  // Observers
  int pll_reset_pulses = 0;
  realtime pll_reset_rise = 0;
  realtime pll_reset_fall = 0;
  realtime controls_changed = 0;
  realtime bvalid_rise = 0;

  always @(posedge pll_reset) begin
    pll_reset_pulses++;
    pll_reset_rise = $realtime;
  end

  always @(negedge pll_reset) begin
    pll_reset_fall = $realtime;
  end

  initial begin
    forever begin
      @(pll_refdiv or pll_fbdiv or pll_bandwidth);
      controls_changed = $realtime;
    end
  end

  int core_edges = 0;
  int axi_edges_seen = 0;

  always @(posedge axi_clk) begin
    axi_edges_seen++;
  end

  always @(posedge link_clk) begin
    core_edges++;
  end

  always @(posedge axi_bvalid) begin
    bvalid_rise = $realtime;
  end

  // Watchdog
  initial begin
    #3ms;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $display("BENCH FAIL");
    $finish;
  end

  // AXI master, driven on falling edges of axi_clk
  task automatic send_aw(input logic [11:0] address);
    int waited = 0;
    @(negedge axi_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    while (!axi_awready && waited < 2000) begin
      @(negedge axi_clk);
      waited++;
    end
    @(negedge axi_clk);
    axi_awvalid = 1'b0;
    check(waited < 2000, "AW accepted");
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strobes);
    int waited = 0;
    @(negedge axi_clk);
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobes;
    while (!axi_wready && waited < 2000) begin
      @(negedge axi_clk);
      waited++;
    end
    @(negedge axi_clk);
    axi_wvalid = 1'b0;
    check(waited < 2000, "W accepted");
  endtask

  task automatic send_ar(input logic [11:0] address);
    int waited = 0;
    @(negedge axi_clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    while (!axi_arready && waited < 2000) begin
      @(negedge axi_clk);
      waited++;
    end
    @(negedge axi_clk);
    axi_arvalid = 1'b0;
    check(waited < 2000, $sformatf("AR accepted at 0x%03h", address));
  endtask

  task automatic take_b(output logic [1:0] response, input int hold_cycles);
    int waited = 0;
    repeat (hold_cycles) @(negedge axi_clk);
    axi_bready = 1'b1;
    while (!axi_bvalid && waited < 2000) begin
      @(negedge axi_clk);
      waited++;
    end
    response = axi_bresp;
    @(negedge axi_clk);
    axi_bready = 1'b0;
    check(waited < 2000, "B returned");
  endtask

  task automatic take_r(output logic [31:0] data, output logic [1:0] response, input int hold_cycles);
    int waited = 0;
    repeat (hold_cycles) @(negedge axi_clk);
    axi_rready = 1'b1;
    while (!axi_rvalid && waited < 2000) begin
      @(negedge axi_clk);
      waited++;
    end
    data = axi_rdata;
    response = axi_rresp;
    @(negedge axi_clk);
    axi_rready = 1'b0;
    check(waited < 2000, $sformatf("R returned (arvalid %b arready %b rvalid %b rready %b)", axi_arvalid, axi_arready, axi_rvalid, axi_rready));
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response, input int aw_delay = 0, input int w_delay = 0);
    fork
      begin
        repeat (aw_delay) @(negedge axi_clk);
        send_aw(address);
      end
      begin
        repeat (w_delay) @(negedge axi_clk);
        send_w(data, strobes);
      end
    join
    take_b(response, 0);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    send_ar(address);
    take_r(data, response, 0);
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                              input logic [1:0] expected, input string what);
    logic [1:0] response;
    axi_write(address, data, strobes, response);
    check(response === expected, $sformatf("%s: write 0x%03h response %0d, expected %0d", what, address, response, expected));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_data,
                             input logic [1:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    check(data === expected_data && response === expected,
          $sformatf("%s: read 0x%03h gave 0x%08h/%0d, expected 0x%08h/%0d", what, address, data, response, expected_data, expected));
  endtask

  // Waits on absolute time, since axi_clk stops while the PLL relocks
  task automatic wait_axi_up(input realtime limit_ns, input string what);
    realtime start = $realtime;
    while (axi_awready !== 1'b1 && $realtime - start < limit_ns) begin
      #10;
    end
    check(axi_awready === 1'b1, $sformatf("%s: AXI slave back within %0.0f ns", what, limit_ns));
    if (axi_awready === 1'b1) begin
      @(negedge axi_clk);
    end
  endtask

  task automatic measure_core_period(output realtime period);
    realtime start;
    @(posedge link_clk);
    start = $realtime;
    repeat (20) @(posedge link_clk);
    period = ($realtime - start) / 20.0;
  endtask

  function automatic bit near(input realtime value, input realtime expected);
    return value > expected - 0.002 && value < expected + 0.002;
  endfunction

  function automatic bit axi_quiet();
    return axi_awready === 1'b0 && axi_wready === 1'b0 && axi_arready === 1'b0 &&
           axi_bvalid === 1'b0 && axi_rvalid === 1'b0;
  endfunction

  task automatic drop_pulses(input logic [15:0] ports, input int cycles);
    @(negedge link_clk);
    evt_drop = ports;
    repeat (cycles) @(negedge link_clk);
    evt_drop = 16'd0;
  endtask

  // Tests
  // rst_n falls after time 0, so that the asynchronous clears see an edge
  task automatic test_power_up();
    realtime period;
    int axi_edges;
    #1;
    rst_n = 1'b0;
    #499;
    axi_edges = axi_edges_seen;
    #400;
    check(axi_quiet() || axi_edges_seen == axi_edges, "no AXI transfer possible in the power-up rst_n");
    check(rst_core === 1'b1, "core reset in rst_n");
    check(pll_reset === 1'b0 && pll_lock === 1'b1 && pll_fbdiv == 8'd17 && pll_refdiv == 4'd2 && pll_bandwidth == 2'd1,
          "PLL locked at the default setting while rst_n is low");
    #100;
    rst_n = 1'b1;
    wait_axi_up(3000, "power-up");
    check(pll_reset_pulses == 1, $sformatf("one PLL reset after rst_n, saw %0d", pll_reset_pulses));
    check(near(pll_reset_fall - pll_reset_rise, 16 * ref_period_ns), $sformatf("PLL reset held %0.3f ns", pll_reset_fall - pll_reset_rise));
    check(rst_core === 1'b0, "core out of reset");
    measure_core_period(period);
    check(near(period, 1.176), $sformatf("clk_core period %0.3f ns", period));
    check(cfg_priority == 4'd0 && cfg_fixed == 1'b0 && cfg_in_enable == 16'hFFFF && cfg_out_enable == 16'hFFFF &&
          cfg_voq_limit == VOQ_LIMIT_DEFAULT && cfg_eg_limit == EG_LIMIT_DEFAULT, "settings at their defaults");
  endtask

  task automatic test_reset_values();
    @(negedge axi_clk);
    read_expect(REG_ID, ID_VALUE, OKAY, "ID");
    read_expect(REG_CTRL, 32'd0, OKAY, "CTRL");
    read_expect(REG_STATUS, 32'h5, OKAY, "STATUS");
    read_expect(REG_SCHED, 32'd0, OKAY, "SCHED");
    read_expect(REG_IN_ENABLE, 32'hFFFF, OKAY, "IN_ENABLE");
    read_expect(REG_OUT_ENABLE, 32'hFFFF, OKAY, "OUT_ENABLE");
    read_expect(REG_VOQ_LIMIT, 32'(CELLS - 16), OKAY, "VOQ_LIMIT");
    read_expect(REG_EG_LIMIT, 32'd16, OKAY, "EG_LIMIT");
    read_expect(REG_CELLS, 32'(CELLS), OKAY, "CELLS");
    for (int port = 0; port < 16; port++) begin
      read_expect(REG_DROP_BASE + 12'(4 * port), 32'd0, OKAY, $sformatf("DROP[%0d]", port));
    end
    read_expect(REG_PLL_CFG, PLL_CFG_DEFAULT, OKAY, "PLL_CFG");
    read_expect(REG_PLL_CMD, 32'd0, OKAY, "PLL_CMD");
    read_expect(REG_PLL_STATUS, 32'h0101_1102, OKAY, "PLL_STATUS");
  endtask

  logic [11:0] unmapped [6] = '{12'h00C, 12'h01C, 12'h030, 12'h08C, 12'h100, 12'hFFC};

  task automatic test_access();
    // Read and write registers
    write_expect(REG_SCHED, 32'hFFFF_F7F5, 4'hF, OKAY, "SCHED");
    read_expect(REG_SCHED, 32'h0000_0105, OKAY, "SCHED fields");
    check(cfg_priority == 4'd5 && cfg_fixed == 1'b1, "SCHED drives the scheduler settings");
    write_expect(REG_IN_ENABLE, 32'hABCD_1234, 4'hF, OKAY, "IN_ENABLE");
    read_expect(REG_IN_ENABLE, 32'h0000_1234, OKAY, "IN_ENABLE");
    check(cfg_in_enable == 16'h1234, "IN_ENABLE output");
    write_expect(REG_OUT_ENABLE, 32'h0000_8421, 4'hF, OKAY, "OUT_ENABLE");
    read_expect(REG_OUT_ENABLE, 32'h0000_8421, OKAY, "OUT_ENABLE");
    check(cfg_out_enable == 16'h8421, "OUT_ENABLE output");
    write_expect(REG_VOQ_LIMIT, 32'h0000_00FF, 4'hF, OKAY, "VOQ_LIMIT");
    read_expect(REG_VOQ_LIMIT, 32'h0000_007F, OKAY, "VOQ_LIMIT");
    check(cfg_voq_limit == 7'h7F, "VOQ_LIMIT output");
    write_expect(REG_EG_LIMIT, 32'h0000_0033, 4'hF, OKAY, "EG_LIMIT");
    read_expect(REG_EG_LIMIT, 32'h0000_0013, OKAY, "EG_LIMIT");
    check(cfg_eg_limit == 5'h13, "EG_LIMIT output");
    write_expect(REG_PLL_CFG, 32'hFFFF_FFFF, 4'hF, OKAY, "PLL_CFG");
    read_expect(REG_PLL_CFG, 32'h0003_FF0F, OKAY, "PLL_CFG fields");
    write_expect(REG_PLL_CFG, PLL_CFG_DEFAULT, 4'hF, OKAY, "PLL_CFG");
    read_expect(REG_PLL_CMD, 32'd0, OKAY, "PLL_CMD reads zero");
    write_expect(REG_PLL_CMD, 32'h0, 4'hF, OKAY, "PLL_CMD without RELOCK");

    // Read-only registers take writes and keep their value
    write_expect(REG_ID, 32'h0, 4'hF, OKAY, "ID write");
    read_expect(REG_ID, ID_VALUE, OKAY, "ID after write");
    write_expect(REG_STATUS, 32'h0, 4'hF, OKAY, "STATUS write");
    read_expect(REG_STATUS, 32'h5, OKAY, "STATUS after write");
    write_expect(REG_CELLS, 32'h0, 4'hF, OKAY, "CELLS write");
    read_expect(REG_CELLS, 32'(CELLS), OKAY, "CELLS after write");
    write_expect(REG_PLL_STATUS, 32'h0, 4'hF, OKAY, "PLL_STATUS write");
    read_expect(REG_PLL_STATUS, 32'h0101_1102, OKAY, "PLL_STATUS after write");

    // Unmapped offsets
    foreach (unmapped[index]) begin
      read_expect(unmapped[index], 32'd0, SLVERR, "unmapped read");
      write_expect(unmapped[index], 32'hFFFF_FFFF, 4'hF, SLVERR, "unmapped write");
    end
    read_expect(REG_SCHED, 32'h0000_0105, OKAY, "SCHED after unmapped writes");

    // Address bits 1 and 0 are ignored
    read_expect(12'h003, ID_VALUE, OKAY, "ID at offset 3");
    write_expect(12'h016, 32'h0000_00F0, 4'hF, OKAY, "IN_ENABLE at offset 0x16");
    read_expect(REG_IN_ENABLE, 32'h0000_00F0, OKAY, "IN_ENABLE written at offset 0x16");
  endtask

  task automatic test_strobes();
    write_expect(REG_IN_ENABLE, 32'h0000_0000, 4'hF, OKAY, "IN_ENABLE clear");
    write_expect(REG_IN_ENABLE, 32'h0000_5AA5, 4'b0010, OKAY, "IN_ENABLE lane 1");
    read_expect(REG_IN_ENABLE, 32'h0000_5A00, OKAY, "IN_ENABLE lane 1 only");
    write_expect(REG_IN_ENABLE, 32'h0000_33CC, 4'b0001, OKAY, "IN_ENABLE lane 0");
    read_expect(REG_IN_ENABLE, 32'h0000_5ACC, OKAY, "IN_ENABLE lane 0 only");
    write_expect(REG_IN_ENABLE, 32'h0000_FFFF, 4'b0000, OKAY, "IN_ENABLE no lane");
    read_expect(REG_IN_ENABLE, 32'h0000_5ACC, OKAY, "IN_ENABLE unchanged");
    write_expect(REG_SCHED, 32'h0000_0000, 4'b0010, OKAY, "SCHED lane 1");
    read_expect(REG_SCHED, 32'h0000_0005, OKAY, "SCHED FIXED cleared, PRIORITY kept");
    write_expect(REG_PLL_CFG, 32'h0002_1403, 4'b0100, OKAY, "PLL_CFG lane 2");
    read_expect(REG_PLL_CFG, 32'h0002_1102, OKAY, "PLL_CFG BANDWIDTH only");
    write_expect(REG_PLL_CFG, 32'h0001_1403, 4'b0011, OKAY, "PLL_CFG lanes 0 and 1");
    read_expect(REG_PLL_CFG, 32'h0002_1403, OKAY, "PLL_CFG REFDIV and FBDIV");
    write_expect(REG_PLL_CFG, PLL_CFG_DEFAULT, 4'hF, OKAY, "PLL_CFG default");
    write_expect(REG_CTRL, 32'h0000_0001, 4'b1110, OKAY, "CTRL without lane 0");
    read_expect(REG_CTRL, 32'h0, OKAY, "CTRL unchanged");
    check(rst_core === 1'b0, "no soft reset from a write without lane 0");
    write_expect(REG_PLL_CMD, 32'h0000_0001, 4'b1110, OKAY, "PLL_CMD without lane 0");
    #500;
    check(pll_reset_pulses == 1 && rst_core === 1'b0, "no relock from a write without lane 0");
    @(negedge axi_clk);
  endtask

  task automatic test_orders();
    logic [1:0] response;
    axi_write(REG_OUT_ENABLE, 32'h0000_1111, 4'hF, response, 0, 3);
    check(response === OKAY, "AW before W");
    read_expect(REG_OUT_ENABLE, 32'h0000_1111, OKAY, "AW before W data");
    axi_write(REG_OUT_ENABLE, 32'h0000_2222, 4'hF, response, 3, 0);
    check(response === OKAY, "W before AW");
    read_expect(REG_OUT_ENABLE, 32'h0000_2222, OKAY, "W before AW data");

    // A second AW waits for the first B
    fork
      send_aw(REG_OUT_ENABLE);
      send_w(32'h0000_3333, 4'hF);
    join
    axi_awvalid = 1'b1;
    axi_awaddr = REG_OUT_ENABLE;
    axi_wvalid = 1'b1;
    axi_wdata = 32'h0000_4444;
    axi_wstrb = 4'hF;
    repeat (4) begin
      @(negedge axi_clk);
      check(axi_awready === 1'b0 && axi_wready === 1'b0, "no AW or W while B is pending");
    end
    check(cfg_out_enable == 16'h3333, "first write done, second not");
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    take_b(response, 0);
    fork
      send_aw(REG_OUT_ENABLE);
      send_w(32'h0000_4444, 4'hF);
    join
    take_b(response, 0);
    read_expect(REG_OUT_ENABLE, 32'h0000_4444, OKAY, "second write after its B");
  endtask

  task automatic test_read_write_same_cycle();
    logic [31:0] data;
    logic [1:0] response;
    write_expect(REG_VOQ_LIMIT, 32'd20, 4'hF, OKAY, "VOQ_LIMIT before");

    // AW, W and AR taken on one edge, so write and read execute on the next
    @(negedge axi_clk);
    check(axi_awready === 1'b1 && axi_wready === 1'b1 && axi_arready === 1'b1, "slave idle");
    axi_awvalid = 1'b1;
    axi_awaddr = REG_VOQ_LIMIT;
    axi_wvalid = 1'b1;
    axi_wdata = 32'd30;
    axi_wstrb = 4'hF;
    axi_arvalid = 1'b1;
    axi_araddr = REG_VOQ_LIMIT;
    @(negedge axi_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    check(axi_bvalid === 1'b0 && axi_rvalid === 1'b0, "nothing executed on the handshake edge");
    @(negedge axi_clk);
    check(axi_bvalid === 1'b1 && axi_rvalid === 1'b1, "write and read executed on one edge");
    take_r(data, response, 0);
    check(data == 32'd20 && response === OKAY, $sformatf("read on the write's edge returns the old value, got %0d", data));
    take_b(response, 0);
    read_expect(REG_VOQ_LIMIT, 32'd30, OKAY, "next read returns the new value");
  endtask

  task automatic test_relock_bready();
    logic [1:0] response;
    realtime period;
    int pulses = pll_reset_pulses;
    write_expect(REG_PLL_CFG, 32'h0002_1002, 4'hF, OKAY, "stage 800 MHz");
    fork
      send_aw(REG_PLL_CMD);
      send_w(32'h1, 4'h1);
    join
    repeat (40) begin
      @(negedge axi_clk);
      check(axi_awready === 1'b0 && axi_wready === 1'b0 && axi_arready === 1'b0, "readies low while the relock waits for B");
    end
    check(axi_bvalid === 1'b1 && rst_core === 1'b0 && pll_reset_pulses == pulses, "no relock before B is taken");
    take_b(response, 0);
    check(response === OKAY, "relock write OKAY");
    #100;
    check(rst_core === 1'b1, "core in reset during relock");
    wait_axi_up(3000, "relock");
    #3000;
    check(pll_reset_pulses == pulses + 1, $sformatf("exactly one relock, saw %0d", pll_reset_pulses - pulses));
    check(near(pll_reset_rise - controls_changed, ref_period_ns),
          $sformatf("controls loaded one reference cycle before the PLL reset (%0.3f ns)", pll_reset_rise - controls_changed));
    check(pll_fbdiv == 8'd16 && pll_bandwidth == 2'd2, "PLL controls applied");
    measure_core_period(period);
    check(near(period, 1.25), $sformatf("clk_core period %0.3f ns at 800 MHz", period));
    @(negedge axi_clk);
    read_expect(REG_PLL_STATUS, 32'h0102_1002, OKAY, "applied setting");
    read_expect(REG_PLL_CFG, 32'h0002_1002, OKAY, "staged setting kept");
    read_expect(REG_SCHED, 32'd0, OKAY, "SCHED reset by the relock");
  endtask

  task automatic test_axi_reset_alone();
    logic [31:0] data;
    logic [1:0] response;
    realtime period;
    int pulses = pll_reset_pulses;
    write_expect(REG_PLL_CFG, 32'h0001_1202, 4'hF, OKAY, "stage 900 MHz");
    write_expect(REG_SCHED, 32'h0000_0107, 4'hF, OKAY, "SCHED before rst_axi_n");
    write_expect(REG_IN_ENABLE, 32'h0000_00FF, 4'hF, OKAY, "IN_ENABLE before rst_axi_n");
    rst_axi_n = 1'b0;
    #60;
    check(axi_quiet(), "AXI readies low in rst_axi_n");
    check(cfg_fixed == 1'b0 && cfg_priority == 4'd0 && cfg_in_enable == 16'hFFFF, "core sees the default settings in rst_axi_n");
    check(rst_core === 1'b0, "core runs in rst_axi_n");
    @(negedge axi_clk);
    axi_arvalid = 1'b1;
    axi_araddr = REG_PLL_CFG;
    rst_axi_n = 1'b1;
    while (!axi_arready) begin
      @(negedge axi_clk);
    end
    @(negedge axi_clk);
    axi_arvalid = 1'b0;
    take_r(data, response, 0);
    check(data == 32'h0001_1202 && response === OKAY, "first read after rst_axi_n: staged setting kept");
    read_expect(REG_SCHED, 32'd0, OKAY, "SCHED back to default");
    #2000;
    check(pll_reset_pulses == pulses && rst_core === 1'b0, "rst_axi_n starts no relock");
    measure_core_period(period);
    check(near(period, 1.25), "PLL setting unchanged by rst_axi_n");
    @(negedge axi_clk);
  endtask

  task automatic test_test_mode();
    logic [3:0] refdiv_before = pll_refdiv;
    logic [7:0] fbdiv_before = pll_fbdiv;
    logic [1:0] bandwidth_before = pll_bandwidth;
    int mismatches = 0;
    test_clk_on = 1'b1;
    #20;
    test_mode = 1'b1;
    #1;
    check(pll_reset === 1'b1, "PLL held in reset in test_mode");
    #100;
    @(posedge test_clk);
    #0.3;
    for (int sample = 0; sample < 40; sample++) begin
      #1;
      if (link_clk !== test_clk || axi_clk !== test_clk || clk_core !== test_clk) begin
        mismatches++;
      end
    end
    check(mismatches == 0, "clocks from test_clk in test_mode");

    // Resets from rst_n alone
    rst_n = 1'b0;
    #1;
    check(rst_core === 1'b1, "core reset follows rst_n at once in test_mode");
    #100;
    rst_n = 1'b1;
    #1;
    check(rst_core === 1'b0, "core released with rst_n although pll_ready is low");
    #200;
    check(pll_reset === 1'b1 && pll_refdiv == refdiv_before && pll_fbdiv == fbdiv_before && pll_bandwidth == bandwidth_before,
          "PLL controls unchanged through rst_n in test_mode");
    @(negedge axi_clk);
    read_expect(REG_STATUS, 32'h0, OKAY, "STATUS in test_mode: no PLL ready or lock");
    write_expect(REG_CTRL, 32'h1, 4'hF, OKAY, "soft reset in test_mode");
    check(rst_core === 1'b0, "soft reset bypassed in test_mode");
    rst_axi_n = 1'b0;
    #50;
    check(axi_awready === 1'b1, "rst_axi_n bypassed in test_mode");
    rst_axi_n = 1'b1;
    check(pll_reset === 1'b1 && pll_fbdiv == fbdiv_before, "PLL still held with the same controls");

    // Back to functional mode through rst_n
    rst_n = 1'b0;
    #50;
    test_mode = 1'b0;
    test_clk_on = 1'b0;
    #500;
    rst_n = 1'b1;
    wait_axi_up(3000, "after test_mode");
    read_expect(REG_PLL_CFG, PLL_CFG_DEFAULT, OKAY, "PLL_CFG default after rst_n");
    read_expect(REG_PLL_STATUS, 32'h0101_1102, OKAY, "default setting applied after rst_n");
    read_expect(REG_CTRL, 32'h0, OKAY, "CTRL cleared by rst_n");
  endtask

  task automatic test_relock_rready();
    logic [31:0] data;
    logic [1:0] response;
    realtime period;
    int pulses = pll_reset_pulses;
    write_expect(REG_PLL_CFG, 32'h0001_1202, 4'hF, OKAY, "stage 900 MHz");
    send_ar(REG_ID);
    fork
      send_aw(REG_PLL_CMD);
      send_w(32'h1, 4'hF);
    join
    take_b(response, 0);
    check(response === OKAY, "relock write OKAY while R is pending");
    repeat (40) begin
      @(negedge axi_clk);
      check(axi_awready === 1'b0 && axi_wready === 1'b0 && axi_arready === 1'b0 && axi_rvalid === 1'b1,
            "readies low while the relock waits for R");
    end
    check(rst_core === 1'b0 && pll_reset_pulses == pulses, "no relock before R is taken");
    take_r(data, response, 0);
    check(data == ID_VALUE && response === OKAY, "pending read completes");
    wait_axi_up(3000, "relock after R");
    #3000;
    check(pll_reset_pulses == pulses + 1, $sformatf("exactly one relock, saw %0d", pll_reset_pulses - pulses));
    measure_core_period(period);
    check(near(period, 1.111), $sformatf("clk_core period %0.3f ns at 900 MHz", period));
    @(negedge axi_clk);
    read_expect(REG_PLL_STATUS, 32'h0101_1202, OKAY, "applied 900 MHz setting");
  endtask

  task automatic test_drops();
    logic [31:0] data;
    logic [1:0] response;
    int results [10];
    bit saw_zero = 1'b0;
    bit saw_one = 1'b0;
    realtime sampled;
    realtime period;

    // Port p takes p + 1 drops on consecutive core cycles, so both clk_axi phases
    @(negedge link_clk);
    for (int cycle = 0; cycle < 16; cycle++) begin
      for (int port = 0; port < 16; port++) begin
        evt_drop[port] = cycle <= port;
      end
      @(negedge link_clk);
    end
    evt_drop = 16'd0;

    // Drops on alternate cycles
    for (int cycle = 0; cycle < 6; cycle++) begin
      evt_drop = (cycle % 2 == 0) ? 16'h00F0 : 16'h0F00;
      @(negedge link_clk);
    end
    evt_drop = 16'd0;
    @(negedge axi_clk);
    for (int port = 0; port < 16; port++) begin
      int extra = (port >= 4 && port < 12) ? 3 : 0;
      read_expect(REG_DROP_BASE + 12'(4 * port), 32'(port + 1 + extra), OKAY, $sformatf("DROP[%0d] count", port));
    end

    // Any write clears, whatever its data and strobes
    write_expect(REG_DROP_BASE + 12'd8, 32'h0, 4'h0, OKAY, "clear DROP[2] without strobes");
    read_expect(REG_DROP_BASE + 12'd8, 32'd0, OKAY, "DROP[2] cleared");
    read_expect(REG_DROP_BASE + 12'd4, 32'd2, OKAY, "DROP[1] kept");
    read_expect(REG_DROP_BASE + 12'd12, 32'd4, OKAY, "DROP[3] kept");

    // A drop sampled on the clear's edge or later stays counted
    for (int offset = 0; offset < 10; offset++) begin
      drop_pulses(16'h0020, 3);
      @(negedge axi_clk);
      fork
        write_expect(REG_DROP_BASE + 12'd20, 32'hFFFF_FFFF, 4'hF, OKAY, "clear DROP[5]");
        begin
          repeat (offset) @(negedge link_clk);
          evt_drop[5] = 1'b1;
          @(posedge link_clk);
          sampled = $realtime;
          @(negedge link_clk);
          evt_drop[5] = 1'b0;
        end
      join
      read_expect(REG_DROP_BASE + 12'd20, (sampled >= bvalid_rise - 0.001) ? 32'd1 : 32'd0, OKAY,
                  $sformatf("DROP[5] with a drop %0d core cycles into the clear", offset));
      axi_read(REG_DROP_BASE + 12'd20, data, response);
      results[offset] = int'(data);
      saw_zero |= data == 32'd0;
      saw_one |= data == 32'd1;
    end
    check(saw_zero && saw_one, $sformatf("clear sweep covered drops before and after the clear: %p", results));

    // Saturation
    drop_pulses(16'h8000, 65540);
    @(negedge axi_clk);
    read_expect(REG_DROP_BASE + 12'd60, 32'h0000_FFFF, OKAY, "DROP[15] saturates");

    // Soft reset clears the counters, keeps clk_axi and the AXI registers
    write_expect(REG_SCHED, 32'h0000_0003, 4'hF, OKAY, "SCHED before soft reset");
    write_expect(REG_CTRL, 32'h1, 4'hF, OKAY, "soft reset on");
    #100;
    check(rst_core === 1'b1, "core in soft reset");
    @(negedge axi_clk);
    read_expect(REG_STATUS, 32'h7, OKAY, "STATUS shows the core reset");
    read_expect(REG_SCHED, 32'h3, OKAY, "SCHED kept through the soft reset");
    measure_core_period(period);
    check(near(period, 1.111), "clk_core runs in soft reset");
    @(negedge axi_clk);
    write_expect(REG_CTRL, 32'h0, 4'hF, OKAY, "soft reset off");
    while (rst_core !== 1'b0) begin
      @(negedge link_clk);
    end
    evt_drop[7] = 1'b1;
    @(negedge link_clk);
    evt_drop[7] = 1'b0;
    @(negedge axi_clk);
    read_expect(REG_DROP_BASE + 12'd28, 32'd1, OKAY, "drop in the first core cycle after the soft reset");
    read_expect(REG_DROP_BASE + 12'd60, 32'd0, OKAY, "DROP[15] cleared by the soft reset");
    read_expect(REG_STATUS, 32'h5, OKAY, "STATUS after the soft reset");
  endtask

  task automatic test_bad_setting();
    logic [31:0] data;
    logic [1:0] response;
    int edges = 0;
    realtime period;
    write_expect(REG_PLL_CFG, 32'h0001_0202, 4'hF, OKAY, "stage a VCO of 100 MHz");
    write_expect(REG_PLL_CMD, 32'h1, 4'hF, OKAY, "relock to a setting that never locks");
    #6000;
    check(pll_lock === 1'b0 && rst_core === 1'b1 && axi_quiet(), "no lock, core and AXI held in reset");
    edges = core_edges;
    #1000;
    edges = core_edges - edges;
    check(edges == 0, $sformatf("clk_core stopped, saw %0d edges", edges));

    // rst_n recovers it, and a read waits from inside the reset
    rst_n = 1'b0;
    axi_arvalid = 1'b1;
    axi_araddr = REG_PLL_STATUS;
    #700;
    check(axi_arready === 1'b0, "AR not taken in rst_n");
    rst_n = 1'b1;
    wait (axi_arready === 1'b1);
    @(posedge axi_clk);
    #0.1;
    check(axi_arready === 1'b0, "read taken on the first edge out of reset");
    @(negedge axi_clk);
    axi_arvalid = 1'b0;
    take_r(data, response, 0);
    check(data == 32'h0101_1102 && response === OKAY, $sformatf("default setting applied, read 0x%08h", data));
    read_expect(REG_PLL_CFG, PLL_CFG_DEFAULT, OKAY, "PLL_CFG back to default");
    measure_core_period(period);
    check(near(period, 1.176), "clk_core back at 850 MHz");
  endtask

  task automatic test_rst_n_in_traffic();
    write_expect(REG_SCHED, 32'h9, 4'hF, OKAY, "SCHED before rst_n");
    read_expect(REG_SCHED, 32'h9, OKAY, "read before rst_n");
    rst_n = 1'b0;
    #100;
    check(axi_quiet(), "AXI readies low soon after rst_n falls");
    check(rst_core === 1'b1, "core in reset soon after rst_n falls");
    check(cfg_priority == 4'd0 && cfg_fixed == 1'b0, "settings at default in rst_n");
    rst_n = 1'b1;
    wait_axi_up(3000, "rst_n in traffic");
    read_expect(REG_SCHED, 32'h0, OKAY, "SCHED default after rst_n");
  endtask

  initial begin
    $display("test_power_up at %0t ns", $time / 1000);
    test_power_up();
    $display("test_reset_values at %0t ns", $time / 1000);
    test_reset_values();
    $display("test_access at %0t ns", $time / 1000);
    test_access();
    $display("test_strobes at %0t ns", $time / 1000);
    test_strobes();
    $display("test_orders at %0t ns", $time / 1000);
    test_orders();
    $display("test_read_write_same_cycle at %0t ns", $time / 1000);
    test_read_write_same_cycle();
    $display("test_relock_bready at %0t ns", $time / 1000);
    test_relock_bready();
    $display("test_axi_reset_alone at %0t ns", $time / 1000);
    test_axi_reset_alone();
    $display("test_test_mode at %0t ns", $time / 1000);
    test_test_mode();
    $display("test_relock_rready at %0t ns", $time / 1000);
    test_relock_rready();
    $display("test_drops at %0t ns", $time / 1000);
    test_drops();
    $display("test_bad_setting at %0t ns", $time / 1000);
    test_bad_setting();
    $display("test_rst_n_in_traffic at %0t ns", $time / 1000);
    test_rst_n_in_traffic();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
