`timescale 1ns/1ps

// AXI slave from its power-up state through the first access after rst_n
module axi_powerup_tb;

  localparam real REF_HALF_NS = 5.0;
  localparam int RESET_LINK_CYCLES = 40;
  localparam int READY_LINK_EDGE = 14;
  localparam int RESPONSE_AXI_CYCLES = 32;
  localparam real STEP_NS = 0.05;
  localparam real TIMEOUT_NS = 5000.0;
  localparam int SHOWN_SAMPLES = 4;

  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [31:0] ID_VALUE = 32'h4C53_4302;
  localparam logic [11:0] PLL_CFG_OFFSET = 12'h080;
  localparam logic [31:0] PLL_CFG_VALUE = 32'h0001_1402;
  localparam logic [1:0] OKAY = 2'b00;

  logic ref_clk = 0;
  logic rst_n;
  logic rst_axi_n;
  logic test_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire axi_clk;
  wire link_clk;

  logic [15:0] in_valid = '0;
  logic [15:0] in_sop = '0;
  logic [15:0] in_eop = '0;
  logic [511:0] in_data = '0;
  wire [15:0] in_credit;
  wire [15:0] in_ready;

  wire [15:0] eg_valid;
  wire [15:0] eg_sop;
  wire [15:0] eg_eop;
  wire [511:0] eg_data;
  wire [15:0] eg_ready;
  logic [15:0] eg_credit = '0;

  logic axi_awvalid = 0;
  logic [11:0] axi_awaddr = '0;
  wire axi_awready;
  logic axi_wvalid = 0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  logic axi_bready = 0;
  logic axi_arvalid = 0;
  logic [11:0] axi_araddr = '0;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  logic axi_rready = 0;

  louvar_sch dut (.*);

  always #(REF_HALF_NS) ref_clk = ~ref_clk;

  string test_case;
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $error("CHECK AXI POWERUP FAIL: %s (%s case)", message, test_case);
  endfunction

  // Power-up state
  // Each flop is forced and released at once, so it keeps the value until the design writes it.
  initial begin
    force dut.u_ctrl.u_axi.awready_q = 1'b1;
    force dut.u_ctrl.u_axi.wready_q = 1'b1;
    force dut.u_ctrl.u_axi.arready_q = 1'b1;
    force dut.u_ctrl.u_axi.bvalid_q = 1'b1;
    force dut.u_ctrl.u_axi.rvalid_q = 1'b1;
    force dut.u_ctrl.u_resets.axi_stage = 2'b01;
    force dut.u_ctrl.u_resets.div_stage = '1;
    release dut.u_ctrl.u_axi.awready_q;
    release dut.u_ctrl.u_axi.wready_q;
    release dut.u_ctrl.u_axi.arready_q;
    release dut.u_ctrl.u_axi.bvalid_q;
    release dut.u_ctrl.u_axi.rvalid_q;
    release dut.u_ctrl.u_resets.axi_stage;
    release dut.u_ctrl.u_resets.div_stage;
  end

  initial begin
    #(TIMEOUT_NS);
    $fatal(1, "CHECK AXI POWERUP FAIL: time-out after %0.0f ns (%s case)", TIMEOUT_NS, test_case);
  end

  // Edges of link_clk from the rise of in_ready
  int link_edge = 0;
  int in_ready_edge = -1;
  int first_axi_edge = -1;
  realtime release_ns = 0;
  realtime in_ready_ns = 0;

  always @(posedge link_clk) begin
    link_edge++;
  end

  function automatic int edge_since_in_ready();
    return in_ready_edge < 0 ? -1 : link_edge - in_ready_edge;
  endfunction

  // Quiet AXI outputs through reset
  // Every sample up to the one that sees a ready high after in_ready has risen must show all
  // five outputs at 0.
  int window_samples = 0;
  int loud_samples = 0;
  int ready_edge = -1;
  bit readies_up = 0;

  initial begin
    logic [4:0] outputs;
    logic [2:0] readies;
    #(STEP_NS);
    while (!readies_up) begin
      outputs = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid};
      readies = outputs[4:2];
      if (in_ready_edge >= 0 && (readies[2] === 1'b1 || readies[1] === 1'b1 || readies[0] === 1'b1)) begin
        readies_up = 1;
        ready_edge = edge_since_in_ready();
        $display("AXI readies high at %0t, link_clk edge %0d: awready %b wready %b arready %b bvalid %b rvalid %b",
                 $realtime, ready_edge, outputs[4], outputs[3], outputs[2], outputs[1], outputs[0]);
        if (outputs !== 5'b11100) begin
          fail($sformatf("the readies did not rise together with both valids low (%b)", outputs));
        end
      end else begin
        window_samples++;
        if (outputs !== 5'b00000) begin
          loud_samples++;
          if (loud_samples <= SHOWN_SAMPLES) begin
            $display("AXI output not low at %0t (rst_n %b, in_ready %s): awready %b wready %b arready %b bvalid %b rvalid %b",
                     $realtime, rst_n, in_ready_edge < 0 ? "low" : $sformatf("up %0d edges", edge_since_in_ready()),
                     outputs[4], outputs[3], outputs[2], outputs[1], outputs[0]);
          end
        end
        #(STEP_NS);
      end
    end
  end

  // A request can be taken only on an axi_clk edge after the readies have risen, both as seen
  // and as the interface gives it.
  function automatic bit after_readies(input int accept_edge);
    return ready_edge >= 0 && accept_edge > ready_edge && accept_edge > READY_LINK_EDGE;
  endfunction

  // Master
  // Requests change with nonblocking assignments, so that the slave samples the old value at the
  // edge on which the testbench sees a handshake.
  task automatic read_register(input logic [11:0] offset, output logic [31:0] data, output logic [1:0] response,
                               output bit answered, output int accept_edge);
    answered = 0;
    axi_araddr <= offset;
    axi_arvalid <= 1'b1;
    do begin
      @(posedge axi_clk);
    end while (axi_arready !== 1'b1);
    accept_edge = edge_since_in_ready();
    axi_arvalid <= 1'b0;
    axi_rready <= 1'b1;
    repeat (RESPONSE_AXI_CYCLES) begin
      @(posedge axi_clk);
      if (axi_rvalid === 1'b1) begin
        data = axi_rdata;
        response = axi_rresp;
        answered = 1;
        break;
      end
    end
    axi_rready <= 1'b0;
  endtask

  task automatic write_register(input logic [11:0] offset, input logic [31:0] data, output logic [1:0] response,
                                output bit answered, output int accept_edge);
    bit address_taken = 0;
    bit data_taken = 0;
    answered = 0;
    axi_awaddr <= offset;
    axi_awvalid <= 1'b1;
    axi_wdata <= data;
    axi_wstrb <= 4'hF;
    axi_wvalid <= 1'b1;
    while (!(address_taken && data_taken)) begin
      @(posedge axi_clk);
      if (!address_taken && axi_awready === 1'b1) begin
        address_taken = 1;
        axi_awvalid <= 1'b0;
      end
      if (!data_taken && axi_wready === 1'b1) begin
        data_taken = 1;
        axi_wvalid <= 1'b0;
      end
    end
    accept_edge = edge_since_in_ready();
    axi_bready <= 1'b1;
    repeat (RESPONSE_AXI_CYCLES) begin
      @(posedge axi_clk);
      if (axi_bvalid === 1'b1) begin
        response = axi_bresp;
        answered = 1;
        break;
      end
    end
    axi_bready <= 1'b0;
  endtask

  // Reads the register and compares it with what the interface gives
  task automatic expect_read(input string name, input logic [11:0] offset, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    int accept_edge;
    read_register(offset, data, response, answered, accept_edge);
    $display("FIGURE read_%s_accept_link_edge %0d", name, accept_edge);
    if (!after_readies(accept_edge)) begin
      fail($sformatf("the read of %s was accepted at link_clk edge %0d, before the readies rose", name, accept_edge));
    end
    if (!answered) begin
      fail($sformatf("no R response to the read of %s in %0d axi_clk cycles", name, RESPONSE_AXI_CYCLES));
    end else if (data !== expected || response !== OKAY) begin
      fail($sformatf("%s read 0x%h with rresp %b, expected 0x%h with OKAY", name, data, response, expected));
    end else begin
      $display("%s read 0x%h, OKAY", name, data);
    end
  endtask

  // Resets and the two cases
  initial begin
    logic [1:0] response;
    bit answered;
    int accept_edge;

    if (!$value$plusargs("case=%s", test_case) || !(test_case inside {"read", "write"})) begin
      $fatal(1, "CHECK AXI POWERUP FAIL: give +case=read or +case=write");
    end

    // The #0 lets every asynchronous clear wait for the falling edge before the resets fall.
    #0;
    rst_n = 1'b0;
    rst_axi_n = 1'b0;

    wait (link_clk === 1'b1);
    $display("link_clk runs from %0t", $realtime);
    repeat (RESET_LINK_CYCLES) @(posedge link_clk);
    #(STEP_NS);
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    release_ns = $realtime;

    fork
      begin
        wait (in_ready === '1);
        in_ready_edge = link_edge;
        in_ready_ns = $realtime;
      end
      begin
        @(posedge axi_clk);
        first_axi_edge = edge_since_in_ready();
      end
    join_none

    // The request is on the bus from the release, so the first axi_clk edge meets it.
    if (test_case == "read") begin
      expect_read("ID", ID_OFFSET, ID_VALUE);
    end else begin
      write_register(PLL_CFG_OFFSET, PLL_CFG_VALUE, response, answered, accept_edge);
      $display("FIGURE write_PLL_CFG_accept_link_edge %0d", accept_edge);
      if (!after_readies(accept_edge)) begin
        fail($sformatf("the write of PLL_CFG was accepted at link_clk edge %0d, before the readies rose", accept_edge));
      end
      if (!answered) begin
        fail($sformatf("no B response to the write of PLL_CFG in %0d axi_clk cycles", RESPONSE_AXI_CYCLES));
      end else if (response !== OKAY) begin
        fail($sformatf("the write of PLL_CFG answered bresp %b", response));
      end
      expect_read("PLL_CFG", PLL_CFG_OFFSET, PLL_CFG_VALUE);
    end

    // Verdict
    $display("FIGURE rst_n_release_ns %0.2f", release_ns);
    $display("FIGURE in_ready_ns %0.2f", in_ready_ns);
    $display("FIGURE first_axi_clk_link_edge %0d", first_axi_edge);
    $display("FIGURE axi_ready_link_edge %0d", ready_edge);
    $display("FIGURE axi_samples_before_readies %0d", window_samples);
    $display("FIGURE axi_loud_samples %0d", loud_samples);
    if (loud_samples) begin
      fail($sformatf("%0d samples with an AXI ready or valid output unknown or high before the readies rose",
                     loud_samples));
    end
    if (window_samples == 0) begin
      fail("no sample before the readies rose");
    end
    if (ready_edge != READY_LINK_EDGE) begin
      fail($sformatf("the AXI readies rose at link_clk edge %0d after in_ready, not at edge %0d",
                     ready_edge, READY_LINK_EDGE));
    end
    if (failures == 0) begin
      $display("CHECK AXI POWERUP PASS: %s case, AXI outputs low in %0d samples, readies up at link_clk edge %0d",
               test_case, window_samples, ready_edge);
    end
    $finish;
  end

endmodule
