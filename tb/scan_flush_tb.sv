// ----------------------------------------------------------------------------
// scan_flush_tb.sv
// Scan shift of a pattern through every chain
// ----------------------------------------------------------------------------

module scan_flush_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int CHAINS            = 16;
  localparam int HALF_PERIOD_PS    = 5000;   // 100 MHz shift on both clocks
  localparam int MARKER_FIRST      = 64;     // bit of chain 0 where its marker starts
  localparam int MARKER_STEP       = 8;      // later start for each further chain
  localparam int TAIL_BITS         = 64;
  localparam int REPORTED_FAILURES = 10;

  // 010 and 111 never occur in 0011 repeated, so the marker shows where each
  // chain's stream is, and a chain that is off by any number of bits fails
  localparam logic [7:0] MARKER = 8'b0101_1110;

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

  // Both clocks in phase
  always #HALF_PERIOD_PS core_clk = ~core_clk;
  always #HALF_PERIOD_PS ring_clk = ~ring_clk;

  // ==========================================================================
  // Chain table
  // ==========================================================================

  int length    [CHAINS];
  bit inverting [CHAINS];

  task automatic read_chains();
    string path;
    string line;
    int    file;
    int    index;
    int    chain_length;
    int    chain_inverting;
    int    rows = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain table: give +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read the chain table %s", path);
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d %d", index, chain_length, chain_inverting) != 3 ||
          index < 0 || index >= CHAINS || chain_length < 1) begin
        $fatal(1, "unreadable chain table line: %s", line);
      end
      length[index]    = chain_length;
      inverting[index] = chain_inverting[0];
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS) begin
      $fatal(1, "the chain table has %0d chains, not %0d", rows, CHAINS);
    end
  endtask

  // ==========================================================================
  // Pattern
  // ==========================================================================

  function automatic logic pattern(int chain, int bit_index);
    int marker_start = MARKER_FIRST + MARKER_STEP * chain;
    if (bit_index >= marker_start && bit_index < marker_start + 8) begin
      return MARKER[7 - (bit_index - marker_start)];
    end
    return bit_index % 4 >= 2;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  int failures = 0;
  int matched  [CHAINS];

  initial begin
    int longest;
    int cycles;
    logic expected;

    read_chains();
    longest = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + MARKER_FIRST + MARKER_STEP * CHAINS + TAIL_BITS;

    core_rst_n    = 1'b1;
    ring_rst_n    = 1'b1;
    scan_en       = 1'b1;
    lane_data     = '0;
    lane_valid    = '0;
    blk0_ready    = 1'b1;
    blk1_ready    = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    foreach (scan_in[chain]) begin
      scan_in[chain] = pattern(chain, 0);
    end

    // After rising edge e the last flop of a chain of length L holds bit e - L;
    // before that it still holds its unknown start value
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count < length[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            failures++;
            if (failures <= REPORTED_FAILURES) begin
              $error("chain %0d: scan_out is %b after %0d of %0d shifts", chain,
                     scan_out[chain], edge_count, length[chain]);
            end
          end
        end else begin
          expected = pattern(chain, edge_count - length[chain]) ^ inverting[chain];
          if (scan_out[chain] !== expected) begin
            failures++;
            if (failures <= REPORTED_FAILURES) begin
              $error("chain %0d: scan_out is %b, expected %b, bit %0d", chain,
                     scan_out[chain], expected, edge_count - length[chain]);
            end
          end else begin
            matched[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, edge_count);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan flush: chain %2d, %5d flops, %0d bits out as shifted in", chain,
               length[chain], matched[chain]);
    end
    if (failures > 0) begin
      $error("%0d mismatches", failures);
      $display("SCAN FLUSH FAIL");
    end else begin
      $display("SCAN FLUSH PASS");
    end
    $finish;
  end

endmodule
