// The PLL sequencer runs on the reference clock. After its reset and after each
// relock command it drops pll_ready, gives the other domains four cycles to take
// their clocked resets, loads the staged setting, and one cycle later holds the
// PLL in reset for 16 cycles. It then waits for lock and four more cycles before
// it raises pll_ready again.

module ctrl_pll_seq
  import louvar_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       relock_toggle,
  input  logic [3:0] cfg_refdiv,
  input  logic [7:0] cfg_fbdiv,
  input  logic [1:0] cfg_bandwidth,
  input  logic       pll_lock,
  output logic       pll_reset,
  output logic [3:0] pll_refdiv,
  output logic [7:0] pll_fbdiv,
  output logic [1:0] pll_bandwidth,
  output logic       pll_ready
);

  typedef enum logic [2:0] {
    DRAIN,
    LOAD,
    HOLD,
    LOCKING,
    SETTLE,
    READY
  } state_t;

  state_t state;
  state_t state_next;
  logic [3:0] count;
  logic lock_synced;
  logic toggle_synced;
  logic toggle_seen;
  logic load_controls;
  logic reset_q;
  logic control_clear_n;

  sync_bit u_sync_lock (
    .clk (clk),
    .d   (pll_lock),
    .q   (lock_synced)
  );

  sync_bit u_sync_toggle (
    .clk (clk),
    .d   (relock_toggle),
    .q   (toggle_synced)
  );

  // Sequence
  always_comb begin
    state_next = state;
    case (state)
      DRAIN: begin
        if (count == 4'd3) begin
          state_next = LOAD;
        end
      end
      LOAD: begin
        state_next = HOLD;
      end
      HOLD: begin
        if (count == 4'd15) begin
          state_next = LOCKING;
        end
      end
      LOCKING: begin
        if (lock_synced) begin
          state_next = SETTLE;
        end
      end
      SETTLE: begin
        if (count == 4'd3) begin
          state_next = READY;
        end
      end
      READY: begin
        if (toggle_synced != toggle_seen) begin
          state_next = DRAIN;
        end
      end
      default: begin
        state_next = DRAIN;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= DRAIN;
      count <= 4'd0;
      toggle_seen <= toggle_synced;
      pll_ready <= 1'b0;
    end else begin
      state <= state_next;
      if (state_next != state) begin
        count <= 4'd0;
      end else begin
        count <= count + 4'd1;
      end
      if (state == READY) begin
        toggle_seen <= toggle_synced;
      end
      pll_ready <= state_next == READY;
    end
  end

  // PLL pins
  // These flops stay off the scan chains and are cleared straight from rst_n, so
  // that the PLL runs at its default setting while every other reset acts. The
  // release needs no synchronizer, because the sequence is still in reset then
  // and D equals Q. In test_mode the controls keep their value through rst_n.
  assign load_controls = state == DRAIN && count == 4'd3 && !test_mode;
  assign control_clear_n = rst_n | test_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_q <= 1'b0;
    end else if (state == LOAD) begin
      reset_q <= 1'b1;
    end else if (state == HOLD && count == 4'd15) begin
      reset_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge control_clear_n) begin
    if (!control_clear_n) begin
      pll_refdiv <= PLL_REFDIV_DEFAULT;
      pll_fbdiv <= PLL_FBDIV_DEFAULT;
      pll_bandwidth <= PLL_BANDWIDTH_DEFAULT;
    end else if (load_controls) begin
      pll_refdiv <= cfg_refdiv;
      pll_fbdiv <= cfg_fbdiv;
      pll_bandwidth <= cfg_bandwidth;
    end
  end

  assign pll_reset = reset_q | test_mode;

endmodule
