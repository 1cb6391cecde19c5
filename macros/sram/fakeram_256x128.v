// Behavioural model of the kit macro fakeram_256x128 (single port, 256 x 128)

module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  // Read data is valid only in the cycle after a read. The kit's model shows
  // X after an idle cycle and the old row after a write, so we drive X after
  // both, and no logic can lean on data held from an earlier read.
  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // Sampling edge
  // Every input must change only in the time step of a rising clock edge and
  // stay put until the next one. In a zero-delay simulation a macro clocked on
  // the wrong edge sees its inputs move between its edges. A change is judged
  // at the next edge, because within one time step the simulator may show it
  // before or after the edge that launched it.
  realtime edge_ns = -1.0;
  realtime moved_ns = -1.0;

  always @(ce_in or we_in or addr_in or wd_in) begin
    if ($realtime != edge_ns) begin
      moved_ns = $realtime;
    end
  end

  always @(posedge clk) begin
    if (edge_ns >= 0.0 && moved_ns > edge_ns && moved_ns < $realtime) begin
      $error("fakeram_256x128 %m: inputs changed at %0.3f ns, between the rising clock edges at %0.3f and %0.3f ns",
             moved_ns, edge_ns, $realtime);
    end
    edge_ns = $realtime;
  end

endmodule
