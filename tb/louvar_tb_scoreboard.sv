`timescale 1ns/1ps

// Expected cells per VOQ, check counts and the verdict
module louvar_tb_scoreboard;

  localparam int PORTS = 16;

  // Loops run to this variable rather than to PORTS, so that Verilator does
  // not unroll them into every caller of an inlined task.
  int ports = PORTS;

  // Cell fates
  localparam int GOOD = 0;
  localparam int MAYBE = 1;
  localparam int DROP = 2;

  typedef struct {
    int seq;
    int fate;
    bit losable;
    longint last_cycle;
  } entry_t;

  typedef struct {
    int src;
    int seq;
    longint first_cycle;
  } arrival_t;

  entry_t expected[PORTS][PORTS][$];
  arrival_t arrivals[PORTS][$];

  int passed = 0;
  int failed = 0;
  int printed = 0;
  int received = 0;
  int corrupted = 0;
  int lost_in_reset = 0;
  int maybe_dropped[PORTS];
  int received_count[PORTS][PORTS];
  int latency_max = 0;
  int latency_count = 0;

  initial begin
    for (int i = 0; i < ports; i++) begin
      maybe_dropped[i] = 0;
      for (int j = 0; j < ports; j++) begin
        received_count[i][j] = 0;
      end
    end
  end

  // Payload
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Word 0 carries the destination in [3:0], the source in [7:4] and the
  // sequence number in [23:8], so a cell can be traced from its header alone.
  function automatic logic [31:0] cell_word(int src, int dest, int seq, int word);
    logic [31:0] hash;
    hash = mix({seq[15:0], src[3:0], dest[3:0], word[7:0]});
    if (word == 0) begin
      return {hash[31:24], seq[15:0], src[3:0], dest[3:0]};
    end
    return hash;
  endfunction

  // Reporting
  function automatic void fail(string text);
    failed++;
    if (printed < 40) begin
      $display("FAIL %s", text);
      printed++;
    end
    else if (printed == 40) begin
      $display("FAIL further failures are counted but not printed");
      printed++;
    end
  endfunction

  function automatic void check(bit ok, string text);
    if (ok) begin
      passed++;
      $display("PASS %s", text);
    end
    else begin
      failed++;
      $display("FAIL %s", text);
    end
  endfunction

  function automatic void report();
    if (passed + failed == 0) begin
      fail("the run made no checks");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
  endfunction

  // Expectations
  function automatic void add(int src, int dest, int seq, int fate, longint cycle);
    entry_t entry;
    entry.seq = seq;
    entry.fate = fate;
    entry.losable = 0;
    entry.last_cycle = cycle;
    expected[src][dest].push_back(entry);
  endfunction

  // Every cell sent so far may be lost, because a reset is under way
  function automatic void mark_losable();
    for (int i = 0; i < ports; i++) begin
      for (int j = 0; j < ports; j++) begin
        foreach (expected[i][j][k]) begin
          expected[i][j][k].losable = 1;
        end
      end
    end
  endfunction

  function automatic void receive(int dest, int src, int seq, longint first_cycle, bit data_ok);
    int index;
    entry_t entry;
    arrival_t arrival;

    if (!data_ok) begin
      corrupted++;
    end

    index = -1;
    foreach (expected[src][dest][k]) begin
      if (expected[src][dest][k].seq == seq) begin
        index = k;
        break;
      end
    end
    if (index < 0) begin
      fail($sformatf("output %0d: cell %0d from input %0d is not expected (duplicate, dropped or never sent)",
                     dest, seq, src));
      return;
    end

    for (int k = 0; k < index; k++) begin
      entry = expected[src][dest].pop_front();
      if (entry.losable) begin
        lost_in_reset++;
      end
      else if (entry.fate == MAYBE) begin
        maybe_dropped[src]++;
      end
      else begin
        fail($sformatf("output %0d: cell %0d from input %0d is missing or out of order (cell %0d came first)",
                       dest, entry.seq, src, seq));
      end
    end

    entry = expected[src][dest].pop_front();
    if (entry.fate == GOOD && !entry.losable) begin
      if (first_cycle - entry.last_cycle > latency_max) begin
        latency_max = int'(first_cycle - entry.last_cycle);
      end
      latency_count++;
    end
    received++;
    received_count[src][dest]++;
    arrival.src = src;
    arrival.seq = seq;
    arrival.first_cycle = first_cycle;
    arrivals[dest].push_back(arrival);
  endfunction

  // Queries
  function automatic int outstanding_good();
    int count;
    count = 0;
    for (int i = 0; i < ports; i++) begin
      for (int j = 0; j < ports; j++) begin
        foreach (expected[i][j][k]) begin
          if (expected[i][j][k].fate == GOOD && !expected[i][j][k].losable) begin
            count++;
          end
        end
      end
    end
    return count;
  endfunction

  function automatic void clear_arrivals();
    for (int j = 0; j < ports; j++) begin
      arrivals[j].delete();
    end
  endfunction

  function automatic void clear_latency();
    latency_max = 0;
    latency_count = 0;
  endfunction

  // Cells still expected once the plane is idle: a MAYBE cell was dropped,
  // a losable one went in a reset, and any other is lost.
  function automatic int settle();
    int lost;
    entry_t entry;
    lost = 0;
    for (int i = 0; i < ports; i++) begin
      for (int j = 0; j < ports; j++) begin
        while (expected[i][j].size() > 0) begin
          entry = expected[i][j].pop_front();
          if (entry.losable) begin
            lost_in_reset++;
          end
          else if (entry.fate == MAYBE) begin
            maybe_dropped[i]++;
          end
          else begin
            lost++;
            fail($sformatf("cell %0d from input %0d to output %0d never arrived", entry.seq, i, j));
          end
        end
      end
    end
    return lost;
  endfunction

endmodule
