// The departure of one port pops the head cell of the granted queue, reads its
// four rows one every four cycles and sends one word a cycle. Word w is on
// dep_data four cycles plus w after gnt_valid is on the pins, and the slot is
// freed in the cycle of the last read.

module pg_departure
  import louvar_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 gnt_valid,
  input  logic [3:0]           gnt_port,
  output logic                 deq_valid,
  output logic [3:0]           deq_voq,
  input  logic [SLOT_BITS-1:0] head_slot,
  output logic                 pop_valid,
  output logic [SLOT_BITS-1:0] pop_slot,
  output logic                 sram_read,
  output logic [7:0]           read_addr,
  input  logic [127:0]         read_data,
  output logic                 free_valid,
  output logic [SLOT_BITS-1:0] free_slot,
  output logic                 dep_valid,
  output logic [31:0]          dep_data
);

  logic                 grant_q;
  logic [3:0]           grant_port_q;
  logic                 reading_q;
  logic [3:0]           step_q;
  logic [SLOT_BITS-1:0] slot_q;
  logic                 capture_q;
  logic [127:0]         row_q;
  logic                 first_row_q;
  logic                 send_start_q;
  logic                 sending_q;
  logic [3:0]           word_q;
  logic                 send;

  // Grant register
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q <= 1'b0;
    end else begin
      grant_q <= gnt_valid;
    end
  end

  always_ff @(posedge clk) begin
    grant_port_q <= gnt_port;
  end

  assign deq_valid = grant_q;
  assign deq_voq = grant_port_q;

  // Row reads at steps 0, 4, 8 and 12
  always_ff @(posedge clk) begin
    if (rst) begin
      reading_q <= 1'b0;
      step_q <= '0;
    end else if (grant_q) begin
      reading_q <= 1'b1;
      step_q <= 4'd1;
    end else if (reading_q) begin
      reading_q <= step_q != 4'd12;
      step_q <= step_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_q) begin
      slot_q <= head_slot;
    end
  end

  assign sram_read = grant_q | (reading_q & (step_q[1:0] == 2'd0));
  assign read_addr = grant_q ? 8'({head_slot, 2'd0}) : 8'({slot_q, step_q[3:2]});
  assign free_valid = reading_q & (step_q == 4'd12);
  assign free_slot = slot_q;
  assign pop_valid = first_row_q;
  assign pop_slot = slot_q;

  // Read data register
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_q <= 1'b0;
      first_row_q <= 1'b0;
      send_start_q <= 1'b0;
    end else begin
      capture_q <= sram_read;
      first_row_q <= grant_q;
      send_start_q <= first_row_q;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_q) begin
      row_q <= read_data;
    end
  end

  // Word serializer and output register
  assign send = send_start_q | sending_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sending_q <= 1'b0;
      word_q <= '0;
      dep_valid <= 1'b0;
    end else begin
      dep_valid <= send;
      if (send) begin
        sending_q <= word_q != 4'd15;
        word_q <= word_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    dep_data <= row_q[32*word_q[1:0] +: 32];
  end

endmodule
