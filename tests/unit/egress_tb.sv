// Unit testbench of one egress port, fed with cells at any cycle offset

`timescale 1ns/1ps

module egress_tb;

  import louvar_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.588 clk = ~clk;

  logic        word_valid = 1'b0;
  logic [31:0] word_data = '0;
  logic        eg_credit = 1'b0;
  logic        eg_valid;
  logic        eg_sop;
  logic        eg_eop;
  logic [31:0] eg_data;
  logic        eg_ready;
  logic        slot_release;

  egress u_egress (
    .clk          (clk),
    .rst          (rst),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .eg_credit    (eg_credit),
    .eg_valid     (eg_valid),
    .eg_sop       (eg_sop),
    .eg_eop       (eg_eop),
    .eg_data      (eg_data),
    .eg_ready     (eg_ready),
    .slot_release (slot_release)
  );

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s", message);
      end
    end
  endtask

  function automatic logic [31:0] cell_word(int seq, int w);
    return {8'hc5, 12'(seq), 8'(w), 4'h0};
  endfunction

  // Sender: cells of 16 words, each after a gap of its own. Words change on
  // the rising edge, as from the crossbar's output register, because they
  // reach the register file's pins through logic only.
  int sent = 0;

  task automatic send_cell(int gap);
    repeat (gap) @(posedge clk);
    for (int w = 0; w < WORDS; w++) begin
      word_valid <= 1'b1;
      word_data <= cell_word(sent, w);
      @(posedge clk);
    end
    word_valid <= 1'b0;
    sent++;
  endtask

  // Receiver: checks every word of every cell in order
  int received = 0;
  int word_index = 0;

  always @(negedge clk) begin
    if (!rst && eg_valid) begin
      check(eg_sop == (word_index == 0) && eg_eop == (word_index == WORDS - 1),
            $sformatf("cell %0d word %0d framed with sop %b eop %b", received, word_index, eg_sop, eg_eop));
      check(eg_data == cell_word(received, word_index),
            $sformatf("cell %0d word %0d is %08h, expected %08h", received, word_index, eg_data, cell_word(received, word_index)));
      if (word_index == WORDS - 1) begin
        word_index = 0;
        received++;
      end else begin
        word_index++;
      end
    end
  end

  // Credits: one a cycle, eight in all, then one for each cell that leaves
  int credits_given = 0;

  always @(negedge clk) begin
    eg_credit = 1'b0;
    if (eg_ready && credits_given < received + 8) begin
      eg_credit = 1'b1;
      credits_given++;
    end
  end

  // The crossbar always delivers a cell on a fixed phase of the epoch. Gaps of
  // every length from 0 to 17 cycles move the write pointer off that phase,
  // which the top-level bench cannot do.
  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    for (int gap = 0; gap < 18; gap++) begin
      send_cell(gap);
    end
    for (int k = 0; k < 40; k++) begin
      send_cell(k % 2);
    end
    repeat (2000) @(negedge clk);
    check(received == sent, $sformatf("%0d of %0d cells left the egress", received, sent));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
