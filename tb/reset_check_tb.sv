// ----------------------------------------------------------------------------
// reset_check_tb.sv
// Four-state reset check from an all-X start
// ----------------------------------------------------------------------------

module reset_check_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam int CORE_HIGH_PS       = 454;    // 909 ps period
  localparam int CORE_LOW_PS        = 455;
  localparam int RING_HALF_PS       = 5000;   // 10 ns period
  localparam int RESET_RING_CYCLES  = 8;
  localparam int RELEASE_OFFSET_PS  = 1001;   // off every clock edge
  localparam int RUN_CORE_CYCLES    = 400;

  // Outputs are judged from these cycles into the reset on, since the reset
  // itself must hold them at known values
  localparam int SETTLE_CORE_CYCLES = 16;     // synchronizer, fan-out, output register
  localparam int SETTLE_RING_CYCLES = 6;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [319:0] lane_data;
  logic [7:0]   lane_valid;
  logic [131:0] blk0_data;
  logic [1:0]   blk0_valid;
  logic [3:0]   blk0_port;
  logic         blk0_ready;
  logic [131:0] blk1_data;
  logic [1:0]   blk1_valid;
  logic [3:0]   blk1_port;
  logic         blk1_ready;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;

  waveney_pcs dut (.*);

  bind ICGx1_ASAP7_75t_L clock_gate_check u_gate_check (
    .clk         (CLK),
    .enable      (ENA),
    .test_enable (SE),
    .gated_clk   (GCLK)
  );

  // the layout resizes some gates to the larger cell
  bind ICGx3_ASAP7_75t_L clock_gate_check u_gate_check (
    .clk         (CLK),
    .enable      (ENA),
    .test_enable (SE),
    .gated_clk   (GCLK)
  );

  // ==========================================================================
  // Clocks and inputs
  // ==========================================================================

  always begin
    #CORE_LOW_PS  core_clk = 1'b1;
    #CORE_HIGH_PS core_clk = 1'b0;
  end

  always #RING_HALF_PS ring_clk = ~ring_clk;

  initial begin
    scan_en       = 1'b0;
    scan_in       = '0;
    lane_data     = '0;
    lane_valid    = '0;
    blk0_ready    = 1'b1;
    blk1_ready    = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic gates_checked   = 1'b0;
  logic core_checked    = 1'b0;
  logic ring_checked    = 1'b0;
  logic end_check       = 1'b0;
  int   gate_count      = 0;
  int   gate_failures   = 0;
  int   failing_gates   = 0;
  int   output_failures = 0;
  int   core_cycles     = 0;

  int          unknown_cycles [string];
  logic [31:0] last_value     [string];

  function automatic void judge(string name, logic [31:0] value, logic [31:0] known_mask);
    last_value[name] = value & known_mask;
    if ($isunknown(value & known_mask)) begin
      output_failures++;
      unknown_cycles[name] = unknown_cycles.exists(name) ? unknown_cycles[name] + 1 : 1;
      if (unknown_cycles[name] == 1) begin
        $error("%s is %b at %0t ps", name, value & known_mask, $time);
      end
    end
  endfunction

  // Outputs are judged mid-cycle
  always @(negedge core_clk) begin
    core_cycles++;
    if (core_checked) begin
      judge("blk0_valid", 32'(blk0_valid), 32'h3);
      judge("blk1_valid", 32'(blk1_valid), 32'h3);
      judge("blk0_port",  32'(blk0_port),  32'hF);
      judge("blk1_port",  32'(blk1_port),  32'hF);
      judge("scan_out",   32'(scan_out),   32'hFFFF);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      judge("ring_out_valid", 32'(ring_out_valid), 32'h1);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    fork
      begin
        repeat (SETTLE_CORE_CYCLES) @(posedge core_clk);
        core_checked  = 1'b1;
        gates_checked = 1'b1;
      end
      begin
        repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
        ring_checked = 1'b1;
      end
      begin
        repeat (RESET_RING_CYCLES) @(posedge ring_clk);
        #RELEASE_OFFSET_PS;
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
    join

    repeat (RUN_CORE_CYCLES) @(posedge core_clk);
    end_check = 1'b1;
    #1;

    $display("reset check: %0d core cycles, %0d clock gates, %0d output and %0d clock-gate failures",
             core_cycles, gate_count, output_failures, gate_failures);
    $display("reset check: %0d clock gates with an unknown enable", failing_gates);
    foreach (unknown_cycles[name]) begin
      $display("reset check: %s unknown in %0d cycles, last %b", name, unknown_cycles[name],
               last_value[name]);
    end
    if (gate_count == 0) begin
      $error("no clock gate was found, so their enables went unchecked");
      $display("RESET CHECK FAIL");
    end else if (output_failures > 0 || gate_failures > 0) begin
      $display("RESET CHECK FAIL");
    end else begin
      $display("RESET CHECK PASS");
    end
    $finish;
  end

endmodule
