// Clocks, resets, PLL sequencer and AXI4-Lite registers of the plane

module louvar_ctrl (
  input  logic ref_clk, test_clk, test_mode, scan_en, rst_n, rst_axi_n,
  input  logic axi_awvalid, input logic [11:0] axi_awaddr, output logic axi_awready,
  input  logic axi_wvalid, input logic [31:0] axi_wdata, input logic [3:0] axi_wstrb, output logic axi_wready,
  output logic axi_bvalid, output logic [1:0] axi_bresp, input logic axi_bready,
  input  logic axi_arvalid, input logic [11:0] axi_araddr, output logic axi_arready,
  output logic axi_rvalid, output logic [31:0] axi_rdata, output logic [1:0] axi_rresp, input logic axi_rready,
  output logic axi_clk, link_clk,
  output logic pll_ref_clk, pll_reset, output logic [3:0] pll_refdiv, output logic [7:0] pll_fbdiv, output logic [1:0] pll_bandwidth,
  input  logic pll_clk_out, pll_lock,
  output logic clk_core, rst_core,
  output logic [3:0] cfg_priority, output logic cfg_fixed,
  output logic [15:0] cfg_in_enable, cfg_out_enable,
  output logic [6:0] cfg_voq_limit, output logic [4:0] cfg_eg_limit,
  input  logic [15:0] evt_drop
);

  logic clk_axi;
  logic clk_ref;
  logic rst_axi;
  logic axi_live;
  logic rst_div;
  logic rst_ref;
  logic pll_ready;
  logic soft_reset;
  logic relock_toggle;
  logic relock_go;
  logic [3:0] staged_refdiv;
  logic [7:0] staged_fbdiv;
  logic [1:0] staged_bandwidth;
  logic wr_en;
  logic [9:0] wr_addr;
  logic [31:0] wr_data;
  logic [3:0] wr_strb;
  logic wr_error;
  logic wr_relock;
  logic [9:0] rd_addr;
  logic [31:0] rd_data;
  logic rd_error;
  logic [15:0] drop_count;
  logic [15:0] drop_summary;
  logic [15:0] drop_clear;

  // Address bits 1 and 0 are ignored, and scan_en is only joined by scan insertion
  logic unused_inputs;
  assign unused_inputs = ^{scan_en, axi_awaddr[1:0], axi_araddr[1:0]};

  // Clocks
  ctrl_clocks u_clocks (
    .ref_clk     (ref_clk),
    .test_clk    (test_clk),
    .test_mode   (test_mode),
    .pll_clk_out (pll_clk_out),
    .rst_div     (rst_div),
    .clk_core    (clk_core),
    .clk_axi     (clk_axi),
    .clk_ref     (clk_ref)
  );

  assign axi_clk = clk_axi;
  assign link_clk = clk_core;
  assign pll_ref_clk = ref_clk;

  // Resets
  ctrl_resets u_resets (
    .clk_core   (clk_core),
    .clk_axi    (clk_axi),
    .clk_ref    (clk_ref),
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .rst_axi_n  (rst_axi_n),
    .pll_ready  (pll_ready),
    .soft_reset (soft_reset),
    .rst_core   (rst_core),
    .rst_axi    (rst_axi),
    .axi_live   (axi_live),
    .rst_div    (rst_div),
    .rst_ref    (rst_ref)
  );

  // PLL sequencer
  ctrl_pll_seq u_pll_seq (
    .clk           (clk_ref),
    .rst           (rst_ref),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .relock_toggle (relock_toggle),
    .cfg_refdiv    (staged_refdiv),
    .cfg_fbdiv     (staged_fbdiv),
    .cfg_bandwidth (staged_bandwidth),
    .pll_lock      (pll_lock),
    .pll_reset     (pll_reset),
    .pll_refdiv    (pll_refdiv),
    .pll_fbdiv     (pll_fbdiv),
    .pll_bandwidth (pll_bandwidth),
    .pll_ready     (pll_ready)
  );

  // AXI4-Lite
  ctrl_axi u_axi (
    .clk         (clk_axi),
    .rst         (rst_axi),
    .live        (axi_live),
    .axi_awvalid (axi_awvalid),
    .axi_awaddr  (axi_awaddr[11:2]),
    .axi_awready (axi_awready),
    .axi_wvalid  (axi_wvalid),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wready  (axi_wready),
    .axi_bvalid  (axi_bvalid),
    .axi_bresp   (axi_bresp),
    .axi_bready  (axi_bready),
    .axi_arvalid (axi_arvalid),
    .axi_araddr  (axi_araddr[11:2]),
    .axi_arready (axi_arready),
    .axi_rvalid  (axi_rvalid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rready  (axi_rready),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .wr_strb     (wr_strb),
    .wr_error    (wr_error),
    .wr_relock   (wr_relock),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .rd_error    (rd_error),
    .relock_go   (relock_go)
  );

  ctrl_regs u_regs (
    .clk            (clk_axi),
    .rst            (rst_axi),
    .rst_n          (rst_n),
    .live           (axi_live),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_strb        (wr_strb),
    .wr_error       (wr_error),
    .wr_relock      (wr_relock),
    .relock_go      (relock_go),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .rd_error       (rd_error),
    .pll_ready      (pll_ready),
    .pll_lock       (pll_lock),
    .rst_core       (rst_core),
    .pll_refdiv     (pll_refdiv),
    .pll_fbdiv      (pll_fbdiv),
    .pll_bandwidth  (pll_bandwidth),
    .drop_count     (drop_count),
    .drop_summary   (drop_summary),
    .drop_clear     (drop_clear),
    .soft_reset     (soft_reset),
    .cfg_priority   (cfg_priority),
    .cfg_fixed      (cfg_fixed),
    .cfg_in_enable  (cfg_in_enable),
    .cfg_out_enable (cfg_out_enable),
    .cfg_voq_limit  (cfg_voq_limit),
    .cfg_eg_limit   (cfg_eg_limit),
    .cfg_refdiv     (staged_refdiv),
    .cfg_fbdiv      (staged_fbdiv),
    .cfg_bandwidth  (staged_bandwidth),
    .relock_toggle  (relock_toggle)
  );

  // Drop counters
  ctrl_drop u_drop (
    .clk      (clk_core),
    .rst      (rst_core),
    .evt_drop (evt_drop),
    .clear    (drop_clear),
    .rd_port  (rd_addr[3:0]),
    .rd_count (drop_count),
    .nonzero  (drop_summary)
  );

endmodule
