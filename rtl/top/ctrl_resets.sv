// Every domain's reset is asserted asynchronously in its synchronizer and then
// passes two ordinary flops, so that the logic sees both edges of its reset on
// its own clock. In test_mode the logic takes rst_n directly, so that capture
// sees the logic and not the synchronizers or pll_ready. The divider's chain is
// longer, because the AXI domain needs clk_axi to take its own reset.
//
// The test-mode reset is formed once, in a gate that synthesis keeps apart, and
// each domain's reset is that gate's output OR its own clocked reset while
// test_mode is low. Written as a multiplexer, the choice was mapped to a gate
// whose redundant third term joined rst_n to the functional reset.

module ctrl_resets (
  input  logic clk_core,
  input  logic clk_axi,
  input  logic clk_ref,
  input  logic test_mode,
  input  logic rst_n,
  input  logic rst_axi_n,
  input  logic pll_ready,
  input  logic soft_reset,
  output logic rst_core,
  output logic rst_axi,
  output logic axi_live,
  output logic rst_div,
  output logic rst_ref
);

  // Stop the divider only after the AXI logic has seen its reset. That takes up
  // to three clk_axi edges (six core cycles), so the chain holds eight flops.
  // After power-up the chain's own state may stop the divider sooner; axi_live
  // then keeps the AXI slave quiet until its clocked reset.
  localparam int DIVIDER_STAGES = 8;

  logic core_sync_n;
  logic axi_source_n;
  logic axi_sync_n;
  logic div_sync_n;
  logic ref_sync_n;
  logic [1:0] core_stage;
  logic [1:0] axi_stage;
  logic axi_reset_taken;
  logic [DIVIDER_STAGES-1:0] div_stage;
  logic [1:0] ref_stage;
  logic test_reset;

  test_reset_gate u_test_reset (
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .test_reset (test_reset)
  );

  // Core domain
  // The soft reset counts only while the AXI domain is live. On the first clk_axi edges after the
  // PLL locks, the AXI reset's own stages and the slave still hold power-up values, and a write
  // decoded from them could set it and reset the core again after the core had come out of reset.
  reset_sync u_sync_core (
    .clk    (clk_core),
    .arst_n (rst_n & pll_ready & ~(soft_reset & axi_live)),
    .rst_n  (core_sync_n)
  );

  always_ff @(posedge clk_core) begin
    core_stage <= {core_stage[0], ~core_sync_n};
  end

  assign rst_core = test_reset | (~test_mode & core_stage[1]);

  // AXI domain
  assign axi_source_n = rst_n & pll_ready & rst_axi_n;

  reset_sync u_sync_axi (
    .clk    (clk_axi),
    .arst_n (axi_source_n),
    .rst_n  (axi_sync_n)
  );

  always_ff @(posedge clk_axi) begin
    axi_stage <= {axi_stage[0], ~axi_sync_n};
  end

  assign rst_axi = test_reset | (~test_mode & axi_stage[1]);

  // The AXI domain is live once it has taken a clocked reset since rst_n. After
  // power-up the first clk_axi edges can meet the slave and the stages in any
  // state, so the stages count only after the synchronizer has released. Only
  // rst_n clears the flag asynchronously. rst_axi_n and pll_ready reach it through
  // the clocked AXI reset, so they change axi_live only on clk_axi edges. It
  // enables the AXI slave's outputs and handshakes and the writes of PLL_CFG and
  // the relock toggle, which rst_n alone resets.
  //
  // axi_live falls at the first clk_axi edge after the reset reaches the stages,
  // one edge before the slave's own reset. A response taken at that first edge
  // can complete a relock write, and the relock toggle, loaded one edge later,
  // must then already be blocked.
  always_ff @(posedge clk_axi or negedge rst_n) begin
    if (!rst_n) begin
      axi_reset_taken <= 1'b0;
    end else if (axi_stage[1] && axi_sync_n) begin
      axi_reset_taken <= 1'b1;
    end
  end

  assign axi_live = test_mode ? rst_n : axi_reset_taken & ~axi_stage[0] & ~axi_stage[1];

  // Divider, never on the soft reset or rst_axi_n
  reset_sync u_sync_div (
    .clk    (clk_core),
    .arst_n (rst_n & pll_ready),
    .rst_n  (div_sync_n)
  );

  always_ff @(posedge clk_core) begin
    div_stage <= {div_stage[DIVIDER_STAGES-2:0], ~div_sync_n};
  end

  assign rst_div = test_reset | (~test_mode & div_stage[DIVIDER_STAGES-1]);

  // Reference domain
  reset_sync u_sync_ref (
    .clk    (clk_ref),
    .arst_n (rst_n),
    .rst_n  (ref_sync_n)
  );

  always_ff @(posedge clk_ref) begin
    ref_stage <= {ref_stage[0], ~ref_sync_n};
  end

  assign rst_ref = test_reset | (~test_mode & ref_stage[1]);

endmodule
