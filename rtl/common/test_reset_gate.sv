// Test-mode reset gate: the reset that rst_n gives in test mode, test_mode AND NOT rst_n.
//
// Synthesis keeps this module as a block of its own, so that rst_n meets the functional resets
// only through this one gate. With test_mode held low in functional operation the gate's output
// is a constant, and rst_n reaches no functional reset. A multiplexer in its place was mapped to
// a gate with a third, redundant term that joined rst_n to the functional reset even with the
// select held low.

module test_reset_gate (
  input  logic test_mode,
  input  logic rst_n,
  output logic test_reset
);

  assign test_reset = test_mode & ~rst_n;

endmodule
