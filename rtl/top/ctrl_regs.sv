// Control and status registers on clk_axi

module ctrl_regs
  import louvar_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        live,

  // Write and read ports of the AXI slave (word addresses)
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_strb,
  output logic        wr_error,
  output logic        wr_relock,
  input  logic        relock_go,
  input  logic [9:0]  rd_addr,
  output logic [31:0] rd_data,
  output logic        rd_error,

  // Status
  input  logic        pll_ready,
  input  logic        pll_lock,
  input  logic        rst_core,
  input  logic [3:0]  pll_refdiv,
  input  logic [7:0]  pll_fbdiv,
  input  logic [1:0]  pll_bandwidth,
  input  logic [15:0] drop_count,
  input  logic [15:0] drop_summary,
  output logic [15:0] drop_clear,

  // Settings
  output logic        soft_reset,
  output logic [3:0]  cfg_priority,
  output logic        cfg_fixed,
  output logic [15:0] cfg_in_enable,
  output logic [15:0] cfg_out_enable,
  output logic [6:0]  cfg_voq_limit,
  output logic [4:0]  cfg_eg_limit,
  output logic [3:0]  cfg_refdiv,
  output logic [7:0]  cfg_fbdiv,
  output logic [1:0]  cfg_bandwidth,
  output logic        relock_toggle
);

  localparam logic [9:0] ADDR_ID = 10'(REG_ID >> 2);
  localparam logic [9:0] ADDR_CTRL = 10'(REG_CTRL >> 2);
  localparam logic [9:0] ADDR_STATUS = 10'(REG_STATUS >> 2);
  localparam logic [9:0] ADDR_SCHED = 10'(REG_SCHED >> 2);
  localparam logic [9:0] ADDR_IN_ENABLE = 10'(REG_IN_ENABLE >> 2);
  localparam logic [9:0] ADDR_OUT_ENABLE = 10'(REG_OUT_ENABLE >> 2);
  localparam logic [9:0] ADDR_VOQ_LIMIT = 10'(REG_VOQ_LIMIT >> 2);
  localparam logic [9:0] ADDR_EG_LIMIT = 10'(REG_EG_LIMIT >> 2);
  localparam logic [9:0] ADDR_CELLS = 10'(REG_CELLS >> 2);
  localparam logic [9:0] ADDR_DROP_SUMMARY = 10'(REG_DROP_SUMMARY >> 2);
  localparam logic [9:0] ADDR_PLL_CFG = 10'(REG_PLL_CFG >> 2);
  localparam logic [9:0] ADDR_PLL_CMD = 10'(REG_PLL_CMD >> 2);
  localparam logic [9:0] ADDR_PLL_STATUS = 10'(REG_PLL_STATUS >> 2);
  localparam logic [5:0] DROP_PAGE = 6'(REG_DROP_BASE >> 6);

  logic        ready_synced;
  logic        lock_synced;
  logic [31:0] merged;
  logic        wr_drop;
  logic        rd_drop;
  logic        unused_merged;

  sync_bit u_sync_ready_status (
    .clk (clk),
    .d   (pll_ready),
    .q   (ready_synced)
  );

  sync_bit u_sync_lock_status (
    .clk (clk),
    .d   (pll_lock),
    .q   (lock_synced)
  );

  // Byte lanes without a strobe keep their value
  function automatic logic [31:0] apply_strobes(input logic [31:0] current, input logic [31:0] data, input logic [3:0] strobes);
    logic [31:0] result;
    for (int lane = 0; lane < 4; lane++) begin
      result[8*lane +: 8] = strobes[lane] ? data[8*lane +: 8] : current[8*lane +: 8];
    end
    return result;
  endfunction

  function automatic logic address_mapped(input logic [9:0] address);
    case (address)
      ADDR_ID,
      ADDR_CTRL,
      ADDR_STATUS,
      ADDR_SCHED,
      ADDR_IN_ENABLE,
      ADDR_OUT_ENABLE,
      ADDR_VOQ_LIMIT,
      ADDR_EG_LIMIT,
      ADDR_CELLS,
      ADDR_DROP_SUMMARY,
      ADDR_PLL_CFG,
      ADDR_PLL_CMD,
      ADDR_PLL_STATUS: begin
        return 1'b1;
      end
      default: begin
        return address[9:4] == DROP_PAGE;
      end
    endcase
  endfunction

  // Write decode
  assign wr_error = !address_mapped(wr_addr);
  assign wr_relock = wr_addr == ADDR_PLL_CMD && wr_strb[0] && wr_data[0];
  assign wr_drop = wr_en && wr_addr[9:4] == DROP_PAGE;

  always_comb begin
    merged = wr_data;
    case (wr_addr)
      ADDR_CTRL: begin
        merged = apply_strobes({31'd0, soft_reset}, wr_data, wr_strb);
      end
      ADDR_SCHED: begin
        merged = apply_strobes({23'd0, cfg_fixed, 4'd0, cfg_priority}, wr_data, wr_strb);
      end
      ADDR_IN_ENABLE: begin
        merged = apply_strobes({16'd0, cfg_in_enable}, wr_data, wr_strb);
      end
      ADDR_OUT_ENABLE: begin
        merged = apply_strobes({16'd0, cfg_out_enable}, wr_data, wr_strb);
      end
      ADDR_VOQ_LIMIT: begin
        merged = apply_strobes({25'd0, cfg_voq_limit}, wr_data, wr_strb);
      end
      ADDR_EG_LIMIT: begin
        merged = apply_strobes({27'd0, cfg_eg_limit}, wr_data, wr_strb);
      end
      ADDR_PLL_CFG: begin
        merged = apply_strobes({14'd0, cfg_bandwidth, cfg_fbdiv, 4'd0, cfg_refdiv}, wr_data, wr_strb);
      end
      default: begin
        merged = wr_data;
      end
    endcase
  end

  // No register has fields above bit 17
  assign unused_merged = ^merged[31:18];

  // Settings, reset with the AXI domain
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_priority <= 4'd0;
      cfg_fixed <= 1'b0;
      cfg_in_enable <= 16'hFFFF;
      cfg_out_enable <= 16'hFFFF;
      cfg_voq_limit <= VOQ_LIMIT_DEFAULT;
      cfg_eg_limit <= EG_LIMIT_DEFAULT;
      drop_clear <= 16'd0;
    end else begin
      if (wr_en && wr_addr == ADDR_SCHED) begin
        cfg_priority <= merged[3:0];
        cfg_fixed <= merged[8];
      end
      if (wr_en && wr_addr == ADDR_IN_ENABLE) begin
        cfg_in_enable <= merged[15:0];
      end
      if (wr_en && wr_addr == ADDR_OUT_ENABLE) begin
        cfg_out_enable <= merged[15:0];
      end
      if (wr_en && wr_addr == ADDR_VOQ_LIMIT) begin
        cfg_voq_limit <= merged[6:0];
      end
      if (wr_en && wr_addr == ADDR_EG_LIMIT) begin
        cfg_eg_limit <= merged[4:0];
      end
      drop_clear <= wr_drop ? 16'(1) << wr_addr[3:0] : 16'd0;
    end
  end

  // Soft reset
  // It holds the core reset synchronizer asynchronously, so it is cleared by rst_n as well as
  // by the AXI reset: the AXI reset acts only on axi_clk, which does not run before the PLL
  // first locks, and a power-up value of 1 would otherwise hold the core in reset until then.
  // At the release of rst_n the AXI reset still holds the flop's input at 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= 1'b0;
    end else if (rst) begin
      soft_reset <= 1'b0;
    end else if (wr_en && wr_addr == ADDR_CTRL) begin
      soft_reset <= merged[0];
    end
  end

  // Staged PLL setting and relock toggle
  // Cleared by rst_n alone, so that neither rst_axi_n nor the relock's own reset
  // starts a second relock. The release needs no synchronizer, because the AXI
  // slave is still in reset then and nothing writes these flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_refdiv <= PLL_REFDIV_DEFAULT;
      cfg_fbdiv <= PLL_FBDIV_DEFAULT;
      cfg_bandwidth <= PLL_BANDWIDTH_DEFAULT;
      relock_toggle <= 1'b0;
    end else begin
      if (live && wr_en && wr_addr == ADDR_PLL_CFG) begin
        cfg_refdiv <= merged[3:0];
        cfg_fbdiv <= merged[15:8];
        cfg_bandwidth <= merged[17:16];
      end
      if (live && relock_go) begin
        relock_toggle <= ~relock_toggle;
      end
    end
  end

  // Read decode
  // The PLL setting in use comes from the reference domain without a
  // synchronizer. It changes only while the AXI domain is held in reset.
  assign rd_drop = rd_addr[9:4] == DROP_PAGE;
  assign rd_error = !address_mapped(rd_addr);

  always_comb begin
    rd_data = 32'd0;
    case (rd_addr)
      ADDR_ID: begin
        rd_data = ID_VALUE;
      end
      ADDR_CTRL: begin
        rd_data = {31'd0, soft_reset};
      end
      ADDR_STATUS: begin
        rd_data = {29'd0, lock_synced, rst_core, ready_synced};
      end
      ADDR_SCHED: begin
        rd_data = {23'd0, cfg_fixed, 4'd0, cfg_priority};
      end
      ADDR_IN_ENABLE: begin
        rd_data = {16'd0, cfg_in_enable};
      end
      ADDR_OUT_ENABLE: begin
        rd_data = {16'd0, cfg_out_enable};
      end
      ADDR_VOQ_LIMIT: begin
        rd_data = {25'd0, cfg_voq_limit};
      end
      ADDR_EG_LIMIT: begin
        rd_data = {27'd0, cfg_eg_limit};
      end
      ADDR_CELLS: begin
        rd_data = 32'(CELLS);
      end
      ADDR_DROP_SUMMARY: begin
        rd_data = {16'd0, drop_summary};
      end
      ADDR_PLL_CFG: begin
        rd_data = {14'd0, cfg_bandwidth, cfg_fbdiv, 4'd0, cfg_refdiv};
      end
      ADDR_PLL_STATUS: begin
        rd_data = {7'd0, lock_synced, 6'd0, pll_bandwidth, pll_fbdiv, 4'd0, pll_refdiv};
      end
      default: begin
        rd_data = rd_drop ? {16'd0, drop_count} : 32'd0;
      end
    endcase
  end

endmodule
