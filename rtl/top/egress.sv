// Egress port. Crossbar words are paired into 64-bit rows of a register-file
// FIFO that holds 16 cells. A cell is started once its first row is stored
// and the egress link layer has granted a credit. Rows are written and read
// at the same rate of one every two cycles, so a started cell never runs dry
// and leaves as 16 consecutive words.

module egress
  import louvar_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        eg_credit,
  output logic        eg_valid,
  output logic        eg_sop,
  output logic        eg_eop,
  output logic [31:0] eg_data,
  output logic        eg_ready,
  output logic        slot_release
);

  // Row assembly
  logic [3:0]  write_word;
  logic [3:0]  write_slot;
  logic [31:0] low_word;
  logic        row_write;
  logic        first_row_write;

  assign row_write = word_valid & write_word[0];
  assign first_row_write = row_write & (write_word[3:1] == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_word <= '0;
      write_slot <= '0;
    end else if (word_valid) begin
      write_word <= write_word + 4'd1;
      if (write_word == 4'(WORDS - 1)) begin
        write_slot <= write_slot + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid & ~write_word[0]) begin
      low_word <= word_data;
    end
  end

  // Cell FIFO
  logic        read_enable;
  logic [6:0]  read_addr;
  logic [63:0] read_data;

  regfile_128x64 u_fifo (
    .clk   (clk),
    .wen   (row_write),
    .waddr ({write_slot, write_word[3:1]}),
    .wdata ({word_data, low_word}),
    .ren   (read_enable),
    .raddr (read_addr),
    .rdata (read_data)
  );

  // Downstream credits
  logic       credit_pulse;
  logic [7:0] credits;
  logic [4:0] cells_stored;
  logic       start;

  // eg_ready rises one cycle after the reset ends, and a pulse in that cycle
  // is ignored, as a pulse in reset is.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pulse <= 1'b0;
    end else begin
      credit_pulse <= eg_credit & eg_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= '0;
    end else if (credit_pulse & ~start & (credits != 8'hFF)) begin
      credits <= credits + 8'd1;
    end else if (start & ~credit_pulse) begin
      credits <= credits - 8'd1;
    end
  end

  // Stored cells not yet started
  always_ff @(posedge clk) begin
    if (rst) begin
      cells_stored <= '0;
    end else if (first_row_write & ~start) begin
      cells_stored <= cells_stored + 5'd1;
    end else if (start & ~first_row_write) begin
      cells_stored <= cells_stored - 5'd1;
    end
  end

  // Read sequence
  logic       sending;
  logic [3:0] read_step;
  logic [3:0] read_slot;
  logic       read_active;

  assign start = ~sending & (cells_stored != 5'd0) & (credits != 8'd0);
  assign read_active = start | sending;
  assign read_enable = read_active & ~read_step[0];
  assign read_addr = {read_slot, read_step[3:1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      sending <= 1'b0;
      read_step <= '0;
      read_slot <= '0;
    end else if (read_active) begin
      sending <= (read_step != 4'(WORDS - 1));
      read_step <= read_step + 4'd1;
      if (read_step == 4'(WORDS - 1)) begin
        read_slot <= read_slot + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_release <= 1'b0;
    end else begin
      slot_release <= sending & (read_step == 4'(WORDS - 2));
    end
  end

  // Output registers
  logic       word_ready;
  logic [3:0] word_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_ready <= 1'b0;
    end else begin
      word_ready <= read_active;
    end
  end

  always_ff @(posedge clk) begin
    word_index <= read_step;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eg_valid <= 1'b0;
      eg_sop <= 1'b0;
      eg_eop <= 1'b0;
      eg_ready <= 1'b0;
    end else begin
      eg_valid <= word_ready;
      eg_sop <= word_ready & (word_index == 4'd0);
      eg_eop <= word_ready & (word_index == 4'(WORDS - 1));
      eg_ready <= 1'b1;
    end
  end

  // The macro holds its read data between reads, so the odd word is taken
  // from the row read two cycles earlier.
  always_ff @(posedge clk) begin
    if (word_index[0]) begin
      eg_data <= read_data[63:32];
    end else begin
      eg_data <= read_data[31:0];
    end
  end

endmodule
