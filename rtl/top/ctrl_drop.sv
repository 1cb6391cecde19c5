// Per-port drop counters. They run on clk_core, because a one-cycle drop event
// can fall between two clk_axi edges. A clear from the AXI domain lasts two core
// cycles and is cut to its first one here, so that a drop in that cycle leaves
// the counter at one.

module ctrl_drop
  import louvar_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] evt_drop,
  input  logic [15:0] clear,
  input  logic [3:0]  rd_port,
  output logic [15:0] rd_count,
  output logic [15:0] nonzero
);

  logic [15:0] event_q;
  logic [15:0] clear_seen;
  logic [15:0] clear_now;
  logic [15:0] count [PORTS];

  assign clear_now = clear & ~clear_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= 16'd0;
      clear_seen <= 16'd0;
    end else begin
      event_q <= evt_drop;
      clear_seen <= clear;
    end
  end

  // Saturating counters
  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (rst) begin
        count[port] <= 16'd0;
      end else if (clear_now[port]) begin
        count[port] <= {15'd0, event_q[port]};
      end else if (event_q[port] && count[port] != 16'hFFFF) begin
        count[port] <= count[port] + 16'd1;
      end
    end
  end

  // Read over a timed path into the AXI domain
  assign rd_count = count[rd_port];

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      nonzero[port] = |count[port];
    end
  end

endmodule
