// Clock multiplexer, mapped to one cell by the flow

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  assign clk_out = select ? clk1 : clk0;

endmodule
