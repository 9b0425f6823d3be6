// ----------------------------------------------------------------------------
// control_cells_tb.sv
// Unit bench of synchronizer, reset synchronizer and clock gate
// ----------------------------------------------------------------------------

module control_cells_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Clock and instances
  // ==========================================================================

  localparam real HALF_NS = 5.0;

  logic clk         = 1'b0;
  logic d           = 1'b0;
  logic q;
  logic rst_n       = 1'b0;
  logic rst_short;
  logic rst_long;
  logic enable      = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;

  int   errors;
  int   gated_edges;
  int   cycle;

  always #(HALF_NS) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  sync_cell u_sync (
    .clk (clk),
    .d   (d),
    .q   (q)
  );

  reset_sync u_reset_short (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst_short)
  );

  reset_sync #(
    .EXTRA_STAGES (2)
  ) u_reset_long (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst_long)
  );

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic fail(input string message);
    $display("BENCH FAIL %0t ns: %s", $time, message);
    errors++;
  endtask

  // edges until a signal reaches a value, counting from the next edge
  task automatic edges_until(ref logic signal, input logic value, output int edges);
    edges = 0;
    while (signal !== value && edges < 20) begin
      @(negedge clk);
      edges++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int edges;
    int short_edges;
    int long_edges;

    // synchronizer: two edges
    repeat (3) @(negedge clk);
    d = 1'b1;
    edges_until(q, 1'b1, edges);
    if (edges != 2) begin
      fail($sformatf("synchronizer rose after %0d edges", edges));
    end
    d = 1'b0;
    edges_until(q, 1'b0, edges);
    if (edges != 2) begin
      fail($sformatf("synchronizer fell after %0d edges", edges));
    end

    // reset synchronizer: three edges, two more with two extra stages
    repeat (5) @(negedge clk);
    if (rst_short !== 1'b1 || rst_long !== 1'b1) begin
      fail("reset not asserted");
    end
    rst_n = 1'b1;
    fork
      edges_until(rst_short, 1'b0, short_edges);
      edges_until(rst_long, 1'b0, long_edges);
    join
    if (short_edges != 3 || long_edges != 5) begin
      fail($sformatf("reset released after %0d and %0d edges", short_edges, long_edges));
    end
    rst_n = 1'b0;
    fork
      edges_until(rst_short, 1'b1, short_edges);
      edges_until(rst_long, 1'b1, long_edges);
    join
    if (short_edges != 3 || long_edges != 5) begin
      fail($sformatf("reset asserted after %0d and %0d edges", short_edges, long_edges));
    end

    // clock gate closed, open, closed, then test enable
    gated_edges = 0;
    repeat (5) @(negedge clk);
    if (gated_edges != 0) begin
      fail("gate open with enable low");
    end
    enable = 1'b1;
    repeat (5) @(negedge clk);
    if (gated_edges != 5) begin
      fail($sformatf("%0d gated edges in 5 cycles", gated_edges));
    end
    enable = 1'b0;
    repeat (5) @(negedge clk);
    if (gated_edges != 5) begin
      fail("gate open after enable fell");
    end
    test_enable = 1'b1;
    repeat (3) @(negedge clk);
    test_enable = 1'b0;
    if (gated_edges != 8) begin
      fail("test enable does not open the gate");
    end

    // enable rising in the high phase waits for the next edge
    @(posedge clk);
    #1;
    enable = 1'b1;
    #1;
    if (gated_clk !== 1'b0) begin
      fail("gated clock glitch");
    end
    @(negedge clk);
    if (gated_edges != 8) begin
      fail("gated clock glitch counted");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
