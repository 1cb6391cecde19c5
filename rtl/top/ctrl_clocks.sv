// Clock roots: test clock muxes and the divide-by-2 for clk_axi

module ctrl_clocks (
  input  logic ref_clk,
  input  logic test_clk,
  input  logic test_mode,
  input  logic pll_clk_out,
  input  logic rst_div,
  output logic clk_core,
  output logic clk_axi,
  output logic clk_ref
);

  logic clk_axi_div;

  clock_mux u_mux_core (
    .clk0    (pll_clk_out),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (clk_core)
  );

  // In zero-delay simulation clk_axi rises after the core flops of the same edge
  // have switched, so an AXI flop that samples core data sees the new value where
  // the layout sees the old one. Only the drop counters and CORE_RESET are read
  // that way, and either value is a correct read.
  always_ff @(posedge clk_core) begin
    if (rst_div) begin
      clk_axi_div <= 1'b0;
    end else begin
      clk_axi_div <= ~clk_axi_div;
    end
  end

  clock_mux u_mux_axi (
    .clk0    (clk_axi_div),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (clk_axi)
  );

  clock_mux u_mux_ref (
    .clk0    (ref_clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (clk_ref)
  );

endmodule
