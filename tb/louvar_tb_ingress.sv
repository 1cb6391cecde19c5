`timescale 1ns/1ps

// Ingress link layers of the 16 ports, with their credit counts
module louvar_tb_ingress (
  input  logic         clk,
  input  longint       cycle,
  input  logic [15:0]  in_ready,
  input  logic [15:0]  in_credit,
  output logic [15:0]  in_valid,
  output logic [15:0]  in_sop,
  output logic [15:0]  in_eop,
  output logic [511:0] in_data
);

  localparam int PORTS = 16;

  // Loops run to this variable rather than to PORTS, so that Verilator does
  // not unroll them into every caller of an inlined task.
  int ports = PORTS;

  // Cell kinds
  localparam int NORMAL = 0;
  localparam int LONG = 1;
  localparam int SHORT = 2;
  localparam int HEADLESS = 3;
  localparam int STRAY = 4;
  localparam int CUT = 5;
  localparam int SINGLE = 6;
  localparam int BUBBLED = 7;
  localparam int NO_CREDIT = 8;

  // Cell fates, as in the scoreboard
  localparam int DROP = 2;

  typedef struct {
    int dest;
    int seq;
    int kind;
    int fate;
    int gap;
    longint not_before;
  } request_t;

  typedef struct {
    int dest;
    int seq;
    int kind;
    int fate;
    int words;
    int sop_at;
    int eop_at;
    bit need_credit;
    logic [31:0] bubbles;
  } cell_t;

  request_t queue[PORTS][$];
  cell_t current[PORTS];

  bit armed = 0;
  int cells = 0;
  int credits[PORTS];
  int next_seq[PORTS];
  int drop_expected[PORTS];
  bit busy[PORTS];
  int word[PORTS];
  int gap_left[PORTS];
  bit bubble_done[PORTS];
  bit ready_state[PORTS];
  int ready_falls = 0;
  int aborted = 0;

  // Credits sent in a row from the first one after in_ready rises
  int burst_run[PORTS];
  bit burst_open[PORTS];

  // Words held on a port while in_ready is low, and so also in the last cycle
  // before it rises: a lone word with both marks, or word 0 of a cell whose
  // other words follow once in_ready is high
  bit offer_single[PORTS];
  bit offer_cell[PORTS];
  int offer_dest[PORTS];
  int offer_seq[PORTS];

  initial begin
    in_valid = '0;
    in_sop = '0;
    in_eop = '0;
    in_data = '0;
    for (int p = 0; p < ports; p++) begin
      credits[p] = 0;
      next_seq[p] = 0;
      drop_expected[p] = 0;
      busy[p] = 0;
      word[p] = 0;
      gap_left[p] = -1;
      bubble_done[p] = 0;
      ready_state[p] = 0;
      burst_run[p] = 0;
      burst_open[p] = 0;
      offer_single[p] = 0;
      offer_cell[p] = 0;
    end
  end

  // Queue a cell; its words are laid out when it is sent
  function automatic int push(int port, int dest, int kind, int fate, int gap = 0, longint not_before = 0);
    request_t entry;
    if (port < 0 || port >= PORTS || dest < 0 || dest >= PORTS) begin
      louvar_tb.scoreboard.fail("bench: a cell was queued for a port that does not exist");
      return -1;
    end
    entry.dest = dest;
    entry.seq = next_seq[port];
    entry.kind = kind;
    entry.fate = fate;
    entry.gap = gap;
    entry.not_before = not_before;
    next_seq[port] = (next_seq[port] + 1) & 16'hffff;
    queue[port].push_back(entry);
    return entry.seq;
  endfunction

  function automatic void offer(int port, int dest, bit whole_cell);
    offer_single[port] = !whole_cell;
    offer_cell[port] = whole_cell;
    offer_dest[port] = dest;
    offer_seq[port] = next_seq[port];
    next_seq[port] = (next_seq[port] + 1) & 16'hffff;
  endfunction

  // Headless and stray words and cells sent on purpose without credit take none
  function automatic bit needs_credit(int kind);
    return !(kind == HEADLESS || kind == STRAY || kind == NO_CREDIT);
  endfunction

  function automatic cell_t lay_out(request_t entry);
    cell_t cell_out;
    cell_out.dest = entry.dest;
    cell_out.seq = entry.seq;
    cell_out.kind = entry.kind;
    cell_out.fate = entry.fate;
    cell_out.words = 16;
    cell_out.sop_at = 0;
    cell_out.eop_at = 15;
    cell_out.need_credit = needs_credit(entry.kind);
    cell_out.bubbles = '0;
    case (entry.kind)
      LONG: begin
        cell_out.words = 21;
        cell_out.eop_at = 20;
      end
      SHORT: begin
        cell_out.words = 8;
        cell_out.eop_at = 7;
      end
      HEADLESS: begin
        cell_out.sop_at = -1;
      end
      STRAY: begin
        cell_out.words = 1;
        cell_out.sop_at = -1;
        cell_out.eop_at = -1;
      end
      CUT: begin
        cell_out.words = 9;
        cell_out.eop_at = -1;
      end
      SINGLE: begin
        cell_out.words = 1;
        cell_out.eop_at = 0;
      end
      BUBBLED: begin
        cell_out.bubbles = 32'h0000_0412;
      end
      default: begin
      end
    endcase
    return cell_out;
  endfunction

  function automatic bit idle();
    for (int p = 0; p < ports; p++) begin
      if (busy[p] || queue[p].size() > 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  always @(negedge clk) begin
    for (int p = 0; p < ports; p++) begin
      in_valid[p] <= 1'b0;
      in_sop[p] <= 1'b0;
      in_eop[p] <= 1'b0;
      in_data[32*p +: 32] <= '0;

      if (armed) begin

        // Port in reset
        if (!in_ready[p]) begin
          if (in_credit[p]) begin
            louvar_tb.scoreboard.fail($sformatf("cycle %0d: in_credit[%0d] high while in_ready is low", cycle, p));
          end
          if (ready_state[p]) begin
            ready_state[p] = 0;
            ready_falls++;
            louvar_tb.scoreboard.mark_losable();
            if (!louvar_tb.reset_allowed) begin
              louvar_tb.scoreboard.fail($sformatf("cycle %0d: in_ready[%0d] fell with no reset applied", cycle, p));
            end
          end
          if (busy[p]) begin
            busy[p] = 0;
            aborted++;
          end
          credits[p] = 0;
          burst_open[p] = 0;
          if (offer_single[p] || offer_cell[p]) begin
            in_valid[p] <= 1'b1;
            in_sop[p] <= 1'b1;
            in_eop[p] <= offer_single[p];
            in_data[32*p +: 32] <= louvar_tb.scoreboard.cell_word(p, offer_dest[p], offer_seq[p], 0);
          end
          continue;
        end

        if (!ready_state[p]) begin
          ready_state[p] = 1;
          burst_run[p] = 0;
          burst_open[p] = 1;

          // Word 0 of an offered cell was ignored, so its other words come
          // in as stray words: one drop and no credit
          if (offer_cell[p]) begin
            request_t rest;
            rest.dest = offer_dest[p];
            rest.seq = offer_seq[p];
            rest.kind = HEADLESS;
            rest.fate = DROP;
            rest.gap = 0;
            rest.not_before = 0;
            current[p] = lay_out(rest);
            busy[p] = 1;
            word[p] = 1;
            bubble_done[p] = 0;
          end
          offer_single[p] = 0;
          offer_cell[p] = 0;
        end

        // Credits
        if (in_credit[p]) begin
          credits[p]++;
          if (burst_open[p]) begin
            burst_run[p]++;
          end
          if (cells > 0 && credits[p] > cells) begin
            louvar_tb.scoreboard.fail($sformatf("cycle %0d: port %0d holds %0d credits, more than the %0d slots",
                                                cycle, p, credits[p], cells));
          end
        end
        else if (burst_open[p] && burst_run[p] > 0) begin
          burst_open[p] = 0;
        end

        // Next cell
        if (!busy[p] && queue[p].size() > 0) begin
          if (gap_left[p] < 0) begin
            gap_left[p] = queue[p][0].gap;
          end
          if (gap_left[p] > 0) begin
            gap_left[p]--;
          end
          else if (cycle >= queue[p][0].not_before && (!needs_credit(queue[p][0].kind) || credits[p] > 0)) begin
            current[p] = lay_out(queue[p].pop_front());
            gap_left[p] = -1;
            busy[p] = 1;
            word[p] = 0;
            bubble_done[p] = 0;
            if (current[p].need_credit) begin
              credits[p]--;
            end
          end
        end

        // Words, with an idle cycle ahead of each word named in bubbles
        if (busy[p]) begin
          if (current[p].bubbles[word[p]] && !bubble_done[p]) begin
            bubble_done[p] = 1;
          end
          else begin
            bubble_done[p] = 0;
            in_valid[p] <= 1'b1;
            in_sop[p] <= (word[p] == current[p].sop_at);
            in_eop[p] <= (word[p] == current[p].eop_at);
            in_data[32*p +: 32] <= louvar_tb.scoreboard.cell_word(p, current[p].dest, current[p].seq, word[p]);
            if (word[p] == current[p].words - 1) begin
              busy[p] = 0;
              if (current[p].fate == DROP) begin
                drop_expected[p]++;
              end
              else begin
                louvar_tb.scoreboard.add(p, current[p].dest, current[p].seq, current[p].fate, cycle);
              end
            end
            word[p]++;
          end
        end
      end
    end
  end

endmodule
