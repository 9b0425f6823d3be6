// ----------------------------------------------------------------------------
// sync_cell.sv
// Two-flop synchronizer for one bit
// ----------------------------------------------------------------------------

module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;

  // the first stage feeds only the second
  always_ff @(posedge clk) begin
    first_stage <= d;
    q           <= first_stage;
  end

endmodule
