// ----------------------------------------------------------------------------
// clock_gate_watch.sv
// Gate-check watch bound into every clock-gate cell
// ----------------------------------------------------------------------------

module clock_gate_watch (
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  string name;
  int    group;
  bit    engine;
  bit    failed;

  function automatic bit has(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Group and kind from the instance path, which the flattened netlist keeps
  initial begin
    name = $sformatf("%m");
    group = has(name, "g_group[0]") ? 0 : has(name, "g_group[1]") ? 1 : -1;
    engine = has(name, "u_engine_gate");
    failed = 1'b0;
    waveney_pcs_tb.gate_found(group, engine);
  end

  function automatic void fail(input string what);
    if (failed)
      return;
    failed = 1'b1;
    waveney_pcs_tb.bench_error($sformatf("cycle %0d: %s: %s (enable %b, test enable %b, scan_en %b)",
                                         waveney_pcs_tb.cycle, name, what, enable, test_enable,
                                         waveney_pcs_tb.scan_en));
  endfunction

  always @(posedge gated_clk) begin
    if (waveney_pcs_tb.scan_en === 1'b0 && test_enable !== 1'b0)
      fail("test enable not low in func mode");
    if (group >= 0 && waveney_pcs_tb.gate_quiet(group, engine))
      fail("gated clock pulses while the gate must be closed");
  end

endmodule

bind ICGx1_ASAP7_75t_L clock_gate_watch u_gate_watch (
  .enable      (ENA),
  .test_enable (SE),
  .gated_clk   (GCLK)
);
