// ----------------------------------------------------------------------------
// quad_wait_random_tb.sv
// Long random runs of the quad wait harness
// ----------------------------------------------------------------------------

module quad_wait_random_tb #(
  parameter int RATE_MIN    = 74,
  parameter int RATE_MAX    = 75,
  parameter int COUNT_CHECK = 0
);

  logic        clk = 1'b0;
  logic [3:0]  lane_valid;
  logic [3:0]  lock_pulse;
  logic [51:0] lock_offset;
  logic [3:0]  drop_request;
  logic [27:0] word_step;

  // Every block from reset is checked, including those after a drop
  quad_wait #(
    .PATTERN     (2),
    .RATE_MIN    (RATE_MIN),
    .RATE_MAX    (RATE_MAX),
    .SYNC_SPREAD (0),
    .START       (1),
    .COUNT_CHECK (COUNT_CHECK)
  ) check (
    .clk          (clk),
    .lane_valid   (lane_valid),
    .lock_pulse   (lock_pulse),
    .lock_offset  (lock_offset),
    .drop_request (drop_request),
    .word_step    (word_step),
    .sync_late    (4'b0000)
  );

  always #1 clk = ~clk;

  // ==========================================================================
  // Settings
  // ==========================================================================

  int unsigned seed;
  int unsigned cycles;
  int unsigned drop_every;
  int unsigned extra [4];
  int unsigned fraction [4];

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    if (!$value$plusargs("drop_every=%d", drop_every)) drop_every = 50000;
    void'($urandom(seed));

    // Each lane's mean rate lies between RATE_MIN/128 and RATE_MAX/128 words
    // per cycle in steps of 1/64 of a step
    for (int p = 0; p < 4; p++) begin
      extra[p] = $urandom_range(0, 64 * (RATE_MAX - RATE_MIN));
      fraction[p] = $urandom_range(0, 63);
      check.word_phase[p] = 7'($urandom_range(0, 127));
    end
  end

  // ==========================================================================
  // Lane words, lock reports and drops
  // ==========================================================================

  // Inputs that the harness constrains against its own state follow that
  // state within the cycle, because its assumptions are checked whenever
  // they change.
  logic [3:0] lock_wanted;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      lane_valid[p] = (check.arriving[p] != 3'd0);
      lock_pulse[p] = lock_wanted[p] && !check.port_locked[p] && check.stream_count[p] >= 13'd264;
    end
  end

  initial begin
    lock_wanted = '0;
    lock_offset = '0;
    drop_request = '0;
    word_step = {4{7'(RATE_MIN)}};
    forever begin
      @(negedge clk);
      drop_request = '0;
      for (int p = 0; p < 4; p++) begin
        int unsigned whole;
        whole = fraction[p] + extra[p];
        fraction[p] = whole % 64;
        word_step[7*p +: 7] = 7'(RATE_MIN + whole / 64);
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

  int unsigned grants [4];
  int unsigned locks [4];
  int unsigned waits [4][8];

  always @(posedge clk) begin
    if (!check.rst) begin
      for (int p = 0; p < 4; p++) begin
        locks[p] += 32'(lock_pulse[p]);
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
      $display("port %0d rate %0d/8192 locks %0d grants %0d waits 0:%0d 1:%0d 2:%0d 3:%0d above:%0d", p,
               RATE_MIN * 64 + extra[p], locks[p], grants[p], waits[p][0], waits[p][1], waits[p][2],
               waits[p][3], waits[p][4] + waits[p][5] + waits[p][6] + waits[p][7]);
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
