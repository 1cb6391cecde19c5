// The ingress of one port checks the framing of each cell, packs four words
// into every memory row and hands a finished cell to its output queue.
// A slot is taken from the free list with the first word, and a dropped cell
// that holds a slot returns it at once with a credit. A row that meets a
// departure read waits one cycle in the row register.

module pg_ingress
  import louvar_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic                 in_ready,
  input  logic                 in_sop,
  input  logic                 in_eop,
  input  logic [31:0]          in_data,
  input  logic                 alloc_valid,
  input  logic [SLOT_BITS-1:0] alloc_slot,
  output logic                 alloc_take,
  output logic                 free_valid,
  output logic [SLOT_BITS-1:0] free_slot,
  output logic [1:0]           credits,
  input  logic [PORTS-1:0]     room,
  output logic                 enq_valid,
  output logic [3:0]           enq_voq,
  output logic [SLOT_BITS-1:0] enq_slot,
  input  logic                 sram_read,
  output logic                 row_write,
  output logic [7:0]           row_addr,
  output logic [127:0]         row_data,
  output logic                 evt_drop
);

  typedef enum logic [1:0] {
    IDLE,
    CELL,
    DISCARD
  } state_t;

  logic                 word_valid_q;
  logic                 word_sop_q;
  logic                 word_eop_q;
  logic [31:0]          word_data_q;

  state_t               state_q;
  state_t               state_next;
  logic [3:0]           word_q;
  logic [SLOT_BITS-1:0] slot_q;
  logic [3:0]           voq_q;
  logic [95:0]          lanes_q;
  logic                 row_pending_q;
  logic                 drop_owed_q;

  logic                 in_cell;
  logic                 start;
  logic                 restart;
  logic                 body;
  logic                 loose;
  logic                 last_word;
  logic                 good_end;
  logic                 limit_drop;
  logic                 bad_end;
  logic                 first_word;
  logic                 row_done;
  logic                 drop_one;
  logic                 drop_two;
  logic [1:0]           lane;

  // Input register
  // in_ready rises one cycle after the reset ends, and a word sent in that
  // cycle is ignored, as a word sent in reset is.
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid_q <= 1'b0;
    end else begin
      word_valid_q <= in_valid & in_ready;
    end
  end

  always_ff @(posedge clk) begin
    word_sop_q <= in_sop;
    word_eop_q <= in_eop;
    word_data_q <= in_data;
  end

  // Word classes
  assign in_cell = state_q == CELL;
  assign start = word_valid_q & word_sop_q & ~in_cell;
  assign restart = word_valid_q & word_sop_q & in_cell;
  assign body = word_valid_q & ~word_sop_q & in_cell;
  assign loose = word_valid_q & ~word_sop_q & ~in_cell;
  assign last_word = word_q == 4'd15;
  assign good_end = body & word_eop_q & last_word;
  assign limit_drop = good_end & ~room[voq_q];
  assign bad_end = body & (word_eop_q ^ last_word);

  assign alloc_take = start & ~word_eop_q & alloc_valid;
  assign first_word = alloc_take | (restart & ~word_eop_q);

  // Enqueue
  assign enq_valid = good_end & room[voq_q];
  assign enq_voq = voq_q;
  assign enq_slot = slot_q;

  // Drops, returned slots and credits
  assign drop_two = restart & word_eop_q;
  assign drop_one = (start & (word_eop_q | ~alloc_valid))
                  | (loose & (state_q == IDLE))
                  | (restart & ~word_eop_q)
                  | limit_drop
                  | bad_end;

  assign free_valid = drop_two | limit_drop | bad_end;
  assign free_slot = slot_q;

  always_comb begin
    if (drop_two) begin
      credits = 2'd2;
    end else if ((start & word_eop_q & alloc_valid) | restart | free_valid) begin
      credits = 2'd1;
    end else begin
      credits = 2'd0;
    end
  end

  // A word with both marks inside an open cell drops two cells. The second
  // pulse goes out one cycle late, and a further one can never be owed because
  // the port must take a new cell without a drop before it can do this again.
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_drop <= 1'b0;
      drop_owed_q <= 1'b0;
    end else begin
      evt_drop <= drop_owed_q | drop_one | drop_two;
      drop_owed_q <= (drop_owed_q & (drop_one | drop_two)) | drop_two;
    end
  end

  // Framing state
  always_comb begin
    state_next = state_q;
    if (start | restart) begin
      if (word_eop_q) begin
        state_next = IDLE;
      end else if (first_word) begin
        state_next = CELL;
      end else begin
        state_next = DISCARD;
      end
    end else if (body) begin
      if (word_eop_q) begin
        state_next = IDLE;
      end else if (last_word) begin
        state_next = DISCARD;
      end
    end else if (loose) begin
      state_next = word_eop_q ? IDLE : DISCARD;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      word_q <= '0;
    end else begin
      state_q <= state_next;
      if (first_word) begin
        word_q <= 4'd1;
      end else if (body) begin
        word_q <= word_q + 4'd1;
      end
    end
  end

  // Cell slot and output
  always_ff @(posedge clk) begin
    if (alloc_take) begin
      slot_q <= alloc_slot;
    end
    if (first_word) begin
      voq_q <= word_data_q[3:0];
    end
  end

  // Row assembly
  assign lane = first_word ? 2'd0 : word_q[1:0];
  assign row_done = body & (word_q[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      if ((first_word | body) && lane == 2'(l)) begin
        lanes_q[32*l +: 32] <= word_data_q;
      end
    end
  end

  // Row register, held one more cycle when the memory is reading
  always_ff @(posedge clk) begin
    if (rst) begin
      row_pending_q <= 1'b0;
    end else begin
      row_pending_q <= row_done | (row_pending_q & sram_read);
    end
  end

  always_ff @(posedge clk) begin
    if (row_done) begin
      row_addr <= 8'({slot_q, word_q[3:2]});
      row_data <= {word_data_q, lanes_q};
    end
  end

  assign row_write = row_pending_q & ~sram_read;

endmodule
