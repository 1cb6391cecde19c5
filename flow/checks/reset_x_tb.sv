`timescale 1ns/1ps

// Four-state check that no control output of the plane is unknown once reset has completed.
// Only rst_n, rst_axi_n and the reference clock move. Every valid and ready input is held low,
// and data, address and scan inputs are left unknown, so that a control output that depends
// on them shows up as X.
module reset_x_tb;

  localparam real REF_HALF_NS = 5.0;
  localparam int RESET_REF_CYCLES = 10;
  localparam int SETTLE_AXI_CYCLES = 16;
  localparam real CHECK_NS = 4000.0;
  localparam real STEP_NS = 0.05;
  localparam real TIMEOUT_NS = 20000.0;

  logic ref_clk = 0;
  logic rst_n;
  logic rst_axi_n;
  logic test_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 'x;
  wire [7:0] scan_out;
  wire axi_clk;
  wire link_clk;

  logic [15:0] in_valid = '0;
  logic [15:0] in_sop = 'x;
  logic [15:0] in_eop = 'x;
  logic [511:0] in_data = 'x;
  wire [15:0] in_credit;
  wire [15:0] in_ready;

  wire [15:0] eg_valid;
  wire [15:0] eg_sop;
  wire [15:0] eg_eop;
  wire [511:0] eg_data;
  wire [15:0] eg_ready;
  logic [15:0] eg_credit = '0;

  logic axi_awvalid = 0;
  logic [11:0] axi_awaddr = 'x;
  wire axi_awready;
  logic axi_wvalid = 0;
  logic [31:0] axi_wdata = 'x;
  logic [3:0] axi_wstrb = 'x;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  logic axi_bready = 0;
  logic axi_arvalid = 0;
  logic [11:0] axi_araddr = 'x;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  logic axi_rready = 0;

  louvar_sch dut (.*);

  always #(REF_HALF_NS) ref_clk = ~ref_clk;

  // Control outputs, each with its own name for the report
  localparam int CONTROLS = 13;
  string names [CONTROLS] = '{"in_ready", "in_credit", "eg_valid", "eg_sop", "eg_eop", "eg_ready",
                              "axi_awready", "axi_wready", "axi_arready", "axi_bvalid", "axi_rvalid",
                              "axi_clk", "link_clk"};
  logic [15:0] values [CONTROLS];
  always_comb begin
    values[0] = in_ready;
    values[1] = in_credit;
    values[2] = eg_valid;
    values[3] = eg_sop;
    values[4] = eg_eop;
    values[5] = eg_ready;
    values[6] = {15'b0, axi_awready};
    values[7] = {15'b0, axi_wready};
    values[8] = {15'b0, axi_arready};
    values[9] = {15'b0, axi_bvalid};
    values[10] = {15'b0, axi_rvalid};
    values[11] = {15'b0, axi_clk};
    values[12] = {15'b0, link_clk};
  end

  int unknown [CONTROLS];
  int unknown_in_reset [CONTROLS];
  bit checking = 0;
  int samples = 0;
  int link_edges = 0;
  int axi_edges = 0;
  int failures = 0;

  // X while a domain is still in reset is counted for the report but does not fail the check.
  initial begin
    #2;
    while (!checking) begin
      #(STEP_NS);
      for (int signal = 0; signal < CONTROLS; signal++) begin
        unknown_in_reset[signal] += $isunknown(values[signal]);
      end
    end
  end

  // AXI outputs while the AXI domain is in reset
  // An unknown or high AXI ready or valid output fails from the first sample until the readies
  // first rise after in_ready, because a master may already hold a request then.
  int axi_samples_in_reset = 0;
  int axi_loud_samples = 0;
  bit axi_readies_up = 0;

  initial begin
    logic [4:0] handshakes;
    #2;
    while (!axi_readies_up) begin
      handshakes = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid};
      if (rst_n === 1'b1 && in_ready === '1 && (handshakes[4] === 1'b1 || handshakes[3] === 1'b1 || handshakes[2] === 1'b1)) begin
        axi_readies_up = 1;
        $display("AXI readies up at %0t", $realtime);
      end else begin
        axi_samples_in_reset++;
        if (handshakes !== 5'b00000) begin
          if (axi_loud_samples == 0) begin
            $display("AXI output not low at %0t (rst_n %b): awready %b wready %b arready %b bvalid %b rvalid %b",
                     $realtime, rst_n, handshakes[4], handshakes[3], handshakes[2], handshakes[1], handshakes[0]);
          end
          axi_loud_samples++;
        end
        #(STEP_NS);
      end
    end
  end

  initial begin
    #(TIMEOUT_NS);
    $fatal(1, "CHECK RESET X FAIL: time-out, reset never completed");
  end

  // The resets start unknown and are asserted a moment later, as at power-up, so that the
  // asynchronous clears see a falling edge.
  initial begin
    #1;
    rst_n = 0;
    rst_axi_n = 0;
    repeat (RESET_REF_CYCLES) @(posedge ref_clk);
    rst_n = 1;
    rst_axi_n = 1;

    // Reset has completed once the core domain raises in_ready and the divided clock has
    // clocked the AXI domain out of its own reset.
    wait (in_ready === '1);
    $display("in_ready high at %0t", $realtime);
    repeat (SETTLE_AXI_CYCLES) @(posedge axi_clk);
    $display("checking from %0t", $realtime);
    checking = 1;

    fork
      forever @(posedge link_clk) link_edges++;
      forever @(posedge axi_clk) axi_edges++;
    join_none
    repeat (int'(CHECK_NS / STEP_NS)) begin
      #(STEP_NS);
      samples++;
      for (int signal = 0; signal < CONTROLS; signal++) begin
        if ($isunknown(values[signal])) begin
          if (unknown[signal] == 0) begin
            $display("X on %s at %0t: %b", names[signal], $realtime, values[signal]);
          end
          unknown[signal]++;
        end
      end
    end

    for (int signal = 0; signal < CONTROLS; signal++) begin
      $display("FIGURE x_samples_%s %0d", names[signal], unknown[signal]);
      $display("FIGURE x_ns_in_reset_%s %0.2f", names[signal], unknown_in_reset[signal] * STEP_NS);
      failures += unknown[signal];
    end
    $display("FIGURE samples %0d", samples);
    $display("FIGURE link_clk_edges %0d", link_edges);
    $display("FIGURE axi_clk_edges %0d", axi_edges);
    $display("FIGURE axi_samples_in_reset %0d", axi_samples_in_reset);
    $display("FIGURE axi_loud_samples_in_reset %0d", axi_loud_samples);
    if (link_edges < 1000 || axi_edges < 500) begin
      $error("CHECK RESET X FAIL: the clocks did not run (%0d and %0d edges)", link_edges, axi_edges);
    end else begin
      if (failures) begin
        $error("CHECK RESET X FAIL: %0d unknown samples on control outputs", failures);
      end
      if (axi_loud_samples) begin
        $error("CHECK RESET X FAIL: %0d samples with an AXI ready or valid output unknown or high while the AXI domain is in reset",
               axi_loud_samples);
      end
      if (!axi_readies_up) begin
        $error("CHECK RESET X FAIL: the AXI readies never rose");
      end
      if (!failures && !axi_loud_samples && axi_readies_up) begin
        $display("CHECK RESET X PASS: no control output unknown in %0d samples over %0.0f ns, AXI outputs low in %0d samples of reset",
                 samples, CHECK_NS, axi_samples_in_reset);
      end
    end
    $finish;
  end

endmodule
