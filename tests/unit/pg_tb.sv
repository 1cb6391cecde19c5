// Unit testbench of the port group

`timescale 1ns/1ps

module pg_tb;
  import louvar_pkg::*;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [3:0]   in_valid = '0;
  logic [3:0]   in_sop = '0;
  logic [3:0]   in_eop = '0;
  logic [127:0] in_data = '0;
  logic [3:0]   in_credit;
  logic [3:0]   in_ready;
  logic [63:0]  req_vector;
  logic [3:0]   gnt_valid = '0;
  logic [15:0]  gnt_port = '0;
  logic [3:0]   dep_valid;
  logic [127:0] dep_data;
  logic [6:0]   cfg_voq_limit = VOQ_LIMIT_DEFAULT;
  logic [3:0]   evt_drop;
  logic [7:0]   scan_out;

  louvar_pg dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_sop        (in_sop),
    .in_eop        (in_eop),
    .in_data       (in_data),
    .in_credit     (in_credit),
    .in_ready      (in_ready),
    .req_vector    (req_vector),
    .gnt_valid     (gnt_valid),
    .gnt_port      (gnt_port),
    .dep_valid     (dep_valid),
    .dep_data      (dep_data),
    .cfg_voq_limit (cfg_voq_limit),
    .evt_drop      (evt_drop)
  );

  always #0.588 clk = ~clk;

  // One entry per cycle on one port's ingress pins
  typedef struct {
    logic        valid;
    logic        sop;
    logic        eop;
    logic [31:0] data;
    bit          needs_credit;
    int          drops;
    int          cell_id;
  } word_t;

  typedef struct {
    int     cell_id;
    longint ready;
  } queued_t;

  word_t        stream [4][$];
  queued_t      voq_model [4][16][$];
  logic [511:0] cells [int];
  int           next_cell = 0;

  logic [31:0]  expect_word [longint];
  int           grant_plan [longint];
  int           request_delta [longint];
  int           request_count [4][16];

  longint       cycle = 0;
  longint       last_grant [4];
  longint       check_from = 0;
  int           credits [4];
  int           drops_expected [4];
  int           drops_seen [4];
  int           voq_limit_model = int'(VOQ_LIMIT_DEFAULT);
  bit           random_grants = 1'b0;
  int           passed = 0;
  int           failed = 0;
  int           reads_met_writes = 0;
  int           double_frees = 0;
  int           departed = 0;
  int           limit_drops = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Cells held in a port's queues, not yet granted
  function automatic int held(input int port);
    int total = 0;
    for (int o = 0; o < 16; o++) begin
      total += voq_model[port][o].size();
    end
    return total;
  endfunction

  function automatic longint port_key(input longint at, input int port);
    return at * 4 + longint'(port);
  endfunction

  // Grant of the head cell of one queue, with the words it must produce
  task automatic issue_grant(input int port, input int voq);
    queued_t head;
    logic [511:0] bits;
    head = voq_model[port][voq].pop_front();
    bits = cells[head.cell_id];
    gnt_valid[port] = 1'b1;
    gnt_port[4*port +: 4] = 4'(voq);
    departed++;
    last_grant[port] = cycle;
    for (int w = 0; w < 16; w++) begin
      expect_word[port_key(cycle + 4 + longint'(w), port)] = bits[32*w +: 32];
    end
    request_delta[(cycle + 2) * 64 + longint'(16 * port) + longint'(voq)] -= 1;
  endtask

  // Pins are sampled and driven once a cycle, at the falling edge
  always @(negedge clk) begin
    // outputs of this cycle
    for (int p = 0; p < 4; p++) begin
      automatic longint key = port_key(cycle, p);
      if (cycle >= check_from) begin
        if (expect_word.exists(key)) begin
          check(dep_valid[p] === 1'b1, $sformatf("port %0d dep_valid low in a departure", p));
          check(dep_data[32*p +: 32] === expect_word[key],
                $sformatf("port %0d dep_data %h, expected %h", p, dep_data[32*p +: 32], expect_word[key]));
          expect_word.delete(key);
        end else if (dep_valid[p] !== 1'b0) begin
          check(1'b0, $sformatf("port %0d dep_valid high outside a departure", p));
        end
        if (in_credit[p] === 1'b1) begin
          credits[p]++;
          if (in_ready[p] !== 1'b1) begin
            check(1'b0, $sformatf("port %0d credit while not ready", p));
          end
          if (credits[p] > CELLS) begin
            check(1'b0, $sformatf("port %0d holds %0d credits", p, credits[p]));
          end
        end
        if (evt_drop[p] === 1'b1) begin
          drops_seen[p]++;
        end
      end
      for (int o = 0; o < 16; o++) begin
        automatic longint request_key = cycle * 64 + longint'(16 * p) + longint'(o);
        if (request_delta.exists(request_key)) begin
          request_count[p][o] += request_delta[request_key];
          request_delta.delete(request_key);
        end
        if (cycle >= check_from && req_vector[16*p + o] !== (request_count[p][o] != 0)) begin
          check(1'b0, $sformatf("port %0d req_vector bit %0d is %b", p, o, req_vector[16*p + o]));
        end
      end
    end

    // ingress words
    for (int p = 0; p < 4; p++) begin
      word_t word;
      in_valid[p] = 1'b0;
      in_sop[p] = 1'b0;
      in_eop[p] = 1'b0;
      in_data[32*p +: 32] = $urandom();
      if (stream[p].size() != 0 && (!stream[p][0].needs_credit || credits[p] > 0)) begin
        word = stream[p].pop_front();
        if (word.needs_credit) begin
          credits[p]--;
        end
        in_valid[p] = word.valid;
        in_sop[p] = word.sop;
        in_eop[p] = word.eop;
        in_data[32*p +: 32] = word.data;
        drops_expected[p] += word.drops;
        if (word.cell_id >= 0) begin
          automatic int voq = int'(cells[word.cell_id][3:0]);
          if (voq_model[p][voq].size() < voq_limit_model) begin
            queued_t entry;
            entry.cell_id = word.cell_id;
            entry.ready = cycle + 3;
            voq_model[p][voq].push_back(entry);
            request_delta[(cycle + 2) * 64 + longint'(16 * p) + longint'(voq)] += 1;
          end else begin
            drops_expected[p]++;
            limit_drops++;
          end
        end
      end
    end

    // grants
    gnt_valid = '0;
    gnt_port = 16'($urandom());
    for (int p = 0; p < 4; p++) begin
      automatic longint key = port_key(cycle, p);
      if (grant_plan.exists(key)) begin
        automatic int voq = grant_plan[key];
        grant_plan.delete(key);
        check(voq_model[p][voq].size() != 0 && voq_model[p][voq][0].ready <= cycle,
              $sformatf("port %0d planned grant to empty queue %0d", p, voq));
        check(cycle - last_grant[p] >= 16, "planned grants closer than one epoch");
        if (voq_model[p][voq].size() != 0) begin
          issue_grant(p, voq);
        end
      end else if (random_grants && cycle - last_grant[p] >= (p == 0 ? 40 : 16) && $urandom_range(3) != 0) begin
        automatic int first = $urandom_range(15);
        for (int i = 0; i < 16; i++) begin
          automatic int voq = (first + i) % 16;
          if (voq_model[p][voq].size() != 0 && voq_model[p][voq][0].ready <= cycle) begin
            issue_grant(p, voq);
            break;
          end
        end
      end
    end
  end

  // Probes that show the hazards were reached
  always @(posedge clk) begin
    if (!rst && dut.g_port[0].u_port.sram_read && dut.g_port[0].u_port.u_ingress.row_pending_q) begin
      reads_met_writes++;
    end
    if (!rst && dut.g_port[2].u_port.departure_free_valid && dut.g_port[2].u_port.drop_free_valid) begin
      double_frees++;
    end
  end

  // Stream builders
  function automatic word_t make_word(input logic valid, input logic sop, input logic eop,
                                      input logic [31:0] data);
    word_t word;
    word.valid = valid;
    word.sop = sop;
    word.eop = eop;
    word.data = data;
    word.needs_credit = valid & sop;
    word.drops = 0;
    word.cell_id = -1;
    return word;
  endfunction

  function automatic int new_cell(input int voq);
    logic [511:0] bits;
    for (int w = 0; w < 16; w++) begin
      bits[32*w +: 32] = $urandom();
    end
    bits[3:0] = 4'(voq);
    cells[next_cell] = bits;
    next_cell++;
    return next_cell - 1;
  endfunction

  // A well-formed cell, with idle cycles inside it when gaps is set
  task automatic send_cell(input int port, input int voq, input bit gaps = 1'b0);
    int id = new_cell(voq);
    for (int w = 0; w < 16; w++) begin
      word_t word = make_word(1'b1, w == 0, w == 15, cells[id][32*w +: 32]);
      if (w == 15) begin
        word.cell_id = id;
      end
      if (gaps && w != 0 && $urandom_range(3) == 0) begin
        stream[port].push_back(make_word(1'b0, 1'b0, 1'b0, 32'h0));
      end
      stream[port].push_back(word);
    end
  endtask

  // A cell that ends early, after length words
  task automatic send_short(input int port, input int length);
    for (int w = 0; w < length; w++) begin
      word_t word = make_word(1'b1, w == 0, w == length - 1, $urandom());
      if (w == length - 1) begin
        word.drops = 1;
      end
      stream[port].push_back(word);
    end
  endtask

  // A cell of 16 + extra words; it is dropped at word 15
  task automatic send_long(input int port, input int extra);
    for (int w = 0; w < 16 + extra; w++) begin
      word_t word = make_word(1'b1, w == 0, w == 15 + extra, $urandom());
      if (w == 15) begin
        word.drops = 1;
      end
      stream[port].push_back(word);
    end
  endtask

  // Words without a start of cell
  task automatic send_stray(input int port, input int length);
    for (int w = 0; w < length; w++) begin
      word_t word = make_word(1'b1, 1'b0, w == length - 1, $urandom());
      if (w == 0) begin
        word.drops = 1;
      end
      stream[port].push_back(word);
    end
  endtask

  // An open cell of length words cut by the start of a new cell
  task automatic send_restart(input int port, input int length, input int voq, input bit single);
    for (int w = 0; w < length; w++) begin
      stream[port].push_back(make_word(1'b1, w == 0, 1'b0, $urandom()));
    end
    if (single) begin
      word_t word = make_word(1'b1, 1'b1, 1'b1, $urandom());
      word.drops = 2;
      stream[port].push_back(word);
    end else begin
      int first = stream[port].size();
      send_cell(port, voq);
      stream[port][first].drops = 1;
    end
  endtask

  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) tick();
  endtask

  function automatic bit quiet();
    for (int p = 0; p < 4; p++) begin
      if (stream[p].size() != 0) begin
        return 1'b0;
      end
    end
    return expect_word.size() == 0 && grant_plan.size() == 0;
  endfunction

  // Credits and drops balance once traffic has stopped
  task automatic settle(input string label);
    while (!quiet()) begin
      tick();
    end
    wait_cycles(CELLS + 24);
    for (int p = 0; p < 4; p++) begin
      check(credits[p] + held(p) == CELLS,
            $sformatf("%s: port %0d holds %0d credits and %0d cells", label, p, credits[p], held(p)));
      check(drops_seen[p] == drops_expected[p],
            $sformatf("%s: port %0d saw %0d drops, expected %0d", label, p, drops_seen[p], drops_expected[p]));
    end
  endtask

  // Grants for every held cell, one per port per epoch, starting at first
  task automatic grant_everything(input longint first);
    for (int p = 0; p < 4; p++) begin
      longint at = first;
      int remaining [16];
      for (int o = 0; o < 16; o++) begin
        remaining[o] = voq_model[p][o].size();
      end
      for (int round = 0; round < CELLS; round++) begin
        for (int o = 0; o < 16; o++) begin
          int voq = (o + p + round) % 16;
          if (remaining[voq] != 0) begin
            grant_plan[port_key(at, p)] = voq;
            remaining[voq]--;
            at += 16;
          end
        end
      end
    end
  endtask

  // Every slot taken, then cells sent without a credit, then all granted
  task automatic fill_and_drain(input string label);
    set_limit(127);
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < CELLS; k++) begin
        send_cell(p, (p + k) % 2);
      end
    end
    settle(label);
    for (int p = 0; p < 4; p++) begin
      check(held(p) == CELLS, $sformatf("%s: port %0d holds %0d cells", label, p, held(p)));
    end
    send_cell(2, 3);
    stream[2][0].needs_credit = 1'b0;
    stream[2][15].cell_id = -1;
    stream[2][15].drops = 1;
    send_short(2, 1);
    stream[2][16].needs_credit = 1'b0;
    settle({label, ", no credit"});
    grant_everything(cycle + 7);
    settle({label, " departed"});
  endtask

  task automatic set_limit(input int limit);
    cfg_voq_limit = 7'(limit);
    voq_limit_model = limit > CELLS ? CELLS : limit;
    wait_cycles(6);
  endtask

  task automatic apply_reset(input int length);
    rst = 1'b1;
    check_from = cycle + longint'(length) + 4;
    wait_cycles(length);
    for (int p = 0; p < 4; p++) begin
      stream[p].delete();
      for (int o = 0; o < 16; o++) begin
        voq_model[p][o].delete();
        request_count[p][o] = 0;
      end
      credits[p] = 0;
      drops_seen[p] = 0;
      drops_expected[p] = 0;
      last_grant[p] = -100;
    end
    expect_word.delete();
    grant_plan.delete();
    request_delta.delete();
    wait_cycles(3);
    for (int p = 0; p < 4; p++) begin
      check(in_ready[p] === 1'b0 && in_credit[p] === 1'b0 && dep_valid[p] === 1'b0,
            $sformatf("port %0d ready, credit or departure during reset", p));
    end
    check(req_vector === '0, "requests during reset");
    rst = 1'b0;
  endtask

  initial begin
    #60000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int seed;
    seed = 7;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int p = 0; p < 4; p++) begin
      last_grant[p] = -100;
    end

    // Reset and the first credits
    wait_cycles(2);
    apply_reset(8);
    tick();
    check(in_ready === 4'hF, "in_ready after reset");
    wait_cycles(CELLS + 8);
    for (int p = 0; p < 4; p++) begin
      check(credits[p] == CELLS, $sformatf("port %0d got %0d credits after reset", p, credits[p]));
    end

    // Cells on all ports, granted in the same cycles
    for (int k = 0; k < 6; k++) begin
      for (int p = 0; p < 4; p++) begin
        send_cell(p, (3 * p + 5 * k) % 16, k == 3);
        send_cell(p, 15 - p, 1'b0);
      end
    end
    settle("queued");
    grant_everything((cycle + 16) & ~longint'(15));
    settle("departed");

    // Malformed cells, then good ones behind them
    send_short(0, 7);
    send_short(0, 1);
    send_cell(0, 9);
    send_long(1, 5);
    send_cell(1, 9);
    send_stray(2, 4);
    send_stray(2, 1);
    send_cell(2, 9);
    send_restart(3, 6, 9, 1'b0);
    send_restart(3, 2, 9, 1'b1);
    send_restart(3, 1, 9, 1'b1);
    send_cell(3, 9, 1'b1);
    settle("malformed");
    grant_everything(cycle + 5);
    settle("malformed departed");

    // Queue limit
    set_limit(3);
    for (int k = 0; k < 5; k++) begin
      for (int p = 0; p < 4; p++) begin
        send_cell(p, 7);
      end
    end
    settle("limit 3");
    grant_everything(cycle + 3);
    settle("limit 3 departed");
    set_limit(0);
    send_cell(1, 2);
    settle("limit 0");
    fill_and_drain("full");

    // A limit drop and a departure freeing slots in the same cycle
    set_limit(1);
    for (int d = 0; d < 7; d++) begin
      longint start;
      send_cell(2, 5);
      send_cell(2, 4);
      settle("same cycle setup");
      tick();
      start = cycle;
      send_cell(2, 4);
      grant_plan[port_key(start + longint'(d), 2)] = 5;
      settle($sformatf("same cycle offset %0d", d - 3));
      grant_everything(cycle + 2);
      settle("same cycle drained");
    end
    fill_and_drain("full after double frees");

    // A grant near the last word of a cell that meets the queue limit
    set_limit(2);
    for (int d = 0; d < 6; d++) begin
      longint start;
      send_cell(1, 6);
      send_cell(1, 6);
      settle("limit boundary setup");
      tick();
      start = cycle;
      send_cell(1, 6);
      grant_plan[port_key(start + 12 + longint'(d), 1)] = 6;
      settle($sformatf("grant %0d cycles from the last word", d - 3));
      grant_everything(cycle + 2);
      settle("limit boundary drained");
    end

    // Random traffic with random grants
    set_limit(5);
    random_grants = 1'b1;
    for (int n = 0; n < 3000; n++) begin
      for (int p = 0; p < 4; p++) begin
        if (stream[p].size() < 4) begin
          automatic int choice = $urandom_range(19);
          automatic int voq = p == 0 ? $urandom_range(2) : $urandom_range(15);
          if (choice == 0) begin
            send_short(p, $urandom_range(1, 15));
          end else if (choice == 1) begin
            send_long(p, $urandom_range(1, 4));
          end else if (choice == 2) begin
            send_stray(p, $urandom_range(1, 3));
          end else if (choice == 3) begin
            send_restart(p, $urandom_range(1, 14), voq, $urandom_range(1) == 1);
          end else begin
            send_cell(p, voq, choice < 8);
          end
        end
      end
      tick();
    end
    random_grants = 1'b0;
    settle("random");
    grant_everything(cycle + 1);
    settle("random drained");
    fill_and_drain("full after random traffic");
    set_limit(int'(VOQ_LIMIT_DEFAULT));
    check(reads_met_writes > 0, "no row waited for a read");
    check(double_frees > 0, "no drop and departure freed slots in one cycle");

    // Reset in mid-traffic, then a cell at the first credit
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 4; p++) begin
        send_cell(p, k + p);
      end
    end
    wait_cycles(40);
    for (int p = 0; p < 4; p++) begin
      grant_plan[port_key(cycle + 2, p)] = p;
    end
    wait_cycles(9);
    apply_reset(3);
    for (int p = 0; p < 4; p++) begin
      send_cell(p, 11);
    end
    tick();
    settle("after reset");
    for (int p = 0; p < 4; p++) begin
      check(held(p) == 1, $sformatf("port %0d lost its first cell after reset", p));
    end
    grant_everything(cycle + 1);
    settle("after reset departed");

    $display("%0d cells granted, %0d dropped at the queue limit, %0d rows held for a read, %0d double frees",
             departed, limit_drops, reads_met_writes, double_frees);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
