// ----------------------------------------------------------------------------
// quad_wait_spans_tb.sv
// Long random runs at the edge of the span pattern
// ----------------------------------------------------------------------------

module quad_wait_spans_tb #(
  parameter int HELPERS     = 0,
  parameter int LANE_FAST   = 4'b1111,
  parameter int SPAN_BURST  = 1,
  parameter int WAIT_LIMIT  = 3,
  parameter int COUNT_CHECK = 0
);

  logic        clk = 1'b0;
  logic [3:0]  lane_valid;
  logic [3:0]  lock_pulse;
  logic [51:0] lock_offset;
  logic [3:0]  drop_request;

  // Every block from reset is checked, and the lanes are held to the spans
  // by the harness's own assumptions, which stop the run if broken
  quad_wait #(
    .PATTERN     (3),
    .LANE_FAST   (LANE_FAST),
    .SPAN_BURST  (SPAN_BURST),
    .WAIT_LIMIT  (WAIT_LIMIT),
    .START       (1),
    .COUNT_CHECK (COUNT_CHECK),
    .HELPERS     (HELPERS)
  ) check (
    .clk          (clk),
    .lane_valid   (lane_valid),
    .lock_pulse   (lock_pulse),
    .lock_offset  (lock_offset),
    .drop_request (drop_request),
    .word_step    (28'd0),
    .sync_late    (4'b0000)
  );

  always #1 clk = ~clk;

  // ==========================================================================
  // Settings
  // ==========================================================================

  int unsigned seed;
  int unsigned cycles;
  int unsigned drop_every;
  int unsigned pause_odds [4];

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    if (!$value$plusargs("drop_every=%d", drop_every)) drop_every = 50000;
    void'($urandom(seed));

    // Each lane starts a pause of 1 to 16 cycles with odds of 1 in
    // pause_odds, from 1 in 2 to 1 in 4096, so that some lanes stay at the
    // edge of the pattern, others drift through every phase, and every pause
    // ends in the longest run of words that the spans allow.
    for (int p = 0; p < 4; p++) begin
      pause_odds[p] = 2 << $urandom_range(0, 11);
    end
  end

  // ==========================================================================
  // Lane words, lock reports and drops
  // ==========================================================================

  // A lane presents a word whenever both spans allow one, unless it pauses
  logic [3:0] may_present;
  logic [3:0] pause;
  logic [3:0] lock_wanted;
  int unsigned pause_left [4];

  for (genvar p = 0; p < 4; p++) begin : g_lane
    assign may_present[p] = check.g_spans[p].assumed.u_short.earliest <= 16'sd0
                         && check.g_spans[p].assumed.u_long.earliest <= 16'sd0;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      lane_valid[p] = may_present[p] && !pause[p];
      lock_pulse[p] = lock_wanted[p] && !check.port_locked[p] && check.stream_count[p] >= 13'd264;
    end
  end

  initial begin
    pause = '0;
    pause_left = '{default: 0};
    lock_wanted = '0;
    lock_offset = '0;
    drop_request = '0;
    forever begin
      @(negedge clk);
      drop_request = '0;
      for (int p = 0; p < 4; p++) begin
        if (pause_left[p] == 0 && $urandom_range(1, pause_odds[p]) == 1) begin
          pause_left[p] = $urandom_range(1, 16);
        end
        pause[p] = (pause_left[p] != 0);
        if (pause_left[p] != 0) begin
          pause_left[p]--;
        end
        lock_wanted[p] = ($urandom_range(0, 63) == 0);
        lock_offset[13*p +: 13] = 13'($urandom_range(58, 263));
        if (check.port_locked[p] && $urandom_range(1, drop_every) == 1) begin
          drop_request[p] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Figures and end of run
  // ==========================================================================

  int unsigned words [4];
  int unsigned grants [4];
  int unsigned locks [4];
  int unsigned waits [4][8];
  int unsigned slips [4];

  always @(posedge clk) begin
    if (!check.rst) begin
      for (int p = 0; p < 4; p++) begin
        words[p] += 32'(lane_valid[p]);
        locks[p] += 32'(lock_pulse[p]);
        slips[p] += 32'(check.counted[p]);
        if (check.granted[p]) begin
          grants[p]++;
          waits[p][check.head_age[p]]++;
        end
      end
    end
  end

  initial begin
    repeat (cycles) @(posedge clk);
    for (int p = 0; p < 4; p++) begin
      $display("port %0d pause 1/%0d words %0d locks %0d grants %0d waits 0:%0d 1:%0d 2:%0d 3:%0d above:%0d slips %0d",
               p, pause_odds[p], words[p], locks[p], grants[p], waits[p][0], waits[p][1], waits[p][2],
               waits[p][3], waits[p][4] + waits[p][5] + waits[p][6] + waits[p][7], slips[p]);
    end
    for (int p = 0; p < 4; p++) begin
      if (grants[p] == 0) begin
        $display("FAIL port %0d was never granted", p);
        $finish;
      end
    end
    $display("PASS");
    $finish;
  end

endmodule
