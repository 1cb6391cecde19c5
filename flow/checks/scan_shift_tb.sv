`timescale 1ns/1ps

// Shift through every chain of the routed plane: a random pattern must leave each chain after
// exactly its length, with the polarity traced from the netlist. One capture with rst_n high
// and one with rst_n low follow, each with a new pattern shifted behind it. The two unloads
// must differ, which shows that rst_n still acts and the core is not held in reset in test mode.
module scan_shift_tb;

  `include "chains.svh"

  localparam int CHAINS = 8;
  localparam real TEST_HALF_NS = 5.0;
  localparam int MARGIN = 64;

  int longest;
  int shifts;

  logic ref_clk = 0;
  logic rst_n = 1;
  logic rst_axi_n = 1;
  logic test_clk = 0;
  logic test_mode = 1;
  logic scan_en = 1;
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

  always #(TEST_HALF_NS) ref_clk = ~ref_clk;

  logic [7:0] pattern [];
  logic [7:0] unload [];
  logic [7:0] functional_unload [];
  int mismatches [CHAINS];
  int unknown_captured = 0;
  int failures = 0;

  // Shifts the pattern in while the chains unload. Inputs change at the falling edge and
  // scan_out is read just before the next rising edge.
  task automatic shift(input int count);
    for (int cycle = 0; cycle < count; cycle++) begin
      scan_in = pattern[cycle];
      #(TEST_HALF_NS);
      test_clk = 1;
      #(TEST_HALF_NS);
      test_clk = 0;
      #(TEST_HALF_NS - 1.0);
      unload[cycle] = scan_out;
      #1.0;
    end
  endtask

  // Every bit shifted in must come out after exactly the chain length.
  task automatic check_pattern(input string phase);
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      for (int cycle = CHAIN_LENGTH[chain]; cycle < shifts; cycle++) begin
        if (unload[cycle - 1][chain] !== (pattern[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTS[chain])) begin
          mismatches[chain]++;
        end
      end
      $display("chain %0d %s: %0d flops, %0d of %0d bits wrong", chain, phase, CHAIN_LENGTH[chain],
               mismatches[chain], shifts - CHAIN_LENGTH[chain]);
      if (mismatches[chain]) begin
        $error("chain %0d does not deliver the pattern after %0d shifts (%s)", chain, CHAIN_LENGTH[chain], phase);
        failures++;
      end
    end
  endtask

  task automatic new_pattern();
    for (int cycle = 0; cycle < shifts; cycle++) begin
      pattern[cycle] = 8'($urandom);
    end
  endtask

  task automatic capture();
    scan_en = 0;
    #(TEST_HALF_NS);
    test_clk = 1;
    #(TEST_HALF_NS);
    test_clk = 0;
    #(TEST_HALF_NS);
    scan_en = 1;
  endtask

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    shifts = longest + MARGIN;
    pattern = new[shifts];
    unload = new[shifts];
    functional_unload = new[shifts];

    // Load and unload
    #(TEST_HALF_NS * 4);
    new_pattern();
    shift(shifts);
    check_pattern("load");

    // Capture with rst_n high, then unload behind a new pattern
    capture();
    new_pattern();
    shift(shifts);
    check_pattern("after functional capture");
    for (int cycle = 0; cycle < shifts; cycle++) begin
      functional_unload[cycle] = unload[cycle];
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CHAIN_LENGTH[chain]; cycle++) begin
        unknown_captured += $isunknown(unload[cycle][chain]);
      end
    end

    // Capture with rst_n low
    rst_n = 0;
    capture();
    rst_n = 1;
    new_pattern();
    shift(shifts);
    check_pattern("after reset capture");
    begin
      int differ = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int cycle = 0; cycle < CHAIN_LENGTH[chain]; cycle++) begin
          differ += unload[cycle][chain] !== functional_unload[cycle][chain];
        end
      end
      $display("FIGURE captured_bits_unknown %0d", unknown_captured);
      $display("FIGURE captured_bits_changed_by_reset %0d", differ);
      if (differ == 0) begin
        $error("capture with rst_n low and high unload the same state");
        failures++;
      end
    end

    $display("FIGURE scan_chain_longest %0d", longest);
    if (failures) begin
      $error("CHECK SCAN FAIL: %0d faults", failures);
    end else begin
      $display("CHECK SCAN PASS: 8 chains deliver after their lengths, before and after capture");
    end
    $finish;
  end

endmodule
