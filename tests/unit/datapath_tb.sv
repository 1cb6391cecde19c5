// Unit testbench of the scheduler, crossbar and egress FIFOs with port group models

`timescale 1ns/1ps

module datapath_tb;

  import louvar_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.588 clk = ~clk;

  // Configuration
  logic [3:0]  cfg_priority = '0;
  logic        cfg_fixed = 1'b0;
  logic [15:0] cfg_in_enable = '1;
  logic [15:0] cfg_out_enable = '1;
  logic [4:0]  cfg_eg_limit = 5'd16;

  // Port group side
  logic [15:0][15:0] req_pins = '0;
  logic [15:0][15:0] req_stage = '0;
  logic [15:0]       dep_valid = '0;
  logic [15:0][31:0] dep_data = '0;
  logic [15:0]       gnt_valid;
  logic [15:0][3:0]  gnt_port;

  // Egress side
  logic [15:0]       eg_credit = '0;
  logic [15:0]       eg_valid;
  logic [15:0]       eg_sop;
  logic [15:0]       eg_eop;
  logic [15:0][31:0] eg_data;
  logic [15:0]       eg_ready;

  // Design under test
  logic              select_load;
  logic [15:0]       select_valid;
  logic [15:0][3:0]  select_input;
  logic [15:0]       slot_release;
  logic [15:0]       word_valid;
  logic [15:0][31:0] word_data;

  sched_wavefront u_sched (
    .clk            (clk),
    .rst            (rst),
    .cfg_priority   (cfg_priority),
    .cfg_fixed      (cfg_fixed),
    .cfg_in_enable  (cfg_in_enable),
    .cfg_out_enable (cfg_out_enable),
    .cfg_eg_limit   (cfg_eg_limit),
    .req_vector     (req_pins),
    .slot_release   (slot_release),
    .gnt_valid      (gnt_valid),
    .gnt_port       (gnt_port),
    .select_load    (select_load),
    .select_valid   (select_valid),
    .select_input   (select_input)
  );

  xbar u_xbar (
    .clk         (clk),
    .rst         (rst),
    .dep_valid   (dep_valid),
    .dep_data    (dep_data),
    .select_load (select_load),
    .grant_valid (select_valid),
    .grant_input (select_input),
    .word_valid  (word_valid),
    .word_data   (word_data)
  );

  for (genvar port = 0; port < 16; port++) begin : g_egress
    egress u_egress (
      .clk          (clk),
      .rst          (rst),
      .word_valid   (word_valid[port]),
      .word_data    (word_data[port]),
      .eg_credit    (eg_credit[port]),
      .eg_valid     (eg_valid[port]),
      .eg_sop       (eg_sop[port]),
      .eg_eop       (eg_eop[port]),
      .eg_data      (eg_data[port]),
      .eg_ready     (eg_ready[port]),
      .slot_release (slot_release[port])
    );
  end

  // Cycle n ends at edge n; blocks on the edge see the values of cycle n
  int cycle = 0;
  int cycles_since_reset = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    cycles_since_reset <= rst ? 0 : cycles_since_reset + 1;
  end

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // Cell words: word w of cell seq from input src to output dst
  function automatic logic [31:0] cell_word(int src, int dst, int seq, int w);
    return {4'(src), 12'(seq), 8'(w), 4'd0, 4'(dst)};
  endfunction

  // Port group model: one queue per VOQ, request pins two cycles behind the
  // counts so that a decrement shows in the third cycle after the grant
  int voq [16][16][$];
  int pending_count [16][16];
  int next_seq [16][16];
  int request_rise [16][16];
  int depart_start [16][$];
  int depart_dst [16][$];
  int depart_seq [16][$];
  int last_depart [16];

  task automatic add_cell(int src, int dst);
    voq[src][dst].push_back(next_seq[src][dst]);
    next_seq[src][dst]++;
    pending_count[src][dst]++;
  endtask

  // Expected cells at each output, in grant order
  int expect_src [16][$];
  int expect_seq [16][$];
  int grant_cycle [16][$];
  int arrival_rise [16][$];
  int cells_delivered = 0;
  int words_delivered [16];
  int latency_min = 1000;
  int latency_max = 0;
  bit measure_latency = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      req_stage <= '0;
      req_pins <= '0;
      dep_valid <= '0;
    end else begin
      for (int src = 0; src < 16; src++) begin
        for (int dst = 0; dst < 16; dst++) begin
          if (gnt_valid[src] && gnt_port[src] == 4'(dst)) begin
            check(voq[src][dst].size() > 0, $sformatf("grant to empty VOQ %0d->%0d", src, dst));
            check(cycle + 4 >= last_depart[src] + 16, $sformatf("grant to input %0d while it departs", src));
            if (voq[src][dst].size() > 0) begin
              last_depart[src] = cycle + 4;
              depart_start[src].push_back(cycle + 4);
              depart_dst[src].push_back(dst);
              depart_seq[src].push_back(voq[src][dst][0]);
              expect_src[dst].push_back(src);
              expect_seq[dst].push_back(voq[src][dst].pop_front());
              grant_cycle[dst].push_back(cycle);
              arrival_rise[dst].push_back(request_rise[src][dst]);
              pending_count[src][dst]--;
            end
          end
        end
      end
      for (int src = 0; src < 16; src++) begin
        for (int dst = 0; dst < 16; dst++) begin
          req_stage[src][dst] <= (pending_count[src][dst] > 0);
          if (req_stage[src][dst] && !req_pins[src][dst]) begin
            request_rise[src][dst] = cycle + 1;
          end
        end
      end
      req_pins <= req_stage;
      for (int src = 0; src < 16; src++) begin
        if (depart_start[src].size() > 0 && cycle + 1 >= depart_start[src][0] + 16) begin
          void'(depart_start[src].pop_front());
          void'(depart_dst[src].pop_front());
          void'(depart_seq[src].pop_front());
        end
        if (depart_start[src].size() > 0 && cycle + 1 >= depart_start[src][0]) begin
          dep_valid[src] <= 1'b1;
          dep_data[src] <= cell_word(src, depart_dst[src][0], depart_seq[src][0], cycle + 1 - depart_start[src][0]);
        end else begin
          dep_valid[src] <= 1'b0;
          dep_data[src] <= $urandom;
        end
      end
    end
  end

  // Egress check: data, framing, grant order and VOQ order
  int          out_word [16];
  int          last_seq [16][16];
  int          credit_model [16];
  logic [15:0] credit_d1;
  logic [15:0] credit_d2;
  logic [15:0] credit_d3;

  // Credit counter mirror, two cycles behind: a cell starts in the cycle
  // before its read data and shows eg_sop two cycles after the start
  always @(posedge clk) begin
    credit_d1 <= eg_credit;
    credit_d2 <= credit_d1;
    credit_d3 <= credit_d2;
  end

  task automatic count_credit(int dst);
    if (eg_valid[dst] && out_word[dst] == 0) begin
      check(credit_model[dst] > 0, $sformatf("cell without credit at output %0d", dst));
    end
    if (credit_d3[dst] && !(eg_valid[dst] && out_word[dst] == 0) && credit_model[dst] < 255) begin
      credit_model[dst]++;
    end else if (!credit_d3[dst] && eg_valid[dst] && out_word[dst] == 0) begin
      credit_model[dst]--;
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      for (int dst = 0; dst < 16; dst++) begin
        credit_model[dst] = 0;
      end
    end else begin
      for (int dst = 0; dst < 16; dst++) begin
        count_credit(dst);
        if (out_word[dst] > 0) begin
          check(eg_valid[dst], $sformatf("gap inside a cell at output %0d", dst));
        end
        if (eg_valid[dst]) begin
          words_delivered[dst]++;
          check(eg_sop[dst] == (out_word[dst] == 0), $sformatf("sop at output %0d word %0d", dst, out_word[dst]));
          check(eg_eop[dst] == (out_word[dst] == 15), $sformatf("eop at output %0d word %0d", dst, out_word[dst]));
          if (expect_src[dst].size() == 0) begin
            check(1'b0, $sformatf("unexpected word at output %0d", dst));
          end else begin
            check(eg_data[dst] == cell_word(expect_src[dst][0], dst, expect_seq[dst][0], out_word[dst]),
                  $sformatf("output %0d word %0d: %h, expected %h", dst, out_word[dst], eg_data[dst],
                  cell_word(expect_src[dst][0], dst, expect_seq[dst][0], out_word[dst])));
            if (out_word[dst] == 0) begin
              check(expect_seq[dst][0] == last_seq[expect_src[dst][0]][dst] + 1,
                    $sformatf("VOQ order %0d->%0d", expect_src[dst][0], dst));
              last_seq[expect_src[dst][0]][dst] = expect_seq[dst][0];
              if (measure_latency) begin
                // Port to port adds two cycles in the port group before its request pin rises
                if (cycle - arrival_rise[dst][0] + 2 < latency_min) begin
                  latency_min = cycle - arrival_rise[dst][0] + 2;
                end
                if (cycle - arrival_rise[dst][0] + 2 > latency_max) begin
                  latency_max = cycle - arrival_rise[dst][0] + 2;
                end
                check(cycle - grant_cycle[dst][0] == 11, $sformatf("grant to egress %0d cycles", cycle - grant_cycle[dst][0]));
              end
            end
            if (out_word[dst] == 15) begin
              void'(expect_src[dst].pop_front());
              void'(expect_seq[dst].pop_front());
              void'(grant_cycle[dst].pop_front());
              void'(arrival_rise[dst].pop_front());
              cells_delivered++;
            end
          end
          out_word[dst] = (out_word[dst] + 1) % 16;
        end else begin
          check(!eg_sop[dst] && !eg_eop[dst], $sformatf("framing without valid at output %0d", dst));
        end
      end
    end
  end

  // Reference wavefront, evaluated at every sample edge from the inputs as
  // the scheduler registers them, and compared with the grants in phase 5
  logic [15:0][15:0] req_seen;
  logic [15:0]       in_enable_d1;
  logic [3:0]        priority_d1;
  logic              fixed_d1;
  logic [15:0]       out_enable_d1;
  logic [15:0]       out_enable_d2;
  logic [4:0]        eg_limit_d1;
  logic [4:0]        eg_limit_d2;
  int                claimed [16];
  int                claimed_d1 [16];
  int                epochs = 0;
  logic [15:0]       lfsr_model;
  logic [15:0]       expect_valid [$];
  logic [15:0][3:0]  expect_port [$];
  int                expect_cycle [$];
  int                grants_total = 0;

  function automatic int limit_of(logic [4:0] value);
    return (value > 5'd16) ? 16 : int'(value);
  endfunction

  always @(posedge clk) begin
    logic [15:0]      row_taken;
    logic [15:0]      col_taken;
    logic [15:0]      ready;
    logic [15:0]      valid;
    logic [15:0][3:0] port;
    int               diag_p;
    int               diag;
    int               dst;
    if (rst) begin
      epochs = 0;
      lfsr_model = LFSR_SEED;
      for (int j = 0; j < 16; j++) begin
        claimed[j] = 0;
        claimed_d1[j] = 0;
      end
      expect_valid.delete();
      expect_port.delete();
      expect_cycle.delete();
    end else begin
      if (cycles_since_reset % 16 == 0) begin
        for (int j = 0; j < 16; j++) begin
          ready[j] = out_enable_d2[j] && (claimed_d1[j] < limit_of(eg_limit_d2));
        end
        if (fixed_d1) begin
          diag_p = int'(priority_d1);
        end else begin
          diag_p = (int'(priority_d1) + epochs + int'(lfsr_model[3:0])) % 16;
        end
        row_taken = '0;
        col_taken = ~ready;
        valid = '0;
        port = '0;
        for (int k = 0; k < 16; k++) begin
          diag = (diag_p + k) % 16;
          for (int i = 0; i < 16; i++) begin
            dst = (diag - i + 16) % 16;
            if (req_seen[i][dst] && in_enable_d1[i] && !row_taken[i] && !col_taken[dst]) begin
              row_taken[i] = 1'b1;
              col_taken[dst] = 1'b1;
              valid[i] = 1'b1;
              port[i] = 4'(dst);
            end
          end
        end
        expect_valid.push_back(valid);
        expect_port.push_back(port);
        expect_cycle.push_back(cycle + 5);
        epochs++;
        if (epochs % 16 == 0) begin
          lfsr_model = {lfsr_model[0] ^ lfsr_model[2] ^ lfsr_model[3] ^ lfsr_model[5], lfsr_model[15:1]};
        end
      end
      if (expect_cycle.size() > 0 && expect_cycle[0] == cycle) begin
        check(gnt_valid == expect_valid[0], $sformatf("grant valid %h, expected %h", gnt_valid, expect_valid[0]));
        for (int i = 0; i < 16; i++) begin
          if (expect_valid[0][i]) begin
            check(gnt_port[i] == expect_port[0][i], $sformatf("input %0d granted %0d, expected %0d", i, gnt_port[i], expect_port[0][i]));
          end
        end
        void'(expect_valid.pop_front());
        void'(expect_port.pop_front());
        void'(expect_cycle.pop_front());
      end else begin
        check(gnt_valid == '0, "grant outside phase 5");
      end
      for (int j = 0; j < 16; j++) begin
        claimed_d1[j] = claimed[j];
      end
      for (int i = 0; i < 16; i++) begin
        if (gnt_valid[i]) begin
          claimed[gnt_port[i]]++;
          grants_total++;
        end
      end
      for (int j = 0; j < 16; j++) begin
        if (slot_release[j]) begin
          claimed[j]--;
        end
        check(claimed[j] <= 16 && claimed[j] >= 0, $sformatf("output %0d claims %0d slots", j, claimed[j]));
      end
    end
    req_seen <= req_pins;
    in_enable_d1 <= cfg_in_enable;
    priority_d1 <= cfg_priority;
    fixed_d1 <= cfg_fixed;
    out_enable_d1 <= cfg_out_enable;
    out_enable_d2 <= out_enable_d1;
    eg_limit_d1 <= cfg_eg_limit;
    eg_limit_d2 <= eg_limit_d1;
  end

  // Credits: every cycle, or a random share of cycles per output
  int credit_percent [16];

  always @(posedge clk) begin
    for (int dst = 0; dst < 16; dst++) begin
      eg_credit[dst] <= ($urandom % 100) < credit_percent[dst];
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit switch_empty();
    for (int dst = 0; dst < 16; dst++) begin
      if (expect_src[dst].size() > 0) begin
        return 1'b0;
      end
      for (int src = 0; src < 16; src++) begin
        if (voq[src][dst].size() > 0) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  task automatic drain(int limit);
    int waited = 0;
    while (!switch_empty() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(40);
    check(switch_empty(), "cells left after drain");
  endtask

  task automatic apply_reset();
    rst <= 1'b1;
    wait_cycles(4);
    for (int src = 0; src < 16; src++) begin
      last_depart[src] = -100;
      depart_start[src].delete();
      depart_dst[src].delete();
      depart_seq[src].delete();
      for (int dst = 0; dst < 16; dst++) begin
        voq[src][dst].delete();
        pending_count[src][dst] = 0;
        next_seq[src][dst] = 1;
        last_seq[src][dst] = 0;
      end
    end
    for (int dst = 0; dst < 16; dst++) begin
      expect_src[dst].delete();
      expect_seq[dst].delete();
      grant_cycle[dst].delete();
      arrival_rise[dst].delete();
      out_word[dst] = 0;
    end
    rst <= 1'b0;
    @(posedge clk);
  endtask

  initial begin
    int start_cycle;
    int window;
    int total_words;
    for (int dst = 0; dst < 16; dst++) begin
      credit_percent[dst] = 100;
    end
    apply_reset();
    @(negedge clk);
    check(eg_ready == '1, "eg_ready in the second cycle after reset");

    // Single cells over every input, output and epoch phase
    measure_latency = 1'b1;
    for (int phase = 0; phase < 16; phase++) begin
      for (int src = 0; src < 16; src++) begin
        while (cycles_since_reset % 16 != phase) begin
          @(posedge clk);
        end
        add_cell(src, (src + phase) % 16);
        drain(200);
        wait_cycles(phase % 5);
      end
    end
    measure_latency = 1'b0;
    $display("latency port to port: %0d to %0d cycles", latency_min, latency_max);
    check(latency_min == 19, $sformatf("best latency %0d", latency_min));
    check(latency_max == 34, $sformatf("worst latency %0d", latency_max));

    // Full load, input i sends its k-th cell to output (i + k) mod 16
    for (int k = 0; k < 96; k++) begin
      for (int src = 0; src < 16; src++) begin
        add_cell(src, (src + k) % 16);
      end
    end
    wait_cycles(64);
    for (int dst = 0; dst < 16; dst++) begin
      words_delivered[dst] = 0;
    end
    window = 16 * 32;
    wait_cycles(window);
    total_words = 0;
    for (int dst = 0; dst < 16; dst++) begin
      total_words += words_delivered[dst];
    end
    $display("full load: %0d words in %0d cycles on 16 outputs", total_words, window);
    check(total_words == 16 * window, "full load below line rate");
    drain(2000);

    // Back-to-back cells to one output from every input in turn
    for (int k = 0; k < 32; k++) begin
      add_cell(k % 16, 7);
      add_cell((k * 5) % 16, 12);
    end
    drain(2000);

    // Random traffic with credit back-pressure, limits and enables
    for (int round = 0; round < 6; round++) begin
      apply_reset();
      for (int dst = 0; dst < 16; dst++) begin
        credit_percent[dst] = (round == 0) ? 100 : int'($urandom % 100);
      end
      cfg_fixed <= (round == 2);
      cfg_priority <= 4'($urandom);
      cfg_eg_limit <= (round == 3) ? 5'd2 : ((round == 4) ? 5'd31 : 5'd16);
      start_cycle = cycle;
      while (cycle < start_cycle + 1500) begin
        @(posedge clk);
        if (($urandom % 100) < 40) begin
          add_cell($urandom % 16, $urandom % 16);
        end
        if (round == 5 && ($urandom % 200) == 0) begin
          cfg_in_enable <= 16'($urandom);
          cfg_out_enable <= 16'($urandom);
        end
      end
      cfg_in_enable <= '1;
      cfg_out_enable <= '1;
      for (int dst = 0; dst < 16; dst++) begin
        credit_percent[dst] = 100;
      end
      drain(20000);
    end

    // Reset in mid traffic, then traffic again from the first cycle after it
    for (int k = 0; k < 40; k++) begin
      add_cell($urandom % 16, $urandom % 16);
    end
    wait_cycles(37);
    apply_reset();
    @(negedge clk);
    check(eg_valid == '0 && gnt_valid == '0, "outputs idle after reset");
    for (int k = 0; k < 40; k++) begin
      add_cell($urandom % 16, $urandom % 16);
    end
    drain(5000);

    $display("%0d cells delivered, %0d grants", cells_delivered, grants_total);
    check(cells_delivered > 3000, "too few cells delivered");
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
    #2000000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
