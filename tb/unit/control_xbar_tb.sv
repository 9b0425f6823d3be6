// ----------------------------------------------------------------------------
// control_xbar_tb.sv
// Unit bench of the lane crossbar
// ----------------------------------------------------------------------------

module control_xbar_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Clock and ports
  // ==========================================================================

  localparam real CORE_HALF_NS = 0.4545;
  localparam int  CYCLES       = 4000;

  logic         clk        = 1'b0;
  logic         rst        = 1'b1;
  logic [319:0] lane_data  = '0;
  logic [7:0]   lane_valid = '0;
  logic [23:0]  sel        = '0;
  logic [319:0] xbar_data;
  logic [7:0]   xbar_valid;

  int           errors;
  int           valid_seen;

  always #(CORE_HALF_NS) clk = ~clk;

  lane_xbar dut (
    .clk        (clk),
    .rst        (rst),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .sel        (sel),
    .xbar_data  (xbar_data),
    .xbar_valid (xbar_valid)
  );

  // ==========================================================================
  // Reference: inputs at edge c appear after edge c + 1
  // ==========================================================================

  logic [319:0] data_at  [$];
  logic [7:0]   valid_at [$];
  logic [23:0]  sel_at   [$];
  logic         rst_at   [$];

  always @(posedge clk) begin
    data_at.push_back(lane_data);
    valid_at.push_back(lane_valid);
    sel_at.push_back(sel);
    rst_at.push_back(rst);
  end

  task automatic check_outputs();
    int c;
    c = data_at.size() - 2;
    if (c < 0) begin
      return;
    end
    for (int n = 0; n < 8; n++) begin
      int   lane;
      logic expected_valid;
      lane           = int'(sel_at[c][3*n +: 3]);
      expected_valid = valid_at[c][lane] & ~rst_at[c] & ~rst_at[c + 1];
      if (xbar_valid[n] !== expected_valid) begin
        $display("BENCH FAIL %0t ns: output %0d valid %b, want %b", $time, n, xbar_valid[n], expected_valid);
        errors++;
      end
      if (!rst_at[c] && xbar_data[40*n +: 40] !== data_at[c][40*lane +: 40]) begin
        $display("BENCH FAIL %0t ns: output %0d data from the wrong lane", $time, n);
        errors++;
      end
      valid_seen += int'(expected_valid);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (4) @(negedge clk);
    for (int i = 0; i < CYCLES; i++) begin
      @(negedge clk);
      check_outputs();
      for (int w = 0; w < 10; w++) begin
        lane_data[32*w +: 32] = $urandom;
      end
      lane_valid = 8'($urandom);
      if (i % 7 == 0) begin
        sel = 24'($urandom);
      end
      rst = (i % 500) < 6;
    end
    if (valid_seen < CYCLES) begin
      $display("BENCH FAIL too few valid words checked");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
