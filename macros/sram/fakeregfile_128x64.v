// Behavioural model of the kit's 128x64 register file, one write and one read port

module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:127];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // A read of the address being written returns the old row, as both
  // edges update through nonblocking assignments.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // Sampling edges
  // Each port's inputs must change only in the time step of a rising edge of
  // its own clock and stay put until the next one, which a port clocked on
  // the wrong edge does not see in a zero-delay simulation. A change is judged
  // at the next edge, as in the SRAM's model.
  realtime write_edge_ns = -1.0;
  realtime write_moved_ns = -1.0;
  realtime read_edge_ns = -1.0;
  realtime read_moved_ns = -1.0;

  always @(wen_in or waddr_in or wdata_in or wmask_in) begin
    if ($realtime != write_edge_ns) begin
      write_moved_ns = $realtime;
    end
  end

  always @(ren_in or raddr_in) begin
    if ($realtime != read_edge_ns) begin
      read_moved_ns = $realtime;
    end
  end

  always @(posedge wclk) begin
    if (write_edge_ns >= 0.0 && write_moved_ns > write_edge_ns && write_moved_ns < $realtime) begin
      $error("fakeregfile_128x64 %m: write inputs changed at %0.3f ns, between the rising wclk edges at %0.3f and %0.3f ns",
             write_moved_ns, write_edge_ns, $realtime);
    end
    write_edge_ns = $realtime;
  end

  always @(posedge rclk) begin
    if (read_edge_ns >= 0.0 && read_moved_ns > read_edge_ns && read_moved_ns < $realtime) begin
      $error("fakeregfile_128x64 %m: read inputs changed at %0.3f ns, between the rising rclk edges at %0.3f and %0.3f ns",
             read_moved_ns, read_edge_ns, $realtime);
    end
    read_edge_ns = $realtime;
  end

endmodule
