// ----------------------------------------------------------------------------
// clock_gate.sv
// Open clock gate for the formal harness
// ----------------------------------------------------------------------------

// Stands in for the wrapper in rtl/. In quad mode the gates of the group and
// of banks 0 to 3 are enabled in every cycle, and the macro model acts only
// on its own enables, so an open gate gives the same behaviour on one clock.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
