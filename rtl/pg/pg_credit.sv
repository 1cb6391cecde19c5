// Ingress credits of one port

module pg_credit
  import louvar_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       departure_free,
  input  logic [1:0] drop_credits,
  output logic       in_credit,
  output logic       in_ready
);

  logic [COUNT_BITS-1:0] pending_q;
  logic                  send;

  assign send = in_ready & (pending_q != '0);

  // Every slot is owed as a credit after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= COUNT_BITS'(CELLS);
      in_ready <= 1'b0;
      in_credit <= 1'b0;
    end else begin
      pending_q <= pending_q + COUNT_BITS'(departure_free) + COUNT_BITS'(drop_credits) - COUNT_BITS'(send);
      in_ready <= 1'b1;
      in_credit <= send;
    end
  end

endmodule
