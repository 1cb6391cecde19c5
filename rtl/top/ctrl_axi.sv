// AXI4-Lite slave. AW and W are held separately and a write executes in the cycle
// after both are held. A read executes in the cycle after its address is taken,
// from a registered address, and reads the old value of a register that a write
// changes on the same edge. After a relock write the slave takes no new
// transaction and asks for the relock once every response has been taken.
//
// live is high once the AXI domain has taken a clocked reset since rst_n. Until
// then the slave's flops may hold their power-up values, so its ready and valid
// outputs, its handshakes and its write execution are all qualified by live.

module ctrl_axi (
  input  logic        clk,
  input  logic        rst,
  input  logic        live,

  input  logic        axi_awvalid,
  input  logic [9:0]  axi_awaddr,
  output logic        axi_awready,
  input  logic        axi_wvalid,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_wready,
  output logic        axi_bvalid,
  output logic [1:0]  axi_bresp,
  input  logic        axi_bready,
  input  logic        axi_arvalid,
  input  logic [9:0]  axi_araddr,
  output logic        axi_arready,
  output logic        axi_rvalid,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  input  logic        axi_rready,

  output logic        wr_en,
  output logic [9:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic [3:0]  wr_strb,
  input  logic        wr_error,
  input  logic        wr_relock,
  output logic [9:0]  rd_addr,
  input  logic [31:0] rd_data,
  input  logic        rd_error,
  output logic        relock_go
);

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic aw_held;
  logic w_held;
  logic aw_held_next;
  logic w_held_next;
  logic read_held;
  logic bvalid_next;
  logic rvalid_next;
  logic write_error;
  logic read_error;
  logic relock_hold;
  logic relock_hold_next;
  logic relock_sent;
  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic bvalid_q;
  logic rvalid_q;

  // Ready and valid outputs, low until the AXI domain is live
  assign axi_awready = awready_q & live;
  assign axi_wready = wready_q & live;
  assign axi_arready = arready_q & live;
  assign axi_bvalid = bvalid_q & live;
  assign axi_rvalid = rvalid_q & live;

  assign aw_take = axi_awvalid & axi_awready;
  assign w_take = axi_wvalid & axi_wready;
  assign ar_take = axi_arvalid & axi_arready;

  assign wr_en = aw_held & w_held & live;

  // Next state of the channels
  assign aw_held_next = aw_take | (aw_held & ~wr_en);
  assign w_held_next = w_take | (w_held & ~wr_en);
  assign bvalid_next = wr_en | (axi_bvalid & ~axi_bready);
  assign rvalid_next = read_held | (axi_rvalid & ~axi_rready);
  assign relock_hold_next = relock_hold | (wr_en & wr_relock);

  // Relock after the last response
  assign relock_go = relock_hold & ~relock_sent & ~axi_bvalid & ~read_held & ~axi_rvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      read_held <= 1'b0;
      bvalid_q <= 1'b0;
      write_error <= 1'b0;
      rvalid_q <= 1'b0;
      axi_rdata <= 32'd0;
      read_error <= 1'b0;
      relock_hold <= 1'b0;
      relock_sent <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      awready_q <= ~aw_held_next & ~bvalid_next & ~relock_hold_next;
      wready_q <= ~w_held_next & ~bvalid_next & ~relock_hold_next;
      arready_q <= ~ar_take & ~rvalid_next & ~relock_hold_next;
      read_held <= ar_take;
      bvalid_q <= bvalid_next;
      rvalid_q <= rvalid_next;
      relock_hold <= relock_hold_next;
      relock_sent <= relock_sent | relock_go;
      if (wr_en) begin
        write_error <= wr_error;
      end
      if (read_held) begin
        axi_rdata <= rd_data;
        read_error <= rd_error;
      end
    end
  end

  // Held address and data
  always_ff @(posedge clk) begin
    if (aw_take) begin
      wr_addr <= axi_awaddr;
    end
    if (w_take) begin
      wr_data <= axi_wdata;
      wr_strb <= axi_wstrb;
    end
    if (ar_take) begin
      rd_addr <= axi_araddr;
    end
  end

  // SLVERR is 2'b10, OKAY 2'b00
  assign axi_bresp = {write_error, 1'b0};
  assign axi_rresp = {read_error, 1'b0};

endmodule
