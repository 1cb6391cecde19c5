`timescale 1ns/1ps

// Behavioural PLL: LOCK_NS after leaving reset it raises lock and runs clk_out at
// 100 MHz * fbdiv / refdiv, with the period rounded to whole picoseconds. A
// setting with refdiv = 0 or a VCO outside 400 to 1,200 MHz never locks. A
// locked PLL whose controls change outside reset finishes its current output
// cycle and runs at the new frequency from the next.
module louvar_pll (
  input  wire       ref_clk,
  input  wire       reset,
  input  wire [3:0] refdiv,
  input  wire [7:0] fbdiv,
  input  wire [1:0] bandwidth,
  output wire       clk_out,
  output logic      lock
);

  localparam realtime LOCK_NS = 400.0;
  localparam int unsigned REF_MHZ = 100;

  int unsigned attempt = 0;
  int unsigned period_ps = 0;
  int unsigned cycle_ps = 0;
  int unsigned high_ps = 0;
  logic phase = 1'b0;
  logic [13:0] held_controls;
  logic held_valid = 1'b0;

  function automatic bit setting_valid(input logic [3:0] divider, input logic [7:0] feedback);
    int unsigned vco_khz;
    if (divider == 4'd0) begin
      return 1'b0;
    end
    vco_khz = (REF_MHZ * 1000 * 32'(feedback)) / 32'(divider);
    return vco_khz >= 400_000 && vco_khz <= 1_200_000;
  endfunction

  // Period in ps is 10,000 * refdiv / fbdiv, rounded to nearest
  function automatic int unsigned setting_period_ps(input logic [3:0] divider, input logic [7:0] feedback);
    return (20_000 * 32'(divider) + 32'(feedback)) / (2 * 32'(feedback));
  endfunction

  task automatic start_lock_timer(input int unsigned this_attempt);
    fork
      begin
        #(LOCK_NS);
        if (attempt == this_attempt && setting_valid(refdiv, fbdiv)) begin
          period_ps = setting_period_ps(refdiv, fbdiv);
          lock = 1'b1;
        end
      end
    join_none
  endtask

  // Lock, also from power-up with reset low
  initial begin
    lock = 1'b0;
    #0;
    forever begin
      attempt = attempt + 1;
      if (reset !== 1'b0) begin
        lock = 1'b0;
      end else if (lock && setting_valid(refdiv, fbdiv)) begin
        period_ps = setting_period_ps(refdiv, fbdiv);
      end else begin
        lock = 1'b0;
        start_lock_timer(attempt);
      end
      @(reset or refdiv or fbdiv or bandwidth);
    end
  end

  // Output clock, low at once when lock falls
  // Both phases of a cycle come from one period value. A period that changes
  // during the high phase would otherwise make the low time negative, and the
  // unsigned difference stalls the clock for about 2^32 ps.
  initial begin
    forever begin
      wait (lock === 1'b1);
      cycle_ps = period_ps;
      high_ps = cycle_ps / 2;
      phase = 1'b1;
      #(high_ps * 1ps);
      phase = 1'b0;
      #((cycle_ps - high_ps) * 1ps);
    end
  end

  assign clk_out = phase & lock;

  // Controls must be static while the PLL is in reset. A reset that is already
  // high when simulation starts (a netlist run from a random or all-ones state)
  // has no reference until it has been entered once.
  always @(posedge reset) begin
    held_controls <= {refdiv, fbdiv, bandwidth};
    held_valid <= !$isunknown({refdiv, fbdiv, bandwidth});
  end

  always @(negedge reset) begin
    held_valid <= 1'b0;
  end

  always @(refdiv or fbdiv or bandwidth) begin
    #0;
    if (reset === 1'b1 && held_valid && {refdiv, fbdiv, bandwidth} !== held_controls) begin
      $error("louvar_pll: controls changed while reset is high (refdiv %0d, fbdiv %0d, bandwidth %0d)", refdiv, fbdiv, bandwidth);
    end
  end

  // Only the nominal reference frequency is modelled
  wire unused_ref_clk = ref_clk;

endmodule
