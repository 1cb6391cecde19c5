// Sixteen virtual output queues of one port, kept as linked lists of cell slots.
// A grant takes the head slot at once for the memory address, and the new head
// is read from the next-pointer table one cycle later. This keeps the 16:1 head
// select and the 64:1 pointer read in separate cycles. Grants to one port come
// at least an epoch apart and nothing else reads the head, so the late update is safe.

module pg_queues
  import louvar_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [COUNT_BITS-1:0] limit,
  input  logic                  enq_valid,
  input  logic [3:0]            enq_voq,
  input  logic [SLOT_BITS-1:0]  enq_slot,
  input  logic                  deq_valid,
  input  logic [3:0]            deq_voq,
  output logic [SLOT_BITS-1:0]  head_slot,
  input  logic                  pop_valid,
  input  logic [SLOT_BITS-1:0]  pop_slot,
  output logic [PORTS-1:0]      room,
  output logic [PORTS-1:0]      request
);

  logic [SLOT_BITS-1:0]  next_q [CELLS];
  logic [SLOT_BITS-1:0]  head_q [PORTS];
  logic [SLOT_BITS-1:0]  tail_q [PORTS];
  logic [COUNT_BITS-1:0] count_q [PORTS];

  logic [3:0]            pop_voq_q;
  logic [SLOT_BITS-1:0]  successor;

  logic                  link;
  logic [SLOT_BITS-1:0]  enq_tail;
  logic [PORTS-1:0]      add;
  logic [PORTS-1:0]      remove;
  logic [COUNT_BITS:0]   wide_limit;

  assign head_slot = head_q[deq_voq];
  assign enq_tail = tail_q[enq_voq];
  assign link = enq_valid & request[enq_voq];
  assign successor = next_q[pop_slot];
  assign wide_limit = {1'b0, limit};

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      add[o] = enq_valid & (enq_voq == 4'(o));
      remove[o] = deq_valid & (deq_voq == 4'(o));
    end
  end

  // Next pointers
  always_ff @(posedge clk) begin
    for (int i = 0; i < CELLS; i++) begin
      if (link && enq_tail == SLOT_BITS'(i)) begin
        next_q[i] <= enq_slot;
      end
    end
  end

  // Queue of the popped slot, waiting for its successor
  always_ff @(posedge clk) begin
    if (deq_valid) begin
      pop_voq_q <= deq_voq;
    end
  end

  // Head and tail
  always_ff @(posedge clk) begin
    for (int o = 0; o < PORTS; o++) begin
      if (add[o] && !request[o]) begin
        head_q[o] <= enq_slot;
      end else if (pop_valid && pop_voq_q == 4'(o)) begin
        head_q[o] <= successor;
      end
      if (add[o]) begin
        tail_q[o] <= enq_slot;
      end
    end
  end

  // Counts of cells not yet granted. Room and request are taken from the
  // present count to keep the compare off the adder output.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int o = 0; o < PORTS; o++) begin
        count_q[o] <= '0;
        room[o] <= 1'b0;
        request[o] <= 1'b0;
      end
    end else begin
      for (int o = 0; o < PORTS; o++) begin
        if (add[o] && !remove[o]) begin
          count_q[o] <= count_q[o] + 1'b1;
          room[o] <= (({1'b0, count_q[o]} + 1'b1) < wide_limit);
          request[o] <= 1'b1;
        end else if (remove[o] && !add[o]) begin
          count_q[o] <= count_q[o] - 1'b1;
          room[o] <= ({1'b0, count_q[o]} <= wide_limit);
          request[o] <= (count_q[o] != COUNT_BITS'(1));
        end else begin
          room[o] <= ({1'b0, count_q[o]} < wide_limit);
        end
      end
    end
  end

endmodule
