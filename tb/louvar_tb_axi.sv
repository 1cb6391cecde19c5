`timescale 1ns/1ps

// AXI4-Lite master on the forwarded axi_clk, one task per channel
module louvar_tb_axi (
  input  logic        clk,
  output logic        awvalid,
  output logic [11:0] awaddr,
  input  logic        awready,
  output logic        wvalid,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        wready,
  input  logic        bvalid,
  input  logic [1:0]  bresp,
  output logic        bready,
  output logic        arvalid,
  output logic [11:0] araddr,
  input  logic        arready,
  input  logic        rvalid,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  output logic        rready
);

  localparam int TIMEOUT = 4000;

  longint count = 0;
  bit aw_busy = 0;
  bit w_busy = 0;
  bit b_busy = 0;
  bit ar_busy = 0;
  bit r_busy = 0;

  // Handshake cycles of the last transfer on each channel
  longint aw_when = 0;
  longint w_when = 0;
  longint b_when = 0;
  longint ar_when = 0;
  longint r_when = 0;

  initial begin
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready = 0;
    arvalid = 0;
    araddr = '0;
    rready = 0;
  end

  always @(posedge clk) begin
    count <= count + 1;
  end

  // Inputs are sampled just after the falling edge, once the drive has settled,
  // so that a ready that follows valid through logic is seen in the same cycle.
  task automatic settle();
    #0.001;
  endtask

  // Wait for the cycle in which to start: now = 1 starts in the current one
  task automatic start(bit now, int delay);
    int wait_cycles;
    wait_cycles = now ? delay : delay + 1;
    repeat (wait_cycles) @(negedge clk);
  endtask

  task automatic fail(string text);
    louvar_tb.scoreboard.fail($sformatf("AXI: %s", text));
  endtask

  // A valid or ready falls in the cycle after its transfer unless a new
  // transfer on that channel has already taken it up.
  always @(negedge clk) begin
    if (!aw_busy) awvalid = 0;
    if (!w_busy) wvalid = 0;
    if (!b_busy) bready = 0;
    if (!ar_busy) arvalid = 0;
    if (!r_busy) rready = 0;
  end

  // Channels
  task automatic aw(input logic [11:0] addr, input bit now = 0, input int delay = 0);
    int cycles;
    aw_busy = 1;
    start(now, delay);
    awvalid = 1;
    awaddr = addr;
    cycles = 0;
    settle();
    while (!awready) begin
      if (++cycles > TIMEOUT) begin
        fail($sformatf("awready never came for address %03h", addr));
        break;
      end
      @(negedge clk);
      settle();
    end
    aw_when = count;
    aw_busy = 0;
  endtask

  task automatic w(input logic [31:0] data, input logic [3:0] strb = 4'hf, input bit now = 0, input int delay = 0);
    int cycles;
    w_busy = 1;
    start(now, delay);
    wvalid = 1;
    wdata = data;
    wstrb = strb;
    cycles = 0;
    settle();
    while (!wready) begin
      if (++cycles > TIMEOUT) begin
        fail("wready never came");
        break;
      end
      @(negedge clk);
      settle();
    end
    w_when = count;
    w_busy = 0;
  endtask

  // bready is held low for hold cycles after bvalid first shows, and bvalid
  // and bresp must stay put while it is.
  task automatic b(output logic [1:0] resp, input int hold = 0);
    int cycles;
    int shown;
    logic [1:0] first_resp;
    b_busy = 1;
    @(negedge clk);
    bready = (hold == 0);
    cycles = 0;
    shown = 0;
    first_resp = 'x;
    settle();
    while (!(bvalid && bready)) begin
      if (bvalid) begin
        if (shown == 0) begin
          first_resp = bresp;
        end
        else if (bresp !== first_resp) begin
          fail("bresp changed while bvalid waited for bready");
        end
        shown++;
      end
      else if (shown > 0) begin
        fail("bvalid fell before bready took it");
        shown = 0;
      end
      if (++cycles > TIMEOUT) begin
        fail("bvalid never came");
        break;
      end
      @(negedge clk);
      bready = (shown >= hold);
      settle();
    end
    if (shown > 0 && bresp !== first_resp) begin
      fail("bresp changed while bvalid waited for bready");
    end
    resp = bresp;
    b_when = count;
    b_busy = 0;
  endtask

  task automatic ar(input logic [11:0] addr, input bit now = 0, input int delay = 0);
    int cycles;
    ar_busy = 1;
    start(now, delay);
    arvalid = 1;
    araddr = addr;
    cycles = 0;
    settle();
    while (!arready) begin
      if (++cycles > TIMEOUT) begin
        fail($sformatf("arready never came for address %03h", addr));
        break;
      end
      @(negedge clk);
      settle();
    end
    ar_when = count;
    ar_busy = 0;
  endtask

  task automatic r(output logic [31:0] data, output logic [1:0] resp, input int hold = 0);
    int cycles;
    int shown;
    logic [31:0] first_data;
    logic [1:0] first_resp;
    r_busy = 1;
    @(negedge clk);
    rready = (hold == 0);
    cycles = 0;
    shown = 0;
    first_data = 'x;
    first_resp = 'x;
    settle();
    while (!(rvalid && rready)) begin
      if (rvalid) begin
        if (shown == 0) begin
          first_data = rdata;
          first_resp = rresp;
        end
        else if (rdata !== first_data || rresp !== first_resp) begin
          fail("rdata or rresp changed while rvalid waited for rready");
        end
        shown++;
      end
      else if (shown > 0) begin
        fail("rvalid fell before rready took it");
        shown = 0;
      end
      if (++cycles > TIMEOUT) begin
        fail("rvalid never came");
        break;
      end
      @(negedge clk);
      rready = (shown >= hold);
      settle();
    end
    if (shown > 0 && (rdata !== first_data || rresp !== first_resp)) begin
      fail("rdata or rresp changed while rvalid waited for rready");
    end
    data = rdata;
    resp = rresp;
    r_when = count;
    r_busy = 0;
  endtask

  // Responses left waiting
  // The ready stays low after the valid shows, until take_now raises it at
  // any time, even between edges and while the bus reset is asserted, which
  // AXI allows for BREADY and RREADY. It stays high until let_go.
  task automatic write_unanswered(input logic [11:0] addr, input logic [31:0] data);
    int cycles;
    fork
      aw(addr);
      w(data);
    join
    b_busy = 1;
    bready = 0;
    cycles = 0;
    @(negedge clk);
    settle();
    while (!bvalid) begin
      if (++cycles > TIMEOUT) begin
        fail($sformatf("bvalid never came for the write to %03h", addr));
        break;
      end
      @(negedge clk);
      settle();
    end
  endtask

  task automatic read_unanswered(input logic [11:0] addr);
    int cycles;
    ar(addr);
    r_busy = 1;
    rready = 0;
    cycles = 0;
    @(negedge clk);
    settle();
    while (!rvalid) begin
      if (++cycles > TIMEOUT) begin
        fail($sformatf("rvalid never came for the read of %03h", addr));
        break;
      end
      @(negedge clk);
      settle();
    end
  endtask

  task automatic take_now(input bit write_response);
    if (write_response) begin
      bready = 1;
    end
    else begin
      rready = 1;
    end
  endtask

  task automatic let_go();
    b_busy = 0;
    r_busy = 0;
  endtask

  // Whole transfers run in one process per direction, so that callers stay
  // small: Verilator inlines a task at every call.
  bit write_request = 0;
  logic [11:0] write_addr = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strb = '0;
  bit write_now = 0;
  int write_aw_delay = 0;
  int write_w_delay = 0;
  int write_hold = 0;
  logic [1:0] write_resp = '0;

  bit read_request = 0;
  logic [11:0] read_addr = '0;
  bit read_now = 0;
  int read_hold = 0;
  logic [31:0] read_data = '0;
  logic [1:0] read_resp = '0;

  initial begin
    forever begin
      wait (write_request);
      fork
        aw(write_addr, write_now, write_aw_delay);
        w(write_data, write_strb, write_now, write_w_delay);
      join
      b(write_resp, write_hold);
      write_request = 0;
    end
  end

  initial begin
    forever begin
      wait (read_request);
      ar(read_addr, read_now, 0);
      r(read_data, read_resp, read_hold);
      read_request = 0;
    end
  end

  // aw_delay and w_delay set the order of address and data. A transfer can be
  // started and finished apart, so that a read and a write overlap.
  task automatic start_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hf,
                             input bit now = 0, input int aw_delay = 0, input int w_delay = 0, input int hold = 0);
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_now = now;
    write_aw_delay = aw_delay;
    write_w_delay = w_delay;
    write_hold = hold;
    write_request = 1;
  endtask

  task automatic finish_write(output logic [1:0] resp);
    wait (!write_request);
    resp = write_resp;
  endtask

  task automatic start_read(input logic [11:0] addr, input bit now = 0, input int hold = 0);
    read_addr = addr;
    read_now = now;
    read_hold = hold;
    read_request = 1;
  endtask

  task automatic finish_read(output logic [31:0] data, output logic [1:0] resp);
    wait (!read_request);
    data = read_data;
    resp = read_resp;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp,
                       input logic [3:0] strb = 4'hf, input bit now = 0, input int aw_delay = 0,
                       input int w_delay = 0, input int hold = 0);
    start_write(addr, data, strb, now, aw_delay, w_delay, hold);
    finish_write(resp);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                      input bit now = 0, input int hold = 0);
    start_read(addr, now, hold);
    finish_read(data, resp);
  endtask

endmodule
