// Louvar-SCH PLL, ports only (black box for synthesis and layout)
module louvar_pll (
  input  wire       ref_clk,
  input  wire       reset,
  input  wire [3:0] refdiv,
  input  wire [7:0] fbdiv,
  input  wire [1:0] bandwidth,
  output wire       clk_out,
  output wire       lock
);
endmodule
