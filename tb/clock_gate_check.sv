// ----------------------------------------------------------------------------
// clock_gate_check.sv
// Known-enable check bound into every clock-gate cell
// ----------------------------------------------------------------------------

module clock_gate_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  bit failed = 1'b0;

  initial begin
    reset_check_tb.gate_count++;
  end

  function automatic void fail(string what);
    reset_check_tb.gate_failures++;
    if (!failed) begin
      failed = 1'b1;
      reset_check_tb.failing_gates++;
      $error("%m: %s", what);
    end
  endfunction

  // The enable is judged in the low phase, where the cell's latch is open
  always @(negedge clk) begin
    if (reset_check_tb.gates_checked && $isunknown({enable, test_enable, gated_clk})) begin
      fail($sformatf("enable %b, test enable %b, gated clock %b at %0t ps",
                     enable, test_enable, gated_clk, $time));
    end
  end

  // A gate whose clock has stopped is judged once more at the end
  always @(posedge reset_check_tb.end_check) begin
    if ($isunknown({enable, test_enable})) begin
      fail($sformatf("enable %b, test enable %b at the end", enable, test_enable));
    end
  end

endmodule
