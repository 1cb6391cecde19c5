// Louvar-SCH switch plane

module louvar_sch (
  input  logic          ref_clk,
  input  logic          rst_n,
  input  logic          rst_axi_n,
  input  logic          test_clk,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,
  output logic          axi_clk,
  output logic          link_clk,

  // Ingress, south edge
  input  logic [15:0]   in_valid,
  input  logic [15:0]   in_sop,
  input  logic [15:0]   in_eop,
  input  logic [511:0]  in_data,
  output logic [15:0]   in_credit,
  output logic [15:0]   in_ready,

  // Egress, north edge
  output logic [15:0]   eg_valid,
  output logic [15:0]   eg_sop,
  output logic [15:0]   eg_eop,
  output logic [511:0]  eg_data,
  output logic [15:0]   eg_ready,
  input  logic [15:0]   eg_credit,

  // AXI4-Lite registers
  input  logic          axi_awvalid,
  input  logic [11:0]   axi_awaddr,
  output logic          axi_awready,
  input  logic          axi_wvalid,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_wready,
  output logic          axi_bvalid,
  output logic [1:0]    axi_bresp,
  input  logic          axi_bready,
  input  logic          axi_arvalid,
  input  logic [11:0]   axi_araddr,
  output logic          axi_arready,
  output logic          axi_rvalid,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,
  input  logic          axi_rready
);

  logic        clk_core;
  logic        rst_core;
  logic [3:0]  cfg_priority;
  logic        cfg_fixed;
  logic [15:0] cfg_in_enable;
  logic [15:0] cfg_out_enable;
  logic [6:0]  cfg_voq_limit;
  logic [4:0]  cfg_eg_limit;
  logic [15:0] evt_drop;

  // Registers, clocks and resets
  logic       pll_ref_clk;
  logic       pll_reset;
  logic [3:0] pll_refdiv;
  logic [7:0] pll_fbdiv;
  logic [1:0] pll_bandwidth;
  logic       pll_clk_out;
  logic       pll_lock;

  louvar_ctrl u_ctrl (
    .ref_clk        (ref_clk),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .rst_axi_n      (rst_axi_n),
    .axi_awvalid    (axi_awvalid),
    .axi_awaddr     (axi_awaddr),
    .axi_awready    (axi_awready),
    .axi_wvalid     (axi_wvalid),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wready     (axi_wready),
    .axi_bvalid     (axi_bvalid),
    .axi_bresp      (axi_bresp),
    .axi_bready     (axi_bready),
    .axi_arvalid    (axi_arvalid),
    .axi_araddr     (axi_araddr),
    .axi_arready    (axi_arready),
    .axi_rvalid     (axi_rvalid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rready     (axi_rready),
    .axi_clk        (axi_clk),
    .link_clk       (link_clk),
    .pll_ref_clk    (pll_ref_clk),
    .pll_reset      (pll_reset),
    .pll_refdiv     (pll_refdiv),
    .pll_fbdiv      (pll_fbdiv),
    .pll_bandwidth  (pll_bandwidth),
    .pll_clk_out    (pll_clk_out),
    .pll_lock       (pll_lock),
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .cfg_priority   (cfg_priority),
    .cfg_fixed      (cfg_fixed),
    .cfg_in_enable  (cfg_in_enable),
    .cfg_out_enable (cfg_out_enable),
    .cfg_voq_limit  (cfg_voq_limit),
    .cfg_eg_limit   (cfg_eg_limit),
    .evt_drop       (evt_drop)
  );

  louvar_pll u_pll (
    .ref_clk   (pll_ref_clk),
    .reset     (pll_reset),
    .refdiv    (pll_refdiv),
    .fbdiv     (pll_fbdiv),
    .bandwidth (pll_bandwidth),
    .clk_out   (pll_clk_out),
    .lock      (pll_lock)
  );

  // Port groups
  logic [255:0] req_vector;
  logic [15:0]  gnt_valid;
  logic [63:0]  gnt_port;
  logic [15:0]  dep_valid;
  logic [511:0] dep_data;

  // Scan chains run through the port groups in order. The layout stitches
  // the last group's outputs through the top's own flops to scan_out.
  logic [2:0][7:0] scan_chain;
  logic [7:0]      scan_tail_unused;

  assign scan_out = '0;

  louvar_pg u_pg0 (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_chain[0]),
    .in_valid      (in_valid[3:0]),
    .in_sop        (in_sop[3:0]),
    .in_eop        (in_eop[3:0]),
    .in_data       (in_data[127:0]),
    .in_credit     (in_credit[3:0]),
    .in_ready      (in_ready[3:0]),
    .req_vector    (req_vector[63:0]),
    .gnt_valid     (gnt_valid[3:0]),
    .gnt_port      (gnt_port[15:0]),
    .dep_valid     (dep_valid[3:0]),
    .dep_data      (dep_data[127:0]),
    .cfg_voq_limit (cfg_voq_limit),
    .evt_drop      (evt_drop[3:0])
  );

  louvar_pg u_pg1 (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[0]),
    .scan_out      (scan_chain[1]),
    .in_valid      (in_valid[7:4]),
    .in_sop        (in_sop[7:4]),
    .in_eop        (in_eop[7:4]),
    .in_data       (in_data[255:128]),
    .in_credit     (in_credit[7:4]),
    .in_ready      (in_ready[7:4]),
    .req_vector    (req_vector[127:64]),
    .gnt_valid     (gnt_valid[7:4]),
    .gnt_port      (gnt_port[31:16]),
    .dep_valid     (dep_valid[7:4]),
    .dep_data      (dep_data[255:128]),
    .cfg_voq_limit (cfg_voq_limit),
    .evt_drop      (evt_drop[7:4])
  );

  louvar_pg u_pg2 (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[1]),
    .scan_out      (scan_chain[2]),
    .in_valid      (in_valid[11:8]),
    .in_sop        (in_sop[11:8]),
    .in_eop        (in_eop[11:8]),
    .in_data       (in_data[383:256]),
    .in_credit     (in_credit[11:8]),
    .in_ready      (in_ready[11:8]),
    .req_vector    (req_vector[191:128]),
    .gnt_valid     (gnt_valid[11:8]),
    .gnt_port      (gnt_port[47:32]),
    .dep_valid     (dep_valid[11:8]),
    .dep_data      (dep_data[383:256]),
    .cfg_voq_limit (cfg_voq_limit),
    .evt_drop      (evt_drop[11:8])
  );

  louvar_pg u_pg3 (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[2]),
    .scan_out      (scan_tail_unused),
    .in_valid      (in_valid[15:12]),
    .in_sop        (in_sop[15:12]),
    .in_eop        (in_eop[15:12]),
    .in_data       (in_data[511:384]),
    .in_credit     (in_credit[15:12]),
    .in_ready      (in_ready[15:12]),
    .req_vector    (req_vector[255:192]),
    .gnt_valid     (gnt_valid[15:12]),
    .gnt_port      (gnt_port[63:48]),
    .dep_valid     (dep_valid[15:12]),
    .dep_data      (dep_data[511:384]),
    .cfg_voq_limit (cfg_voq_limit),
    .evt_drop      (evt_drop[15:12])
  );

  // Scheduler
  logic        select_load;
  logic [15:0] select_valid;
  logic [63:0] select_input;
  logic [15:0] slot_release;

  sched_wavefront u_sched (
    .clk            (clk_core),
    .rst            (rst_core),
    .cfg_priority   (cfg_priority),
    .cfg_fixed      (cfg_fixed),
    .cfg_in_enable  (cfg_in_enable),
    .cfg_out_enable (cfg_out_enable),
    .cfg_eg_limit   (cfg_eg_limit),
    .req_vector     (req_vector),
    .slot_release   (slot_release),
    .gnt_valid      (gnt_valid),
    .gnt_port       (gnt_port),
    .select_load    (select_load),
    .select_valid   (select_valid),
    .select_input   (select_input)
  );

  // Crossbar
  logic [15:0]  word_valid;
  logic [511:0] word_data;

  xbar u_xbar (
    .clk         (clk_core),
    .rst         (rst_core),
    .dep_valid   (dep_valid),
    .dep_data    (dep_data),
    .select_load (select_load),
    .grant_valid (select_valid),
    .grant_input (select_input),
    .word_valid  (word_valid),
    .word_data   (word_data)
  );

  // Egress FIFOs, one per output
  for (genvar port = 0; port < 16; port++) begin : g_egress
    egress u_egress (
      .clk          (clk_core),
      .rst          (rst_core),
      .word_valid   (word_valid[port]),
      .word_data    (word_data[32*port +: 32]),
      .eg_credit    (eg_credit[port]),
      .eg_valid     (eg_valid[port]),
      .eg_sop       (eg_sop[port]),
      .eg_eop       (eg_eop[port]),
      .eg_data      (eg_data[32*port +: 32]),
      .eg_ready     (eg_ready[port]),
      .slot_release (slot_release[port])
    );
  end

endmodule
