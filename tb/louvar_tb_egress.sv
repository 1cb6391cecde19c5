`timescale 1ns/1ps

// Egress link layers of the 16 ports: framing, payload and credit checks
module louvar_tb_egress (
  input  logic         clk,
  input  longint       cycle,
  input  logic [15:0]  eg_valid,
  input  logic [15:0]  eg_sop,
  input  logic [15:0]  eg_eop,
  input  logic [511:0] eg_data,
  input  logic [15:0]  eg_ready,
  output logic [15:0]  eg_credit
);

  localparam int PORTS = 16;

  // Loops run to this variable rather than to PORTS, so that Verilator does
  // not unroll them into every caller of an inlined task.
  int ports = PORTS;

  bit armed = 0;

  // Link buffers: a received cell waits in one until the link drains it,
  // at most one every period cycles (period 0 never drains).
  int buffers[PORTS];
  int period[PORTS];
  int timer[PORTS];
  int waiting[PORTS];
  int granted[PORTS];
  int pending[PORTS];

  // Cell in progress
  bit in_cell[PORTS];
  int word[PORTS];
  int src[PORTS];
  int seq[PORTS];
  bit cell_ok[PORTS];
  longint first_cycle[PORTS];
  bit ready_state[PORTS];

  // A credit pulse held while eg_ready is low, and so also in the last cycle
  // before it rises
  bit offer_credit[PORTS];

  int cells_seen = 0;
  int truncated = 0;

  // Throughput window
  longint window_start = -1;
  longint window_end = -1;
  realtime window_t0 = 0;
  realtime window_t1 = 0;
  longint window_words[PORTS];

  initial begin
    eg_credit = '0;
    for (int j = 0; j < ports; j++) begin
      buffers[j] = 8;
      period[j] = 1;
      timer[j] = 0;
      waiting[j] = 0;
      granted[j] = 0;
      pending[j] = 0;
      in_cell[j] = 0;
      word[j] = 0;
      src[j] = 0;
      seq[j] = 0;
      cell_ok[j] = 0;
      first_cycle[j] = 0;
      ready_state[j] = 0;
      offer_credit[j] = 0;
      window_words[j] = 0;
    end
  end

  function automatic void set_link(int port, int buffer_count, int drain_period);
    buffers[port] = buffer_count;
    period[port] = drain_period;
  endfunction

  function automatic void set_window(longint start, longint stop);
    window_start = start;
    window_end = stop;
    for (int j = 0; j < ports; j++) begin
      window_words[j] = 0;
    end
  endfunction

  function automatic bit busy();
    for (int j = 0; j < ports; j++) begin
      if (in_cell[j]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  always @(negedge clk) begin
    logic [31:0] data;
    logic [31:0] want;
    int free;

    if (cycle == window_start) begin
      window_t0 = $realtime;
    end
    if (cycle == window_end) begin
      window_t1 = $realtime;
    end

    for (int j = 0; j < ports; j++) begin
      eg_credit[j] <= 1'b0;
      if (!armed) begin
        continue;
      end

      // Port in reset: the plane forgets its credits
      if (!eg_ready[j]) begin
        if (eg_valid[j]) begin
          louvar_tb.scoreboard.fail($sformatf("cycle %0d: eg_valid[%0d] high while eg_ready is low", cycle, j));
        end
        if (in_cell[j]) begin
          in_cell[j] = 0;
          truncated++;
          waiting[j]++;
          if (!louvar_tb.reset_allowed) begin
            louvar_tb.scoreboard.fail($sformatf("cycle %0d: output %0d cut a cell off", cycle, j));
          end
        end
        if (ready_state[j]) begin
          ready_state[j] = 0;
          if (!louvar_tb.reset_allowed) begin
            louvar_tb.scoreboard.fail($sformatf("cycle %0d: eg_ready[%0d] fell with no reset applied", cycle, j));
          end
        end
        granted[j] = 0;
        pending[j] = 0;
        eg_credit[j] <= offer_credit[j];
        continue;
      end
      if (!ready_state[j]) begin
        offer_credit[j] = 0;
      end
      ready_state[j] = 1;

      // Words
      data = eg_data[32*j +: 32];
      if (eg_valid[j]) begin
        if (cycle >= window_start && cycle < window_end) begin
          window_words[j]++;
        end
        if (!in_cell[j]) begin
          if (!eg_sop[j]) begin
            louvar_tb.scoreboard.fail($sformatf("cycle %0d: output %0d sent a word outside a cell", cycle, j));
          end
          else begin
            if (granted[j] == 0) begin
              louvar_tb.scoreboard.fail($sformatf("cycle %0d: output %0d started a cell without a credit", cycle, j));
            end
            else begin
              granted[j]--;
            end
            in_cell[j] = 1;
            word[j] = 0;
            first_cycle[j] = cycle;
            src[j] = int'(data[7:4]);
            seq[j] = int'(data[23:8]);
            want = louvar_tb.scoreboard.cell_word(src[j], j, seq[j], 0);
            cell_ok[j] = (data == want);
            if (!cell_ok[j]) begin
              louvar_tb.scoreboard.fail($sformatf("cycle %0d: output %0d header %08h is not a valid header for this output",
                                                  cycle, j, data));
            end
          end
        end
        else begin
          word[j]++;
          if (eg_sop[j]) begin
            cell_ok[j] = 0;
            louvar_tb.scoreboard.fail($sformatf("cycle %0d: output %0d raised eg_sop on word %0d", cycle, j, word[j]));
          end
          want = louvar_tb.scoreboard.cell_word(src[j], j, seq[j], word[j]);
          if (data != want && cell_ok[j]) begin
            cell_ok[j] = 0;
            louvar_tb.scoreboard.fail($sformatf("cycle %0d: output %0d word %0d of cell %0d from input %0d is %08h, expected %08h",
                                                cycle, j, word[j], seq[j], src[j], data, want));
          end
        end
        if (in_cell[j]) begin
          if (eg_eop[j] != (word[j] == 15)) begin
            cell_ok[j] = 0;
            louvar_tb.scoreboard.fail($sformatf("cycle %0d: output %0d eg_eop is %0b on word %0d", cycle, j, eg_eop[j], word[j]));
          end
          if (word[j] == 15) begin
            in_cell[j] = 0;
            waiting[j]++;
            cells_seen++;
            louvar_tb.scoreboard.receive(j, src[j], seq[j], first_cycle[j], cell_ok[j]);
          end
        end
      end
      else if (in_cell[j]) begin
        in_cell[j] = 0;
        waiting[j]++;
        louvar_tb.scoreboard.fail($sformatf("cycle %0d: output %0d left a gap after word %0d", cycle, j, word[j]));
      end

      // Drain and grant free buffers
      if (period[j] > 0) begin
        if (timer[j] < period[j]) begin
          timer[j]++;
        end
        if (waiting[j] > 0 && timer[j] >= period[j]) begin
          waiting[j]--;
          timer[j] = 0;
        end
      end
      free = buffers[j] - waiting[j] - granted[j] - pending[j] - (in_cell[j] ? 1 : 0);
      if (free > 0) begin
        pending[j] += free;
      end
      if (pending[j] > 0) begin
        eg_credit[j] <= 1'b1;
        pending[j]--;
        granted[j]++;
      end
    end
  end

endmodule
