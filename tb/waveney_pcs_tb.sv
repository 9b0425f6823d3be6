// ----------------------------------------------------------------------------
// waveney_pcs_tb.sv
// Self-checking top-level testbench of the receive PCS
// ----------------------------------------------------------------------------

`ifndef BENCH_CASES
`define BENCH_CASES "tests/cases"
`endif

module waveney_pcs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "waveney_pcs_tb_line.svh"
  `include "waveney_pcs_tb_check.svh"

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0] REG_ID              = 10'h000;
  localparam logic [9:0] REG_MARKER_INTERVAL = 10'h001;
  localparam logic [9:0] REG_SCRATCH         = 10'h002;
  localparam logic [9:0] GROUP_BASE [2]      = '{10'h040, 10'h080};
  localparam int         REG_CTRL            = 'h00;
  localparam int         REG_XBAR            = 'h01;
  localparam int         REG_STATUS          = 'h02;
  localparam int         REG_BLOCK_LOCK      = 'h03;
  localparam int         REG_AM_LOCK         = 'h04;
  localparam int         REG_SH_ERRORS       = 'h05;
  localparam int         REG_MARKER_ERRORS   = 'h06;
  localparam int         REG_DESKEW_OVERFLOWS = 'h07;
  localparam int         REG_RM_OVERFLOWS    = 'h08;
  localparam int         REG_IDLES_INSERTED  = 'h0C;
  localparam int         REG_IDLES_DELETED   = 'h10;
  localparam int         REG_BIP_ERRORS      = 'h14;
  localparam int         REG_SLOT_LANE       = 'h28;
  localparam int         REG_LATENCY_SLIPS   = 'h3C;
  localparam logic [31:0] ID_VALUE           = 32'h57504353;

  localparam logic [1:0] OP_READ             = 2'b00;
  localparam logic [1:0] OP_WRITE            = 2'b01;
  localparam logic [1:0] OP_OK               = 2'b10;
  localparam logic [1:0] OP_ERROR            = 2'b11;

  localparam real        RING_PERIOD_NS      = 10.0;
  localparam real        BITS_PER_NS         = 25.78125;
  localparam real        BITS_PER_NS_40G     = 10.3125;
  localparam int         MARKER_MINIMUM      = 128;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         core_clk;
  logic         ring_clk;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [319:0] lane_data;
  logic [7:0]   lane_valid;
  logic [131:0] blk0_data;
  logic [131:0] blk1_data;
  logic [1:0]   blk0_valid;
  logic [1:0]   blk1_valid;
  logic [3:0]   blk0_port;
  logic [3:0]   blk1_port;
  logic         blk0_ready;
  logic         blk1_ready;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;

  waveney_pcs dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .lane_data      (lane_data),
    .lane_valid     (lane_valid),
    .blk0_data      (blk0_data),
    .blk1_data      (blk1_data),
    .blk0_valid     (blk0_valid),
    .blk1_valid     (blk1_valid),
    .blk0_port      (blk0_port),
    .blk1_port      (blk1_port),
    .blk0_ready     (blk0_ready),
    .blk1_ready     (blk1_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Run parameters
  // ==========================================================================

  string       test_name;
  int unsigned seed;
  real         period_ns;
  longint      cycle;
  longint      watchdog_cycles;
  longint      lock_timeout;
  int          marker_interval;
  int          interval_written;
  int          measure_periods;
  int          spread_limit;
  int          pattern_inside;
  int unsigned bench_prng;

  // Lengths in core cycles unless named in marker periods; tune here for speed
  task automatic set_parameters();
    marker_interval = 128;
    measure_periods = 4;
    spread_limit    = 0;
    lock_timeout    = 60000;
    watchdog_cycles = 400000;
    pattern_inside  = 1;
    case (test_name)
      "workload": begin
        marker_interval = 4096;
        measure_periods = 1;
        lock_timeout    = 900000;
        watchdog_cycles = 1500000;
      end
      "permuted":      measure_periods = 4;
      "quad": begin
        measure_periods = 20000;                   // cycles
        pattern_inside  = 0;                       // port 3 at +3000 ppm
      end
      "bip_markers":   measure_periods = 5;
      "resets":        watchdog_cycles = 300000;
      "ready":         measure_periods = 6000;    // cycles of random stalls
      "reconfigure":   watchdog_cycles = 600000;
      "line_errors": begin
        watchdog_cycles = 600000;
        pattern_inside  = 0;                       // one lane 10% slow, then 10% fast
      end
      "skew_drift":    measure_periods = 6;
      "slips":         pattern_inside = 0;
      "mixed_idles": begin
        measure_periods = 50000;                   // cycles
        spread_limit    = 34;
      end
      default: ;
    endcase
    void'($value$plusargs("marker_interval=%d", marker_interval));

    // The register stores at least 128, and the lines follow the stored value
    interval_written = marker_interval;
    if (marker_interval < MARKER_MINIMUM)
      marker_interval = MARKER_MINIMUM;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    core_clk = 1'b0;
    forever begin
      #(low_ps * 1ps) core_clk = 1'b1;
      #(high_ps * 1ps) core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3.3ns;
    forever begin
      #(RING_PERIOD_NS / 2.0 * 1ns) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0 * 1ns) ring_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  `include "waveney_pcs_tb_gates.svh"

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic finish_run();
    if (line_errors != 0)
      bench_error($sformatf("line model read %0d overwritten blocks", line_errors));
    gates_report();
    $display("FIGURE cycles %0d", cycle);
    if (check_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, check_errors);
    $finish;
  endtask

  // Late blocks counted by the design against the count that the run expects, cheap enough
  // for the end of every run: eight ring reads.
  longint slips_expected [2][4];

  task automatic check_latency_slips();
    logic [31:0] value;
    longint      total;
    total = 0;
    for (int g = 0; g < 2; g++)
      for (int p = 0; p < 4; p++) begin
        group_read(g, REG_LATENCY_SLIPS + p, value);
        total = total + longint'(value[15:0]);
        if (longint'(value) != slips_expected[g][p])
          bench_error($sformatf("group %0d LATENCY_SLIPS[%0d] reads %0d, expected %0d", g, p, value,
                                slips_expected[g][p]));
      end
    $display("LATENCY_SLIPS: %0d late blocks in both groups", total);
  endtask

  // Words of every lane against the lane pattern of the interface
  task automatic report_pattern();
    longint words;
    longint at_edge;
    longint outside;
    words = 0;
    at_edge = 0;
    outside = 0;
    for (int i = 0; i < 8; i++) begin
      words = words + pattern_seen[i];
      at_edge = at_edge + pattern_edge[i];
      outside = outside + pattern_outside[i];
      if (pattern_outside[i] != 0)
        $display("lane %0d: %0d words outside the lane pattern", i, pattern_outside[i]);
    end
    $display("lane pattern: %0d words, %0d at its edge, %0d outside it",
             words, at_edge, outside);
    if (pattern_inside != 0 && outside != 0)
      bench_error($sformatf("%0d lane words outside the lane pattern in a run that keeps to it", outside));
  endtask

  task automatic fatal(input string text);
    bench_error(text);
    finish_run();
  endtask

  always @(posedge core_clk)
    if (cycle > watchdog_cycles)
      fatal($sformatf("watchdog: run exceeded %0d core cycles", watchdog_cycles));

  function automatic int unsigned bench_draw();
    bench_prng = xorshift(bench_prng);
    return bench_prng;
  endfunction

  // ==========================================================================
  // Line and ready drivers, output checker (inputs change at the falling edge)
  // ==========================================================================

  int     ready_mode   [2];
  int     ready_low    [2];
  int     ready_high   [2];
  int     stall_request[2];
  longint core_reset_cycle;
  longint restart_cycle[2];
  logic   ready_now    [2];

  // Longest ready-low time by mode
  function automatic int longest_stall(input int g);
    case (group_mode[g])
      MODE_40G:  return 4;
      MODE_QUAD: return 2;
      default:   return 3;
    endcase
  endfunction

  always @(negedge core_clk) begin
    logic [7:0]   valid;
    logic [319:0] data;

    // next ready: stalls of n cycles up to the interface's limit, then at least 3n high
    for (int g = 0; g < 2; g++) begin
      if (stall_request[g] > 0) begin
        ready_low[g] = stall_request[g];
        stall_request[g] = 0;
      end
      if (ready_low[g] > 0) begin
        ready_now[g] = 1'b0;
        ready_low[g] = ready_low[g] - 1;
        if (ready_low[g] == 0)
          ready_high[g] = 0;
      end else begin
        ready_now[g] = 1'b1;
        ready_high[g] = ready_high[g] + 1;
        if (ready_mode[g] == 1 && ready_high[g] >= 12 && bench_draw() % 4 == 0) begin
          ready_low[g] = 1 + int'(bench_draw() % 32'(longest_stall(g)));
          ready_high[g] = -3 * ready_low[g];
        end
      end
    end
    blk0_ready <= ready_now[0];
    blk1_ready <= ready_now[1];

    // presented blocks, taken at the next rising edge when ready is high
    if (core_rst_n == 1'b0 && cycle - core_reset_cycle > 4 && (blk0_valid != 0 || blk1_valid != 0))
      bench_error($sformatf("cycle %0d: block valid while the core is in reset", cycle));
    for (int g = 0; g < 2; g++)
      if (cycle - restart_cycle[g] < 16 && cycle > restart_cycle[g] && (g == 0 ? blk0_valid : blk1_valid) != 0)
        bench_error($sformatf("cycle %0d group %0d: block valid during the group restart", cycle, g));
    if (core_rst_n == 1'b1) begin
      if (twin_enable != 0)
        check_twin(blk0_data, blk0_valid, blk0_port, blk1_data, blk1_valid, blk1_port, cycle);
      for (int g = 0; g < checked_groups; g++)
        check_output(g, (g == 0) ? blk0_data : blk1_data, (g == 0) ? blk0_valid : blk1_valid,
                     (g == 0) ? blk0_port : blk1_port, ready_now[g], cycle);
    end
    for (int g = 0; g < 2; g++)
      for (int p = 0; p < 4; p++)
        if (check_synced[g][p] != 0 && loss_allowed[g] == 0 && stall_limit[g] > 0
            && cycle - check_last_cycle[g][p] == longint'(stall_limit[g]))
          bench_error($sformatf("cycle %0d group %0d port %0d: no block for %0d cycles", cycle, g, p, stall_limit[g]));

    // next line word
    line_step(cycle, valid, data);
    lane_valid <= valid;
    lane_data <= data;
  end

  // ==========================================================================
  // Ring master: one access outstanding, the ring closes back to the bench
  // ==========================================================================

  typedef struct {
    int          action;      // 0 idle, 1 word, 2 release reset, 3 assert reset
    logic [47:0] word;
    int          outcome;     // 0 nothing, 1 reply, 2 forwarded next cycle, 3 reply or none
  } ring_step_t;

  ring_step_t  ring_queue [$];
  longint      ring_cycle;
  int          ring_outstanding;
  logic [47:0] ring_request;
  int          ring_replies;
  logic [47:0] ring_reply;
  int          ring_forward_due;
  logic [47:0] ring_forward_word;
  longint      ring_forward_cycle;
  longint      ring_reset_cycle;
  int          ring_in_reset;
  int          ring_taken;
  real         ring_request_ns;

  always @(negedge ring_clk) begin
    ring_step_t  step;
    logic [47:0] word;
    ring_cycle = ring_cycle + 1;

    // words coming back
    if (ring_in_reset != 0 && ring_cycle - ring_reset_cycle > 4 && ring_out_valid === 1'b1)
      bench_error($sformatf("ring cycle %0d: ring_out_valid during the ring reset", ring_cycle));
    if (ring_out_valid === 1'b1 && (ring_in_reset == 0 || ring_cycle - ring_reset_cycle <= 4)) begin
      word = ring_out_data;
      if (ring_forward_due != 0 && ring_forward_cycle == ring_cycle) begin
        if (word != ring_forward_word)
          bench_error($sformatf("ring cycle %0d: forwarded word %012x, expected %012x", ring_cycle, word, ring_forward_word));
        ring_forward_due = 0;
      end else if (ring_outstanding != 0 && word[47] == 1'b1) begin
        if (word[45:32] != {4'd0, ring_request[41:32]})
          bench_error($sformatf("ring cycle %0d: reply %012x to request %012x", ring_cycle, word, ring_request));
        if (word[47:46] == OP_ERROR && word[31:0] != 32'd0)
          bench_error($sformatf("ring cycle %0d: error reply %012x with data", ring_cycle, word));
        if (word[47:46] == OP_OK && ring_request[46] == 1'b1 && word[31:0] != ring_request[31:0])
          bench_error($sformatf("ring cycle %0d: write reply %012x to %012x", ring_cycle, word, ring_request));
        ring_reply = word;
        ring_replies = ring_replies + 1;
        ring_outstanding = 0;
      end else if (ring_in_reset == 0) begin
        bench_error($sformatf("ring cycle %0d: unexpected word %012x on ring_out", ring_cycle, word));
      end
    end
    if (ring_forward_due != 0 && ring_cycle >= ring_forward_cycle) begin
      bench_error($sformatf("ring cycle %0d: forwarded word %012x did not come back", ring_cycle, ring_forward_word));
      ring_forward_due = 0;
    end

    // next word
    ring_in_valid <= 1'b0;
    ring_in_data <= 48'd0;
    if (ring_queue.size() > 0) begin
      step = ring_queue.pop_front();
      if (step.action == 3) begin
        ring_rst_n <= 1'b0;
        ring_in_reset = 1;
        ring_reset_cycle = ring_cycle;
        ring_outstanding = 0;
        ring_forward_due = 0;
      end
      if (step.action == 2) begin
        ring_rst_n <= 1'b1;
        ring_in_reset = 0;
      end
      if (step.action == 1 || (step.action == 2 && step.word != 48'd0)) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= step.word;
        if (step.outcome == 1 || step.outcome == 3) begin
          ring_outstanding = 1;
          ring_request = step.word;
          ring_request_ns = $realtime + RING_PERIOD_NS / 2.0;
          ring_taken = ring_taken + 1;
        end
        if (step.outcome == 2) begin
          ring_forward_due = 1;
          ring_forward_cycle = ring_cycle + 1;
          ring_forward_word = step.word[47] ? step.word : {step.word[47:46], step.word[45:42] - 4'd1, step.word[41:0]};
        end
      end
    end
  end

  function automatic logic [47:0] ring_word(input logic [1:0] op, input logic [3:0] hop, input logic [9:0] address,
                                            input logic [31:0] data);
    return {op, hop, address, data};
  endfunction

  task automatic ring_push(input int action, input logic [47:0] word, input int outcome);
    ring_step_t step;
    step.action = action;
    step.word = word;
    step.outcome = outcome;
    ring_queue.push_back(step);
  endtask

  task automatic ring_wait_idle();
    wait (ring_queue.size() == 0);
    @(negedge ring_clk);
  endtask

  // One access; returns the reply
  task automatic ring_access(input logic [1:0] op, input logic [9:0] address, input logic [31:0] data,
                             output logic [47:0] reply);
    int count;
    int waited;
    ring_wait_idle();
    count = ring_replies;
    ring_push(1, ring_word(op, 4'd0, address, data), 1);
    waited = 0;
    while (ring_replies == count) begin
      @(negedge ring_clk);
      waited = waited + 1;
      if (waited > 400)
        fatal($sformatf("no ring reply to %012x", ring_word(op, 4'd0, address, data)));
    end
    reply = ring_reply;
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] data);
    logic [47:0] reply;
    ring_access(OP_READ, address, 32'd0, reply);
    if (reply[47:46] != OP_OK)
      bench_error($sformatf("cycle %0d: read of %03x answered with an error", cycle, address));
    data = reply[31:0];
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
    logic [47:0] reply;
    ring_access(OP_WRITE, address, data, reply);
    if (reply[47:46] != OP_OK)
      bench_error($sformatf("cycle %0d: write of %03x answered with an error", cycle, address));
  endtask

  task automatic reg_expect(input logic [9:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != value)
      bench_error($sformatf("cycle %0d: %s reads %08x, expected %08x under mask %08x", cycle, what, data, value, mask));
  endtask

  function automatic logic [9:0] group_address(input int g, input int offset);
    return GROUP_BASE[g] + 10'(offset);
  endfunction

  // Group registers; a write to CTRL or XBAR restarts the group
  task automatic group_write(input int g, input int offset, input logic [31:0] data);
    reg_write(group_address(g, offset), data);
    if (offset == REG_CTRL || offset == REG_XBAR)
      restart_cycle[g] = cycle;
  endtask

  task automatic group_read(input int g, input int offset, output logic [31:0] data);
    reg_read(group_address(g, offset), data);
  endtask

  // ==========================================================================
  // Line and group set-up
  // ==========================================================================

  int xbar_select [2][4];

  // Skews in ns per transmitter lane; lane_map gives PCS lanes by position
  task automatic line_group(input int tx, input int mode, input int ppm, input real skew0, input real skew1,
                            input real skew2, input real skew3);
    real skews [4];
    skews = '{skew0, skew1, skew2, skew3};
    tx_configure(tx, mode, marker_interval);
    for (int i = 0; i < 8; i++)
      if (lane_tx[i] == tx) begin
        lane_skew[i] = int'(skews[lane_position[i]] * ((mode == MODE_40G) ? BITS_PER_NS_40G : BITS_PER_NS));
        lane_ppm[i] = ppm;
        // a starting phase below one word's credit, so that no lane starts with two words at once
        lane_accumulator[i] = longint'(bench_draw() % 32'd128) * 1000000;
        if (lane_ten_gig[i] != 0 || mode == MODE_40G)
          lane_accumulator[i] = lane_accumulator[i] % 64000000;
        lane_restart(i);
      end
  endtask

  function automatic void shuffle_lanes(input int tx, input int count);
    int j;
    int swap;
    for (int lane = count - 1; lane > 0; lane--) begin
      j = int'(bench_draw() % (lane + 1));
      swap = tx_lane_map[tx][lane];
      tx_lane_map[tx][lane] = tx_lane_map[tx][j];
      tx_lane_map[tx][j] = swap;
    end
  endfunction

  // PCS lane (s + shift) mod 20 on slot s of the group whose lanes come from inputs x0 to x3
  function automatic void rotate_lanes(input int tx, input int shift, input int x0, input int x1, input int x2,
                                       input int x3);
    int inputs [4];
    int interleave;
    inputs = '{x0, x1, x2, x3};
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 5; k++) begin
        interleave = ((k - lane_skew[inputs[p]]) % 5 + 5) % 5;
        tx_lane_map[tx][5 * lane_position[inputs[p]] + interleave] = (5 * p + k + shift) % 20;
      end
    for (int i = 0; i < 8; i++)
      if (lane_tx[i] == tx)
        lane_restart(i);
  endfunction

  // Last-arriving PCS lane: the smallest reader position after the skew
  function automatic void find_last_lanes();
    longint lowest;
    for (int tx = 0; tx < 2; tx++) begin
      lowest = longint'(1) <<< 50;
      last_lane[tx] = 0;
      for (int i = 0; i < 8; i++)
        if (lane_tx[i] == tx && lane_noise[i] == 0)
          for (int k = 0; k < reader_count[i]; k++)
            if (reader_pointer[i][k] < lowest) begin
              lowest = reader_pointer[i][k];
              last_lane[tx] = reader_lane[i][k];
            end
    end
  endfunction

  // A search over lanes already past their skew finds no last lane, so a group whose lines
  // keep running keeps the one it has
  function automatic void find_group_last_lane(input int tx);
    int kept;
    kept = last_lane[1 - tx];
    find_last_lanes();
    last_lane[1 - tx] = kept;
  endfunction

  // Checker sources follow the crossbar selects and the transmitter lanes
  function automatic void map_group(input int g, input int mode);
    int input_lane;
    group_mode[g] = mode;
    for (int p = 0; p < 4; p++) begin
      input_lane = xbar_select[g][(mode == MODE_QUAD) ? p : 0];
      check_source_tx[g][p] = lane_tx[input_lane];
      check_source_port[g][p] = (mode == MODE_QUAD) ? lane_position[input_lane] : 0;
      port_ten_gig[g][p] = lane_ten_gig[input_lane];
    end
    check_reset_group(g);
  endfunction

  task automatic configure_group(input int g, input int mode, input logic [3:0] port_10g, input int x0, input int x1,
                                 input int x2, input int x3);
    xbar_select[g] = '{x0, x1, x2, x3};
    loss_allowed[g] = 1;
    gates_expect(g, GATES_FREE);
    group_write(g, REG_XBAR, {16'd0, 4'(x3), 4'(x2), 4'(x1), 4'(x0)});
    group_write(g, REG_CTRL, {24'd0, port_10g, 2'b00, 2'(mode)});

    // Blocks of the old mode leave until the writes restart the group
    map_group(g, mode);

    // The restart clears the lock state. Block lock takes 64 blocks, longer than these reads.
    reg_expect(group_address(g, REG_BLOCK_LOCK), 32'hFFFFF, 0, $sformatf("group %0d BLOCK_LOCK after a restart", g));
    reg_expect(group_address(g, REG_AM_LOCK), 32'hFFFFF, 0, $sformatf("group %0d AM_LOCK after a restart", g));
    if (mode == MODE_OFF)
      gates_expect(g, GATES_OFF);
  endtask

  function automatic longint period_cycles(input int mode);
    // marker period: interval blocks of 66 bits per PCS lane, line word rate 75/128
    if (mode == MODE_100G)
      return longint'(real'(marker_interval) * 66.0 * 5.0 / (40.0 * 75.0 / 128.0));
    return longint'(real'(marker_interval) * 66.0 / (40.0 * 75.0 / 128.0));
  endfunction

  task automatic core_cycles(input longint count);
    for (longint n = 0; n < count; n++)
      @(negedge core_clk);
  endtask

  task automatic wait_up(input int g, input logic [3:0] mask, input longint timeout);
    logic [31:0] status;
    logic [31:0] block_lock;
    logic [31:0] am_lock;
    longint      start;
    start = cycle;
    forever begin
      group_read(g, REG_STATUS, status);
      if ((status[3:0] & mask) == mask)
        break;
      if (cycle - start > timeout) begin
        group_read(g, REG_BLOCK_LOCK, block_lock);
        group_read(g, REG_AM_LOCK, am_lock);
        if (group_mode[g] != MODE_QUAD)
          check_slot_lanes(g);
        fatal($sformatf("group %0d: ports %04b not up after %0d cycles (STATUS %08x, BLOCK_LOCK %05x, AM_LOCK %05x)",
                        g, mask, timeout, status, block_lock[19:0], am_lock[19:0]));
      end
      core_cycles(200);
    end
    $display("cycle %0d: group %0d ports %04b up", cycle, g, mask);
  endtask

  task automatic wait_synced(input int g, input int p, input longint timeout);
    longint start;
    start = cycle;
    while (check_synced[g][p] == 0) begin
      if (cycle - start > timeout)
        fatal($sformatf("group %0d port %0d: no recognisable output %0d cycles after lock", g, p, timeout));
      core_cycles(50);
    end
  endtask

  // Strict checking from here: no loss, no resynchronisation
  task automatic hold_lossless(input int g, input int ports);
    for (int p = 0; p < ports; p++)
      wait_synced(g, p, 4000);
    loss_allowed[g] = 0;
    if (ports == ((group_mode[g] == MODE_QUAD) ? 4 : 1))
      gates_expect(g, GATES_LOCKED);
  endtask

  task automatic latency_start(input int g);
    for (int p = 0; p < 4; p++) begin
      latency_max[g][p] = -1;
      latency_min[g][p] = 1 << 30;
      latency_count[g][p] = 0;
      latency_worst[g][p] = -1;
      lock_spread[g][p] = 0;
      latency_locks[g][p] = 0;
      raw_min[g][p] = 1 << 30;
      raw_max[g][p] = -1;
      deviation_min[g][p] = 1 << 30;
      deviation_max[g][p] = -(1 << 30);
      latency_last[g][p] = -1;
      rate_event[g][p] = 0;
    end
    events_inserted[g] = 0;
    events_deleted[g] = 0;
    latency_enable[g] = 1;
  endtask

  task automatic rate_start(input int g, input int minimum);
    gap_minimum[g] = minimum;
    rate_periods[g] = -1;
    rate_enable[g] = 1;
  endtask

  function automatic real rate_of(input int g);
    if (rate_periods[g] < 1)
      return 0.0;
    return real'(rate_last_blocks[g] - rate_first_blocks[g]) / real'(rate_last_cycle[g] - rate_first_cycle[g]);
  endfunction

  // Latency figures over the groups and ports that measured it: the latency at the set
  // point, its spread within each lock, and for the record the queue deviation and the
  // latency as measured
  task automatic report_latency(input int limit);
    longint worst;
    longint spread;
    longint count;
    longint locks;
    longint raw_low;
    longint raw_high;
    longint deviation_low;
    longint deviation_high;
    worst = -1;
    spread = 0;
    count = 0;
    raw_low = 1 << 30;
    raw_high = -1;
    deviation_low = 1 << 30;
    deviation_high = -(1 << 30);
    for (int g = 0; g < 2; g++)
      for (int p = 0; p < 4; p++) begin
        count = count + latency_count[g][p];
        latency_close(g, p);
        if (latency_locks[g][p] == 0)
          continue;
        $display("group %0d port %0d: latency at the set point up to %0d cycles, spread %0d within %0d locks; measured %0d to %0d, queue deviation %0d to %0d",
                 g, p, latency_worst[g][p], lock_spread[g][p], latency_locks[g][p], raw_min[g][p], raw_max[g][p],
                 deviation_min[g][p], deviation_max[g][p]);
        worst = (latency_worst[g][p] > worst) ? latency_worst[g][p] : worst;
        spread = (lock_spread[g][p] > spread) ? lock_spread[g][p] : spread;
        raw_low = (raw_min[g][p] < raw_low) ? raw_min[g][p] : raw_low;
        raw_high = (raw_max[g][p] > raw_high) ? raw_max[g][p] : raw_high;
        deviation_low = (deviation_min[g][p] < deviation_low) ? deviation_min[g][p] : deviation_low;
        deviation_high = (deviation_max[g][p] > deviation_high) ? deviation_max[g][p] : deviation_high;
      end
    if (count == 0) begin
      bench_error("no latency measured");
      return;
    end
    $display("FIGURE latency_cycles %0d", worst);
    $display("FIGURE latency_spread_cycles %0d", spread);
    $display("FIGURE queue_deviation_min_cycles %0d", deviation_low);
    $display("FIGURE queue_deviation_max_cycles %0d", deviation_high);
    $display("FIGURE raw_latency_min_cycles %0d", raw_low);
    $display("FIGURE raw_latency_max_cycles %0d", raw_high);
    if (worst > 36)
      bench_error($sformatf("latency %0d cycles above the limit of 36", worst));
    if (spread > longint'(limit))
      bench_error($sformatf("latency spread %0d cycles above %0d", spread, limit));
  endtask

  task automatic expect_counters_zero(input int g);
    reg_expect(group_address(g, REG_SH_ERRORS), 32'hFFFF, 0, $sformatf("group %0d SH_ERRORS", g));
    reg_expect(group_address(g, REG_MARKER_ERRORS), 32'hFFFF, 0, $sformatf("group %0d MARKER_ERRORS", g));
    reg_expect(group_address(g, REG_DESKEW_OVERFLOWS), 32'hFFFF, 0, $sformatf("group %0d DESKEW_OVERFLOWS", g));
    reg_expect(group_address(g, REG_RM_OVERFLOWS), 32'hFFFF, 0, $sformatf("group %0d RM_OVERFLOWS[0]", g));

    // ports 1 to 3 exist only in quad mode
    if (group_mode[g] != MODE_QUAD)
      for (int p = 1; p < 4; p++) begin
        reg_expect(group_address(g, REG_RM_OVERFLOWS + p), 32'hFFFF, 0, $sformatf("group %0d RM_OVERFLOWS[%0d]", g, p));
        reg_expect(group_address(g, REG_IDLES_INSERTED + p), 32'hFFFF, 0, $sformatf("group %0d IDLES_INSERTED[%0d]", g, p));
        reg_expect(group_address(g, REG_IDLES_DELETED + p), 32'hFFFF, 0, $sformatf("group %0d IDLES_DELETED[%0d]", g, p));
      end
  endtask

  task automatic report_rate_match(input int g, input int p);
    logic [31:0] inserted;
    logic [31:0] deleted;
    group_read(g, REG_IDLES_INSERTED + p, inserted);
    group_read(g, REG_IDLES_DELETED + p, deleted);
    $display("group %0d port %0d: %0d blocks, idles inserted %0d deleted %0d (registers %0d %0d), %0d resyncs",
             g, p, check_blocks[g][p], check_inserted[g][p], check_deleted[g][p], inserted[15:0], deleted[15:0],
             check_resyncs[g][p]);
  endtask

  // Expected SLOT_LANE of every active slot from the bench's own lane map, and 0 in every
  // slot that the mode leaves unused
  task automatic check_slot_lanes(input int g);
    logic [31:0] data;
    int          input_lane;
    for (int s = 0; s < 20; s++) begin
      group_read(g, REG_SLOT_LANE + s, data);
      if (group_mode[g] == MODE_100G || (group_mode[g] == MODE_40G && s % 5 == 0)) begin
        input_lane = xbar_select[g][s / 5];
        if (data[8] != 1'b1 || int'(data[4:0]) != reader_lane[input_lane][(group_mode[g] == MODE_40G) ? 0 : s % 5])
          bench_error($sformatf("group %0d SLOT_LANE[%0d] = %08x, expected lane %0d valid", g, s, data,
                                reader_lane[input_lane][(group_mode[g] == MODE_40G) ? 0 : s % 5]));
      end else if (data != 32'd0) begin
        bench_error($sformatf("group %0d SLOT_LANE[%0d] = %08x in mode %0d, expected 0 in an unused slot", g, s, data,
                              group_mode[g]));
      end
    end
  endtask

  // SLOT_LANE reads 0 in every slot without marker lock
  task automatic check_unlocked_slots(input int g, input string when);
    logic [31:0] data;
    int          unlocked;
    unlocked = 0;
    for (int s = 0; s < 20; s++) begin
      group_read(g, REG_SLOT_LANE + s, data);
      if (data[8] == 1'b0) begin
        unlocked = unlocked + 1;
        if (data != 32'd0)
          bench_error($sformatf("group %0d SLOT_LANE[%0d] = %08x %s, expected 0 without marker lock", g, s, data, when));
      end
    end
    if (unlocked == 0)
      bench_error($sformatf("group %0d: every slot had marker lock %s, so no unlocked slot was read", g, when));
  endtask

  function automatic int slot_of_lane(input int g, input int lane);
    for (int s = 0; s < 20; s++)
      if (reader_lane[xbar_select[g][s / 5]][(group_mode[g] == MODE_40G) ? 0 : s % 5] == lane
          && (group_mode[g] == MODE_100G || s % 5 == 0))
        return s;
    return -1;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic power_up();
    logic [47:0] reply;
    core_reset_cycle = 0;
    ring_in_reset = 1;
    ring_reset_cycle = 0;
    repeat (3) @(negedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_push(2, 48'd0, 0);
    repeat (3)
      ring_push(0, 48'd0, 0);
    ring_wait_idle();

    // core answers errors during its reset extension
    repeat (40) begin
      ring_access(OP_READ, REG_ID, 32'd0, reply);
      if (reply[47:46] == OP_OK)
        break;
    end
    if (reply[47:46] != OP_OK || reply[31:0] != ID_VALUE)
      fatal($sformatf("ID reads %012x", reply));
  endtask

  task automatic set_marker_interval();
    gates_expect(0, GATES_FREE);
    gates_expect(1, GATES_FREE);
    reg_write(REG_MARKER_INTERVAL, 32'(interval_written));
    reg_expect(REG_MARKER_INTERVAL, 32'hFFFF, 32'(marker_interval), "MARKER_INTERVAL");
    restart_cycle[0] = cycle;
    restart_cycle[1] = cycle;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    // The faster line fills its gaps with ordered sets alone, so only their repeats can be deleted.
    tx_ordered_gaps[0] = 1;
    line_group(0, MODE_100G, 100, 37.0, 180.0, 0.0, 95.0);
    line_group(1, MODE_100G, -100, 120.0, 0.0, 180.0, 61.0);
    find_last_lanes();
    set_marker_interval();
    configure_group(0, MODE_100G, 4'd0, 0, 1, 2, 3);
    configure_group(1, MODE_100G, 4'd0, 4, 5, 6, 7);
    wait_up(0, 4'b0001, lock_timeout);
    wait_up(1, 4'b0001, lock_timeout);
    hold_lossless(0, 1);
    hold_lossless(1, 1);
    stall_limit[0] = 100;
    stall_limit[1] = 100;
    for (int g = 0; g < 2; g++) begin
      latency_start(g);
      rate_start(g, 8);
    end
    while (rate_periods[0] < measure_periods || rate_periods[1] < measure_periods) begin
      core_cycles(1000);
      if (cycle > watchdog_cycles - 20000)
        fatal($sformatf("only %0d and %0d whole marker periods seen", rate_periods[0], rate_periods[1]));
    end
    report_latency(spread_limit);

    // group 0 deletes repeated ordered sets and group 1 inserts idles
    $display("latency at the set point kept across %0d deletions in group 0 and %0d insertions in group 1",
             events_deleted[0], events_inserted[1]);
    if (events_deleted[0] == 0 || events_inserted[1] == 0)
      bench_error("no latency measured across an idle deletion and an insertion");
    $display("group 0: %0.4f blocks per cycle, group 1: %0.4f, over %0d periods; marker gaps %0d to %0d cycles",
             rate_of(0), rate_of(1), measure_periods, gap_shortest[0], gap_longest[0]);
    $display("FIGURE blocks_per_cycle %0.4f", (rate_of(0) < rate_of(1)) ? rate_of(0) : rate_of(1));
    if (rate_of(0) < 1.42 || rate_of(1) < 1.42)
      bench_error("throughput below 1.42 blocks per cycle");
    for (int g = 0; g < 2; g++) begin
      expect_counters_zero(g);
      report_rate_match(g, 0);
    end
  endtask

  task automatic run_permuted();
    shuffle_lanes(0, 20);
    shuffle_lanes(1, 20);

    // A false marker five rounds after the markers of periods 1 and 3, while the engines take
    // their first slots. Only a block one interval after the candidate confirms it.
    tx_false_markers[0] = 16'b1010;
    tx_false_markers[1] = 16'b1010;
    lane_position = '{1, 3, 0, 2, 2, 0, 3, 1};
    line_group(0, MODE_100G, 0, 90.0, 50.0, 0.0, 0.0);
    line_group(1, MODE_100G, 0, 12.0, 160.0, 77.0, 0.0);

    // inputs 2 and 3 share a valid pattern and differ by whole 64-bit slot words
    lane_skew[2] = 0;
    lane_skew[3] = 640;
    lane_accumulator[3] = lane_accumulator[2];
    lane_start = '{3, 7, 0, 0, 0, 2, 5, 11};
    for (int i = 0; i < 8; i++)
      lane_start[i] = lane_start[i] + int'(cycle);
    for (int i = 0; i < 8; i++)
      lane_restart(i);
    find_last_lanes();
    set_marker_interval();
    configure_group(0, MODE_100G, 4'd0, 2, 3, 1, 0);
    configure_group(1, MODE_100G, 4'd0, 6, 4, 7, 5);
    wait_up(0, 4'b0001, lock_timeout);
    wait_up(1, 4'b0001, lock_timeout);
    hold_lossless(0, 1);
    hold_lossless(1, 1);
    stall_limit[0] = 100;
    stall_limit[1] = 100;
    check_slot_lanes(0);
    check_slot_lanes(1);
    core_cycles(period_cycles(MODE_100G));
    for (int g = 0; g < 2; g++) begin
      latency_start(g);
      rate_start(g, 8);
    end
    core_cycles(period_cycles(MODE_100G) * measure_periods);
    report_latency(spread_limit);
    for (int g = 0; g < 2; g++) begin
      $display("group %0d: %0.4f blocks per cycle over %0d marker periods", g, rate_of(g), rate_periods[g]);
      if (rate_of(g) < 1.4205 * (1.0 - 1.0 / real'(marker_interval)) - 0.002)
        bench_error($sformatf("group %0d: %0.4f blocks per cycle, below the paced rate", g, rate_of(g)));
      expect_counters_zero(g);
      report_rate_match(g, 0);
    end
  endtask

  task automatic run_forty_hundred();
    logic [31:0] am_lock;
    logic [31:0] status;
    longint      start;

    // Group 0 first at 100G with PCS lane 18 sent in place of lane 19. Every slot locks, but
    // with a lane number missing the port must not align. Group 1 carries PCS lane (s + 5)
    // mod 20 on slot s.
    line_group(0, MODE_100G, 50, 0.0, 180.0, 60.0, 121.0);
    tx_lane_map[0][19] = 18;
    for (int i = 0; i < 4; i++)
      lane_restart(i);
    line_group(1, MODE_100G, -50, 150.0, 0.0, 30.0, 90.0);
    rotate_lanes(1, 5, 4, 5, 6, 7);
    find_last_lanes();
    set_marker_interval();
    configure_group(0, MODE_100G, 4'd0, 0, 1, 2, 3);
    configure_group(1, MODE_100G, 4'd0, 4, 5, 6, 7);
    wait_up(1, 4'b0001, lock_timeout);
    hold_lossless(1, 1);
    stall_limit[1] = 100;
    check_slot_lanes(1);
    start = cycle;
    forever begin
      group_read(0, REG_AM_LOCK, am_lock);
      if (am_lock[19:0] == 20'hFFFFF)
        break;
      if (cycle - start > lock_timeout)
        fatal($sformatf("group 0 with lane 19 missing: AM_LOCK %05x after %0d cycles", am_lock[19:0], lock_timeout));
      core_cycles(200);
    end
    check_slot_lanes(0);
    start = cycle;
    while (cycle - start < period_cycles(MODE_100G)) begin
      group_read(0, REG_STATUS, status);
      if (status[0] != 1'b0) begin
        bench_error($sformatf("cycle %0d: group 0 aligned with PCS lane 19 missing", cycle));
        break;
      end
      core_cycles(200);
    end
    if (check_blocks[0][0] != 0)
      bench_error($sformatf("group 0 delivered %0d blocks with PCS lane 19 missing", check_blocks[0][0]));
    $display("cycle %0d: group 0 locked every slot and stayed down without lane 19", cycle);

    // then 40G
    tx_lane_map[0][19] = 19;
    tx_lane_map[0][0] = 3;
    tx_lane_map[0][1] = 1;
    tx_lane_map[0][2] = 0;
    tx_lane_map[0][3] = 2;
    line_group(0, MODE_40G, 50, 0.0, 180.0, 60.0, 121.0);
    find_last_lanes();
    configure_group(0, MODE_40G, 4'd0, 0, 1, 2, 3);
    wait_up(0, 4'b0001, lock_timeout);
    hold_lossless(0, 1);
    stall_limit[0] = 100;
    check_slot_lanes(0);
    core_cycles(period_cycles(MODE_100G));
    latency_start(0);
    latency_start(1);
    rate_start(0, 5);
    rate_start(1, 8);
    core_cycles(period_cycles(MODE_100G) * measure_periods);
    report_latency(spread_limit);
    $display("group 0: %0.4f, group 1: %0.4f blocks per cycle", rate_of(0), rate_of(1));
    if (rate_of(0) < 0.5682 * (1.0 - 1.0 / real'(marker_interval)) - 0.002)
      bench_error($sformatf("group 0 at 40G: %0.4f blocks per cycle, below the paced rate", rate_of(0)));
    expect_counters_zero(0);
    expect_counters_zero(1);
  endtask

  task automatic run_quad();
    logic [31:0] status;
    logic [31:0] value [2];
    real         rate;
    real         nominal;
    longint      start;
    lane_ten_gig[3] = 1;
    lane_noise[2] = 1;
    line_group(0, MODE_QUAD, 0, 0.0, 0.0, 0.0, 0.0);
    lane_ppm[0] = 100;
    lane_ppm[1] = -100;

    // Port 3 fills its gaps with ordered sets alone and runs fast enough to need several
    // deletions in the window, each of which must take the second of two identical ones.
    lane_ppm[3] = 3000;
    tx_sequence_gaps[0][3] = 1;
    for (int i = 0; i < 4; i++)
      lane_restart(i);
    tx_configure(1, MODE_OFF, marker_interval);
    find_last_lanes();

    // Both groups take the same lanes with the same settings, and the interval write restarts
    // them in the same cycle.
    configure_group(0, MODE_QUAD, 4'b1000, 0, 1, 2, 3);
    configure_group(1, MODE_QUAD, 4'b1000, 0, 1, 2, 3);
    set_marker_interval();
    twin_enable = 1;
    for (int g = 0; g < 2; g++)
      wait_up(g, 4'b1011, lock_timeout);
    for (int g = 0; g < 2; g++) begin
      for (int p = 0; p < 4; p++)
        if (p != 2)
          wait_synced(g, p, 4000);
      loss_allowed[g] = 0;
      stall_limit[g] = 300;
    end
    core_cycles(2000);
    for (int g = 0; g < 2; g++) begin
      latency_start(g);
      for (int p = 0; p < 4; p++)
        port_window_blocks[g][p] = 0;
    end
    start = cycle;
    core_cycles(longint'(measure_periods));
    report_latency(spread_limit);
    for (int g = 0; g < 2; g++) begin
      for (int p = 0; p < 4; p++) begin
        if (p == 2)
          continue;
        rate = real'(port_window_blocks[g][p]) / real'(cycle - start);
        nominal = (p == 3) ? 1250.0 / 8800.0 : 3125.0 / 8800.0;
        $display("group %0d port %0d: %0.5f blocks per cycle, nominal %0.5f", g, p, rate, nominal);
        if (rate < nominal * 0.995 || rate > nominal * 1.005)
          bench_error($sformatf("group %0d port %0d paced at %0.5f blocks per cycle, nominal %0.5f", g, p, rate, nominal));
        report_rate_match(g, p);
        reg_expect(group_address(g, REG_RM_OVERFLOWS + p), 32'hFFFF, 0, $sformatf("group %0d RM_OVERFLOWS[%0d]", g, p));
      end
      $display("group %0d port 3: %0d repeated ordered sets deleted", g, check_sets_deleted[g][3]);
      if (check_sets_deleted[g][3] == 0)
        bench_error($sformatf("group %0d port 3 deleted no repeated ordered set", g));
      if (check_blocks[g][2] != 0)
        bench_error($sformatf("group %0d port 2 without signal delivered %0d blocks", g, check_blocks[g][2]));
      group_read(g, REG_STATUS, status);
      if (status[3:0] != 4'b1011)
        bench_error($sformatf("group %0d STATUS %08x, expected ports 0, 1 and 3 up", g, status));
    end

    // same events counted in both groups
    for (int offset = REG_SH_ERRORS; offset < REG_BIP_ERRORS; offset++) begin
      for (int g = 0; g < 2; g++)
        group_read(g, offset, value[g]);
      if (value[0] != value[1])
        bench_error($sformatf("register %03x reads %08x in group 0 and %08x in group 1", group_address(0, offset),
                              value[0], value[1]));
    end
    $display("cycle %0d: %0d cycles in which the groups differ", cycle, twin_mismatches);
  endtask

  task automatic run_bip_markers();
    logic [31:0] data;
    logic [31:0] am_lock;
    int          lane_errors [20];
    int          slot;
    int          seen_drop;
    longint      start;
    longint      aligned_round;
    shuffle_lanes(0, 20);
    line_group(0, MODE_100G, 0, 40.0, 0.0, 130.0, 75.0);
    tx_configure(1, MODE_OFF, marker_interval);
    find_last_lanes();
    set_marker_interval();
    configure_group(0, MODE_100G, 4'd0, 0, 1, 2, 3);
    configure_group(1, MODE_OFF, 4'd0, 4, 5, 6, 7);
    wait_up(0, 4'b0001, lock_timeout);
    hold_lossless(0, 1);

    // A BIP3 error in the first interval after alignment, on lane 5. The port aligns at the
    // marker round before its first output, and the next marker must be compared.
    aligned_round = check_sync_round[0][0] - (check_sync_round[0][0] % longint'(marker_interval)
                    - MARKER_FIRST % longint'(marker_interval) + longint'(marker_interval)) % longint'(marker_interval);
    if (tx_round[0] > aligned_round + longint'(marker_interval))
      fatal($sformatf("the marker after the alignment marker of round %0d was sent before the port came up", aligned_round));
    $display("cycle %0d: output from round %0d, aligned at the marker of round %0d, BIP3 error in lane 5's next marker (round %0d to send)",
             cycle, check_sync_round[0][0], aligned_round, tx_round[0]);
    lane_errors = '{default: 0};
    lane_errors[5] = 1;
    bip_inject[0][5] = 1;
    check_slot_lanes(1);
    core_cycles(2 * period_cycles(MODE_100G));
    for (int lane = 0; lane < 20; lane++)
      reg_expect(group_address(0, REG_BIP_ERRORS + lane), 32'hFFFF, 32'(lane_errors[lane]),
                 $sformatf("BIP_ERRORS[%0d] after the first interval", lane));

    // BIP3 errors: lane 2 once, lane 9 twice, lane 17 three times
    bip_inject[0][2] = 1;
    bip_inject[0][9] = 2;
    bip_inject[0][17] = 3;
    lane_errors[2] = 1;
    lane_errors[9] = 2;
    lane_errors[17] = 3;
    core_cycles(measure_periods * period_cycles(MODE_100G));
    for (int lane = 0; lane < 20; lane++)
      reg_expect(group_address(0, REG_BIP_ERRORS + lane), 32'hFFFF, 32'(lane_errors[lane]),
                 $sformatf("BIP_ERRORS[%0d]", lane));
    reg_expect(group_address(0, REG_MARKER_ERRORS), 32'hFFFF, 0, "MARKER_ERRORS after BIP errors");
    reg_expect(group_address(0, REG_STATUS), 32'h1, 32'h1, "STATUS after BIP errors");

    // four corrupted markers on lane 11: marker lock of its slot alone is lost and regained
    slot = slot_of_lane(0, 11);
    loss_allowed[0] = 1;
    marker_corrupt[0][11] = 4;
    seen_drop = 0;
    start = cycle;
    while (seen_drop == 0) begin
      group_read(0, REG_AM_LOCK, am_lock);
      if (am_lock[slot] == 1'b0) begin
        seen_drop = 1;
        if (am_lock[19:0] != (20'hFFFFF & ~(20'd1 << slot)))
          bench_error($sformatf("AM_LOCK %05x after corrupted markers on lane 11 (slot %0d)", am_lock[19:0], slot));
      end else if (am_lock[19:0] != 20'hFFFFF) begin
        bench_error($sformatf("AM_LOCK %05x: another slot lost marker lock", am_lock[19:0]));
        seen_drop = 1;
      end
      if (cycle - start > 8 * period_cycles(MODE_100G))
        fatal("marker lock of lane 11 not dropped after four corrupted markers");
    end
    $display("cycle %0d: slot %0d lost marker lock", cycle, slot);

    // Lane 14's next marker falls while the port is down or is the first after it is up again.
    // Lane 14 stayed checked, so its BIP3 is compared either way.
    bip_inject[0][14] = 1;
    lane_errors[14] = 1;
    start = cycle;
    forever begin
      group_read(0, REG_AM_LOCK, am_lock);
      if (am_lock[19:0] == 20'hFFFFF)
        break;
      if (cycle - start > lock_timeout)
        fatal($sformatf("marker lock not regained (AM_LOCK %05x)", am_lock[19:0]));
      core_cycles(200);
    end
    $display("cycle %0d: slot %0d regained marker lock", cycle, slot);
    group_read(0, REG_SLOT_LANE + slot, data);
    if (data[8] != 1'b1 || data[4:0] != 5'd11)
      bench_error($sformatf("SLOT_LANE[%0d] = %08x after relock, expected lane 11", slot, data));
    reg_expect(group_address(0, REG_MARKER_ERRORS), 32'hFFFF, 4, "MARKER_ERRORS after four corrupted markers");
    wait_up(0, 4'b0001, lock_timeout);
    check_synced[0][0] = 0;
    hold_lossless(0, 1);
    core_cycles(2 * period_cycles(MODE_100G));

    // Lane 11's first marker after it rejoined is not compared
    for (int lane = 0; lane < 20; lane++)
      reg_expect(group_address(0, REG_BIP_ERRORS + lane), 32'hFFFF, 32'(lane_errors[lane]),
                 $sformatf("BIP_ERRORS[%0d] after the port came back up", lane));
  endtask

  // Ring reset, with the words at edges k, k+1 and k+2 discarded and the first request
  // for the node at k+9, by when the core has acknowledged the reset and seen it end and
  // the node's ready level has risen (interface specification, section 5.3)
  task automatic ring_reset_then(input logic [47:0] first_access, input int cycles_low);
    int count;
    int waited;
    ring_wait_idle();
    ring_push(3, 48'd0, 0);
    repeat (cycles_low)
      ring_push(0, 48'd0, 0);
    count = ring_replies;
    ring_push(2, ring_word(OP_WRITE, 4'd0, REG_SCRATCH, 32'hDEAD0001), 0);
    ring_push(1, ring_word(OP_WRITE, 4'd0, REG_SCRATCH, 32'hDEAD0002), 0);
    ring_push(1, ring_word(OP_WRITE, 4'd0, REG_SCRATCH, 32'hDEAD0003), 0);
    repeat (6)
      ring_push(0, 48'd0, 0);
    ring_push(1, first_access, 1);
    waited = 0;
    while (ring_replies == count) begin
      @(negedge ring_clk);
      waited = waited + 1;
      if (waited > 400)
        fatal("no reply to the first access after the ring reset");
    end
    if (ring_reply[47:46] != OP_OK)
      bench_error($sformatf("first access after the ring reset answered %012x", ring_reply));
  endtask

  task automatic scratch_expect(input logic [31:0] value, input string when);
    reg_expect(REG_SCRATCH, 32'hFFFFFFFF, value, $sformatf("SCRATCH %s", when));
  endtask

  task automatic core_reset_pulse(input int cycles_low);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_cycle = cycle;
    loss_allowed[0] = 1;
    loss_allowed[1] = 1;
    core_cycles(longint'(cycles_low));
    core_rst_n = 1'b1;
  endtask

  // Accesses right after a core reset: errors while the core is held, then OK
  task automatic access_after_core_reset(input int error_first);
    logic [47:0] reply;
    int          errors_seen;
    errors_seen = 0;
    forever begin
      ring_access(OP_READ, REG_SCRATCH, 32'd0, reply);
      if (reply[47:46] == OP_OK)
        break;
      errors_seen = errors_seen + 1;
      if (errors_seen > 20)
        fatal("core still answering errors 20 accesses after its reset");
    end
    if (errors_seen == 0 && error_first != 0)
      bench_error("first access after the core reset was not answered with an error");
    if (reply[31:0] != 32'd0)
      bench_error($sformatf("SCRATCH %08x after the core reset", reply[31:0]));
    $display("cycle %0d: %0d error replies after the core reset", cycle, errors_seen);
  endtask

  task automatic quad_traffic_again();
    set_marker_interval();
    configure_group(0, MODE_QUAD, 4'd0, 0, 1, 2, 3);
    configure_group(1, MODE_OFF, 4'd0, 4, 5, 6, 7);
    wait_up(0, 4'b1111, lock_timeout);
    hold_lossless(0, 4);
  endtask

  task automatic run_resets();
    logic [47:0] reply;
    int          count;
    int          waited;
    real         released_ns;

    // SLOT_LANE before any lock
    check_unlocked_slots(0, "after power-up");
    check_unlocked_slots(1, "after power-up");
    line_group(0, MODE_QUAD, 0, 0.0, 3.0, 7.0, 11.0);
    tx_configure(1, MODE_OFF, marker_interval);
    find_last_lanes();
    quad_traffic_again();
    stall_limit[0] = 300;

    // forwarding: a request for a later node and another node's reply
    ring_wait_idle();
    ring_push(1, ring_word(OP_WRITE, 4'd3, REG_SCRATCH, 32'h12345678), 2);
    ring_push(0, 48'd0, 0);
    ring_push(1, ring_word(OP_OK, 4'd5, 10'h155, 32'hCAFEF00D), 2);
    ring_push(0, 48'd0, 0);
    ring_wait_idle();
    repeat (2) @(negedge ring_clk);
    scratch_expect(0, "after forwarded writes");
    ring_access(OP_READ, 10'h3FF, 32'd0, reply);
    if (reply[47:46] != OP_ERROR)
      bench_error($sformatf("read of an unmapped address answered %012x", reply));
    ring_access(OP_WRITE, REG_ID, 32'h0, reply);
    if (reply[47:46] != OP_ERROR)
      bench_error($sformatf("write to ID answered %012x", reply));
    reg_expect(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID after a write");

    // ring reset alone after an even and an odd number of accesses
    reg_write(REG_SCRATCH, 32'h00000001);
    if (ring_taken % 2 != 0)
      scratch_expect(1, "before the ring reset");
    ring_reset_then(ring_word(OP_READ, 4'd0, REG_SCRATCH, 32'd0), 8);
    if (ring_reply[31:0] != 32'h1)
      bench_error($sformatf("SCRATCH %08x in the first access after a ring reset (even count)", ring_reply[31:0]));
    if (ring_taken % 2 == 0)
      scratch_expect(1, "before the ring reset");
    ring_reset_then(ring_word(OP_WRITE, 4'd0, REG_SCRATCH, 32'h3), 8);
    scratch_expect(3, "after a ring reset (odd count)");

    // ring reset in mid-access, odd and even counts; the write is executed once
    for (int n = 0; n < 2; n++) begin
      if ((ring_taken + 1) % 2 != n)
        scratch_expect((n == 0) ? 32'h3 : 32'h55, "before the ring reset");
      ring_wait_idle();
      ring_push(1, ring_word(OP_WRITE, 4'd0, REG_SCRATCH, 32'h55 + n), 3);
      ring_push(0, 48'd0, 0);
      ring_wait_idle();
      ring_reset_then(ring_word(OP_READ, 4'd0, REG_SCRATCH, 32'd0), 10);
      if (ring_reply[31:0] != 32'h55 + n)
        bench_error($sformatf("SCRATCH %08x after a ring reset in mid-access, expected %08x", ring_reply[31:0], 32'h55 + n));
      scratch_expect(32'h55 + n, "after a ring reset in mid-access");
    end
    if (check_errors == 0)
      $display("cycle %0d: ring resets passed with traffic lossless", cycle);

    // core reset alone in mid-access (minimum pulse) after odd and even counts
    for (int n = 0; n < 2; n++) begin
      if (ring_taken % 2 != n)
        scratch_expect(32'h56, "before the core reset");
      ring_wait_idle();
      count = ring_replies;
      ring_push(1, ring_word(OP_WRITE, 4'd0, REG_SCRATCH, 32'h77), 1);
      @(negedge ring_clk);
      core_reset_pulse(2);
      waited = 0;
      while (ring_replies == count) begin
        @(negedge ring_clk);
        waited = waited + 1;
        if (waited > 400)
          fatal("no reply to the access in flight at the core reset");
      end
      access_after_core_reset(0);
      scratch_expect(0, "after a core reset in mid-access");
      reg_write(REG_SCRATCH, 32'h56);
    end

    // accesses while the core is in reset: errors, nothing executed
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_cycle = cycle;
    repeat (2) @(negedge ring_clk);
    ring_access(OP_WRITE, REG_SCRATCH, 32'hBAD00001, reply);
    if (reply[47:46] != OP_ERROR)
      bench_error($sformatf("write during the core reset answered %012x", reply));
    ring_access(OP_READ, REG_ID, 32'd0, reply);
    if (reply[47:46] != OP_ERROR)
      bench_error($sformatf("read during the core reset answered %012x", reply));
    core_cycles(20);
    core_rst_n = 1'b1;
    access_after_core_reset(1);
    scratch_expect(0, "after writes during the core reset");

    // Core reset released just after a ring edge. A write on the second ring edge still comes
    // before the node can see the reset end (core_in_reset falls only after the node has
    // acknowledged it, and the node needs two more of its edges), so it is refused and never
    // executed.
    ring_wait_idle();
    core_rst_n = 1'b0;
    core_reset_cycle = cycle;
    core_cycles(2);
    @(posedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    released_ns = $realtime;
    count = ring_replies;
    ring_push(0, 48'd0, 0);
    ring_push(1, ring_word(OP_WRITE, 4'd0, REG_SCRATCH, 32'hBAD00002), 1);
    wait (ring_replies != count);
    $display("cycle %0d: write %0.1f ns after the core reset release answered %012x", cycle,
             ring_request_ns - released_ns, ring_reply);
    if (ring_request_ns - released_ns >= 2.0 * RING_PERIOD_NS)
      bench_error($sformatf("the write came %0.1f ns after the release, too late for the test", ring_request_ns - released_ns));
    else if (ring_reply[47:46] != OP_ERROR)
      bench_error($sformatf("write before the node could see the end of the core reset answered %012x", ring_reply));
    access_after_core_reset(0);
    scratch_expect(0, "after a write refused at the end of a core reset");

    // traffic after the core reset, then a ring reset in mid-traffic
    quad_traffic_again();
    core_cycles(3000);
    ring_reset_then(ring_word(OP_WRITE, 4'd0, REG_SCRATCH, 32'h99), 3);
    scratch_expect(32'h99, "after a short ring reset");
    core_cycles(3000);
    for (int p = 0; p < 4; p++)
      report_rate_match(0, p);
  endtask

  task automatic run_ready();
    logic [31:0] overflows;
    int          errors_before;
    longint      start;
    line_group(0, MODE_100G, 100, 0.0, 44.0, 101.0, 23.0);
    line_group(1, MODE_100G, -100, 60.0, 0.0, 10.0, 33.0);
    find_last_lanes();
    set_marker_interval();
    configure_group(0, MODE_100G, 4'd0, 0, 1, 2, 3);
    configure_group(1, MODE_100G, 4'd0, 4, 5, 6, 7);
    wait_up(0, 4'b0001, lock_timeout);
    wait_up(1, 4'b0001, lock_timeout);
    hold_lossless(0, 1);
    hold_lossless(1, 1);
    stall_limit[1] = 100;

    // stalls within the limit
    latency_start(0);
    latency_start(1);
    ready_mode[0] = 1;
    core_cycles(longint'(measure_periods));
    ready_mode[0] = 0;
    core_cycles(100);
    report_latency(spread_limit);
    latency_enable[0] = 0;
    latency_enable[1] = 0;
    reg_expect(group_address(0, REG_RM_OVERFLOWS), 32'hFFFF, 0, "RM_OVERFLOWS[0] after stalls within the limit");
    if (check_error_blocks[0][0] != 0)
      bench_error("error block after stalls within the limit");

    // Stalls beyond the limit, of lengths that move the cut around the queue. Each gives one
    // error block at the cut and one count.
    overflow_allowed[0] = 1;
    for (int n = 0; n < 16; n++) begin
      errors_before = check_error_blocks[0][0];
      stall_request[0] = 20 + (7 * n) % 19;
      start = cycle;
      core_cycles(100);
      while (check_error_blocks[0][0] == errors_before || check_synced[0][0] == 0) begin
        if (cycle - start > 2000) begin
          bench_error($sformatf("no error block and start block after a stall of %0d cycles", 20 + (7 * n) % 19));
          break;
        end
        core_cycles(20);
      end
      core_cycles(200);
    end
    group_read(0, REG_RM_OVERFLOWS, overflows);
    $display("group 0: %0d error blocks, RM_OVERFLOWS[0] = %0d", check_error_blocks[0][0], overflows[15:0]);
    if (int'(overflows[15:0]) != check_error_blocks[0][0])
      bench_error($sformatf("RM_OVERFLOWS[0] = %0d, error blocks seen %0d", overflows[15:0], check_error_blocks[0][0]));
    reg_expect(group_address(1, REG_RM_OVERFLOWS), 32'hFFFF, 0, "RM_OVERFLOWS of group 1");
    report_rate_match(0, 0);
  endtask

  task automatic run_reconfigure();
    line_group(0, MODE_100G, 0, 0.0, 80.0, 40.0, 140.0);
    line_group(1, MODE_100G, 100, 20.0, 0.0, 170.0, 90.0);
    find_last_lanes();
    set_marker_interval();
    configure_group(0, MODE_100G, 4'd0, 0, 1, 2, 3);
    configure_group(1, MODE_100G, 4'd0, 4, 5, 6, 7);
    wait_up(0, 4'b0001, lock_timeout);
    wait_up(1, 4'b0001, lock_timeout);
    hold_lossless(0, 1);
    hold_lossless(1, 1);
    stall_limit[1] = 100;
    latency_start(0);
    latency_start(1);
    core_cycles(2000);

    // 40G
    loss_allowed[0] = 1;
    line_group(0, MODE_40G, 0, 0.0, 80.0, 40.0, 140.0);
    find_group_last_lane(0);
    configure_group(0, MODE_40G, 4'd0, 0, 1, 2, 3);
    wait_up(0, 4'b0001, lock_timeout);
    hold_lossless(0, 1);
    check_slot_lanes(0);
    core_cycles(2000);

    // quad, port 1 at 10G
    loss_allowed[0] = 1;
    lane_ten_gig[1] = 1;
    line_group(0, MODE_QUAD, 0, 0.0, 8.0, 4.0, 14.0);
    find_group_last_lane(0);
    configure_group(0, MODE_QUAD, 4'b0010, 0, 1, 2, 3);
    wait_up(0, 4'b1111, lock_timeout);
    hold_lossless(0, 4);
    check_slot_lanes(0);
    core_cycles(2000);

    // back to 100G
    loss_allowed[0] = 1;
    lane_ten_gig[1] = 0;
    line_group(0, MODE_100G, 0, 0.0, 80.0, 40.0, 140.0);
    find_group_last_lane(0);
    configure_group(0, MODE_100G, 4'd0, 0, 1, 2, 3);
    wait_up(0, 4'b0001, lock_timeout);
    hold_lossless(0, 1);
    core_cycles(2000);
    report_latency(spread_limit);
    reg_expect(group_address(1, REG_STATUS), 32'h1, 32'h1, "group 1 STATUS after the reconfigurations");
    if (check_resyncs[1][0] != 0)
      bench_error("group 1 lost blocks while group 0 was reconfigured");
    expect_counters_zero(1);
    report_rate_match(1, 0);

    // Lane numbers of the 100G locks are not kept into mode off or past a core reset
    configure_group(1, MODE_OFF, 4'd0, 4, 5, 6, 7);
    check_slot_lanes(1);
    core_reset_pulse(2);
    access_after_core_reset(0);
    check_unlocked_slots(0, "after a core reset");
  endtask

  task automatic run_line_errors();
    logic [31:0] data;
    logic [31:0] block_lock;
    longint      start;
    int          slot;
    int          second_slot;
    int          seen_drop;
    int          slow_lane;
    line_group(0, MODE_100G, 0, 30.0, 0.0, 180.0, 100.0);
    line_group(1, MODE_100G, 0, 0.0, 50.0, 20.0, 100.0);
    find_last_lanes();
    set_marker_interval();
    configure_group(0, MODE_100G, 4'd0, 0, 1, 2, 3);
    configure_group(1, MODE_100G, 4'd0, 4, 5, 6, 7);
    wait_up(0, 4'b0001, lock_timeout);
    wait_up(1, 4'b0001, lock_timeout);
    hold_lossless(0, 1);
    hold_lossless(1, 1);
    stall_limit[1] = 100;
    core_cycles(1000);

    // five invalid sync headers on lane 7: counted, passed through, lock kept
    header_corrupt[0][7] = 5;
    core_cycles(2 * period_cycles(MODE_100G));
    reg_expect(group_address(0, REG_SH_ERRORS), 32'hFFFF, 5, "SH_ERRORS after five invalid headers");
    reg_expect(group_address(0, REG_STATUS), 32'h1, 32'h1, "STATUS after five invalid headers");

    // 31 invalid headers in a row on lane 3: block lock lost and regained. Wherever the burst
    // falls across the monitor's windows of 64 blocks, one window holds 16 or more.
    slot = slot_of_lane(0, 3);
    loss_allowed[0] = 1;
    header_corrupt[0][3] = 31;
    seen_drop = 0;
    start = cycle;
    while (seen_drop == 0) begin
      group_read(0, REG_BLOCK_LOCK, block_lock);
      seen_drop = (block_lock[slot] == 1'b0) ? 1 : 0;
      if (cycle - start > 4 * period_cycles(MODE_100G))
        fatal($sformatf("block lock of slot %0d kept after 31 invalid headers", slot));
    end
    $display("cycle %0d: slot %0d lost block lock", cycle, slot);
    group_read(0, REG_SH_ERRORS, data);
    if (data[15:0] < 16 + 5 || data[15:0] > 31 + 5)
      bench_error($sformatf("SH_ERRORS %0d after a burst of 31 invalid headers", data[15:0]));

    // 31 invalid headers in a row on lane 16 while the port is down: lane 16 is still checked,
    // so it is dropped as well and both lanes relock
    second_slot = slot_of_lane(0, 16);
    header_corrupt[0][16] = 31;
    seen_drop = 0;
    start = cycle;
    while (seen_drop == 0) begin
      group_read(0, REG_BLOCK_LOCK, block_lock);
      seen_drop = (block_lock[second_slot] == 1'b0) ? 1 : 0;
      if (seen_drop == 0) begin
        group_read(0, REG_STATUS, data);
        if (data[0] == 1'b1) begin
          bench_error($sformatf("block lock of slot %0d kept while the port was down, after 31 invalid headers",
                                second_slot));
          break;
        end
      end
      if (cycle - start > 4 * period_cycles(MODE_100G))
        fatal($sformatf("block lock of slot %0d kept after 31 invalid headers", second_slot));
    end
    if (seen_drop != 0)
      $display("cycle %0d: slot %0d lost block lock while the port was down", cycle, second_slot);
    wait_up(0, 4'b0001, lock_timeout);
    $display("cycle %0d: group 0 aligned again", cycle);
    group_read(0, REG_SH_ERRORS, data);
    $display("cycle %0d: SH_ERRORS %0d after both bursts", cycle, data[15:0]);
    if (data[15:0] < 16 + 16 + 5 || data[15:0] > 31 + 31 + 5)
      bench_error($sformatf("SH_ERRORS %0d after two bursts of 31 invalid headers", data[15:0]));
    check_synced[0][0] = 0;
    hold_lossless(0, 1);

    // a marker of every lane passes before the next loss
    core_cycles(period_cycles(MODE_100G));

    // skew grown past the deskew bank: one lane 10% slow, then as much faster
    slow_lane = 2;
    loss_allowed[0] = 1;
    drift_first[slow_lane] = cycle;
    drift_last[slow_lane] = cycle + 5000;
    drift_ppm[slow_lane] = -100000;
    core_cycles(5000);
    group_read(0, REG_DESKEW_OVERFLOWS, data);
    $display("cycle %0d: DESKEW_OVERFLOWS %0d", cycle, data[15:0]);
    if (data[15:0] == 0)
      bench_error("no deskew overflow with the skew beyond the bank");
    drift_first[slow_lane] = cycle;
    drift_last[slow_lane] = cycle + 5000;
    drift_ppm[slow_lane] = 100000;
    core_cycles(5000);
    wait_up(0, 4'b0001, lock_timeout);
    check_synced[0][0] = 0;
    hold_lossless(0, 1);
    core_cycles(1000);

    // crossbar change: group 0 takes group 1's lanes in reverse order
    configure_group(0, MODE_100G, 4'd0, 7, 6, 5, 4);
    wait_up(0, 4'b0001, lock_timeout);
    hold_lossless(0, 1);
    core_cycles(2 * period_cycles(MODE_100G));
    if (check_resyncs[1][0] != 0)
      bench_error("group 1 lost blocks during the errors on group 0");
    reg_expect(group_address(1, REG_SH_ERRORS), 32'hFFFF, 0, "group 1 SH_ERRORS");

    // No BIP3 was wrong, and the first marker of a lane after it rejoined is not compared
    for (int lane = 0; lane < 20; lane++)
      reg_expect(group_address(0, REG_BIP_ERRORS + lane), 32'hFFFF, 0, $sformatf("group 0 BIP_ERRORS[%0d]", lane));
    report_rate_match(0, 0);

    // four corrupted markers on lane 6 of group 1 drop that slot's marker lock
    slot = slot_of_lane(1, 6);
    loss_allowed[1] = 1;
    marker_corrupt[1][6] = 4;
    seen_drop = 0;
    start = cycle;
    while (seen_drop == 0) begin
      group_read(1, REG_AM_LOCK, data);
      seen_drop = (data[slot] == 1'b0) ? 1 : 0;
      if (cycle - start > 6 * period_cycles(MODE_100G))
        fatal($sformatf("group 1 slot %0d kept marker lock after four corrupted markers", slot));
    end
    $display("cycle %0d: group 1 slot %0d lost marker lock", cycle, slot);
  endtask

  task automatic run_skew_drift();
    int late;
    int early;
    line_group(0, MODE_100G, 0, 0.0, 100.0, 180.0, 20.0);
    line_group(1, MODE_100G, 0, 180.0, 30.0, 0.0, 90.0);
    find_last_lanes();
    set_marker_interval();
    configure_group(0, MODE_100G, 4'd0, 0, 1, 2, 3);
    configure_group(1, MODE_100G, 4'd0, 4, 5, 6, 7);
    wait_up(0, 4'b0001, lock_timeout);
    wait_up(1, 4'b0001, lock_timeout);
    hold_lossless(0, 1);
    hold_lossless(1, 1);
    stall_limit[0] = 100;
    stall_limit[1] = 100;
    core_cycles(period_cycles(MODE_100G));
    latency_start(0);
    latency_start(1);

    // 4 ns = 103 bits: 0.5% of the lane rate for 880 cycles
    late = 2;
    early = 6;
    drift_first[late] = cycle + 500;
    drift_last[late] = cycle + 1380;
    drift_ppm[late] = -5000;
    drift_first[early] = cycle + 500;
    drift_last[early] = cycle + 1380;
    drift_ppm[early] = -5000;
    drift_first[5] = cycle + 2000;
    drift_last[5] = cycle + 2880;
    drift_ppm[5] = 5000;
    core_cycles(period_cycles(MODE_100G) * measure_periods);
    report_latency(spread_limit);
    expect_counters_zero(0);
    expect_counters_zero(1);
  endtask

  // Group 0 carries 68-byte frames with 12-character gaps, every start in character 4, so that
  // no block is wholly idle. Group 1 carries frames of 64 to 72 bytes in turn with the gaps of
  // the deficit idle count, so that the terminate takes every position. Ports 0 and 1 are
  // 10GBASE-R and ports 2 and 3 25GBASE-R, the even ports 200 ppm faster than core_clk and the
  // odd ones 200 ppm slower.
  task automatic run_mixed_idles();
    real    expected;
    real    rate;
    real    nominal;
    int     edits;
    longint start;
    int     inserted [2][4];
    int     deleted  [2][4];
    logic [31:0] overflows;
    tx_stream[0] = STREAM_START4;
    tx_stream[1] = STREAM_LENGTHS;
    for (int i = 0; i < 8; i++)
      lane_ten_gig[i] = (i % 4 < 2) ? 1 : 0;
    line_group(0, MODE_QUAD, 0, 0.0, 0.0, 0.0, 0.0);
    line_group(1, MODE_QUAD, 0, 0.0, 0.0, 0.0, 0.0);
    for (int i = 0; i < 8; i++) begin
      lane_ppm[i] = (i % 2 == 0) ? 200 : -200;
      lane_restart(i);
    end
    find_last_lanes();
    configure_group(0, MODE_QUAD, 4'b0011, 0, 1, 2, 3);
    configure_group(1, MODE_QUAD, 4'b0011, 4, 5, 6, 7);
    for (int g = 0; g < 2; g++)
      wait_up(g, 4'b1111, lock_timeout);
    for (int g = 0; g < 2; g++) begin
      hold_lossless(g, 4);
      stall_limit[g] = 300;
    end
    core_cycles(2000);
    for (int g = 0; g < 2; g++) begin
      latency_start(g);
      for (int p = 0; p < 4; p++) begin
        port_window_blocks[g][p] = 0;
        inserted[g][p] = check_inserted[g][p];
        deleted[g][p] = check_deleted[g][p];
      end
    end
    start = cycle;
    core_cycles(longint'(measure_periods));
    report_latency(spread_limit);

    // Groups of four idles that 200 ppm needs over the window. The count may fall short by the
    // set-point band (two slots, four groups) and one whole-block edit, which leaves no bound at
    // 10G, where the window needs only about three groups.
    for (int g = 0; g < 2; g++)
      for (int p = 0; p < 4; p++) begin
        report_rate_match(g, p);
        reg_expect(group_address(g, REG_RM_OVERFLOWS + p), 32'hFFFF, 0, $sformatf("group %0d RM_OVERFLOWS[%0d]", g, p));
        rate = real'(port_window_blocks[g][p]) / real'(cycle - start);
        nominal = (p < 2) ? 1250.0 / 8800.0 : 3125.0 / 8800.0;
        if (rate < nominal * 0.995 || rate > nominal * 1.005)
          bench_error($sformatf("group %0d port %0d paced at %0.5f blocks per cycle, nominal %0.5f", g, p, rate, nominal));
        expected = real'(cycle - start) * nominal * 8.0 * 200.0e-6 / 4.0;
        edits = (p % 2 == 0) ? check_deleted[g][p] - deleted[g][p] : check_inserted[g][p] - inserted[g][p];
        $display("group %0d port %0d: %0d groups of four idles %s, %0.1f expected", g, p, edits,
                 (p % 2 == 0) ? "deleted" : "inserted", expected);
        if (real'(edits) < expected - 6.0)
          bench_error($sformatf("group %0d port %0d: %0d groups of four idles %s, %0.1f expected", g, p, edits,
                                (p % 2 == 0) ? "deleted" : "inserted", expected));
        if (check_resyncs[g][p] != 0 || check_error_blocks[g][p] != 0)
          bench_error($sformatf("group %0d port %0d: %0d resyncs, %0d error blocks", g, p, check_resyncs[g][p],
                                check_error_blocks[g][p]));
      end

    // Group 1 turns to frames with damaged gaps for the rest of the run
    for (int p = 0; p < 4; p++)
      source_wanted[1][p] = PLAN_DAMAGED_GAPS;

    // A stall far beyond the quad limit overflows every port of group 0. Each puts one error block
    // at the cut and resumes at a block that holds a start, here in character 4 (type 0x33) or,
    // half a block out of step, in character 0.
    overflow_allowed[0] = 1;
    stall_request[0] = 60;
    core_cycles(3000);
    for (int p = 0; p < 4; p++) begin
      group_read(0, REG_RM_OVERFLOWS + p, overflows);
      $display("group 0 port %0d: %0d error blocks after the long stall, RM_OVERFLOWS %0d", p,
               check_error_blocks[0][p], overflows[15:0]);
      if (check_error_blocks[0][p] == 0 || int'(overflows[15:0]) != check_error_blocks[0][p])
        bench_error($sformatf("group 0 port %0d: %0d error blocks, RM_OVERFLOWS %0d after the long stall", p,
                              check_error_blocks[0][p], overflows[15:0]));
      if (check_synced[0][p] == 0)
        bench_error($sformatf("group 0 port %0d: no output in step after the long stall", p));
    end
    fault_and_damage();
    set_after_end();
    set_before_damage();
  endtask

  // Group 0 carries Local Fault (ports 1 and 2) and Remote Fault (ports 0 and 3) alone, and the
  // fast 25G port must delete repeated ordered sets to stay in its band. Group 1's gaps hold
  // damaged blocks, and every frame after one must keep its start.
  localparam longint FAULT_CYCLES = 20000;

  task automatic fault_and_damage();
    logic [31:0] value;
    int          registers [4];
    int          overflows [2][4];
    int          sets      [4];
    int          seen      [4];
    int          errors    [4];
    int          resyncs   [2][4];
    int          edits;
    real         expected;
    overflow_allowed[0] = 0;
    for (int p = 0; p < 4; p++) begin
      group_read(0, REG_IDLES_DELETED + p, value);
      registers[p] = int'(value[15:0]);
      seen[p] = check_deleted[0][p] + check_sets_deleted[0][p];
      sets[p] = check_sets_deleted[0][p];
      errors[p] = check_error_blocks[0][p];
      for (int g = 0; g < 2; g++) begin
        group_read(g, REG_RM_OVERFLOWS + p, value);
        overflows[g][p] = int'(value[15:0]);
        resyncs[g][p] = check_resyncs[g][p];
      end
      source_wanted[0][p] = (p == 0 || p == 3) ? PLAN_REMOTE_FAULT : PLAN_LOCAL_FAULT;
    end
    core_cycles(FAULT_CYCLES);

    // A deleted set leaves no trace in a stream of equal sets, so the frames come back and the
    // check finds the sets missing before their first start
    for (int p = 0; p < 4; p++) begin
      if (source_plan[0][p] != source_wanted[0][p] || source_plan[1][p] != PLAN_DAMAGED_GAPS)
        bench_error($sformatf("port %0d: the sources did not reach their plans", p));
      source_wanted[0][p] = PLAN_FRAMES;
    end
    core_cycles(1000);

    for (int p = 0; p < 4; p++) begin
      for (int g = 0; g < 2; g++) begin
        reg_expect(group_address(g, REG_RM_OVERFLOWS + p), 32'hFFFF, 32'(overflows[g][p]),
                   $sformatf("group %0d RM_OVERFLOWS[%0d] after the fault streams", g, p));
        if (check_resyncs[g][p] != resyncs[g][p] || check_synced[g][p] == 0)
          bench_error($sformatf("group %0d port %0d lost its stream", g, p));
      end
      if (check_error_blocks[0][p] != errors[p])
        bench_error($sformatf("group 0 port %0d: error blocks in a fault stream", p));

      // Every deletion seen at the output is counted once
      group_read(0, REG_IDLES_DELETED + p, value);
      edits = check_deleted[0][p] + check_sets_deleted[0][p] - seen[p];
      if (((int'(value[15:0]) - registers[p]) & 16'hFFFF) != edits)
        bench_error($sformatf("group 0 port %0d: IDLES_DELETED grew by %0d for %0d deletions", p,
                              (int'(value[15:0]) - registers[p]) & 16'hFFFF, edits));
      edits = check_sets_deleted[0][p] - sets[p];
      expected = real'(FAULT_CYCLES) * ((p < 2) ? 1250.0 : 3125.0) / 8800.0 * 8.0 * 200.0e-6 / 4.0;
      $display("group 0 port %0d: %0d repeated ordered sets deleted in the fault stream, %0.1f due at +200 ppm",
               p, edits, (p % 2 == 0) ? expected : 0.0);
      if (p == 2 && edits == 0)
        bench_error("group 0 port 2: no repeated ordered set deleted at +200 ppm");
      $display("group 1 port %0d: %0d error blocks for damaged gaps, %0d blocks", p, check_damage_blocks[1][p],
               check_blocks[1][p]);
    end
  endtask


  // Edit counters of a port and the checker's net of the edits seen at the output, taken where
  // both agree. A register counts an edit a few cycles after it is made, and the checker only
  // when the start or ordered set after the gap leaves, so the checker is read EDIT_SETTLE cycles
  // after the registers and the read is repeated while the registers moved in between. The
  // frames of the stream sources edit seldom enough for this.
  localparam longint EDIT_SETTLE = 200;

  task automatic edit_counts(input int g, input int p, output int inserted, output int deleted, output int seen);
    logic [31:0] first_inserted;
    logic [31:0] first_deleted;
    logic [31:0] again_inserted;
    logic [31:0] again_deleted;
    for (int attempt = 0; attempt < 4; attempt++) begin
      group_read(g, REG_IDLES_INSERTED + p, first_inserted);
      group_read(g, REG_IDLES_DELETED + p, first_deleted);
      core_cycles(EDIT_SETTLE);
      seen = check_edit_net[g][p];
      group_read(g, REG_IDLES_INSERTED + p, again_inserted);
      group_read(g, REG_IDLES_DELETED + p, again_deleted);
      if (again_inserted[15:0] == first_inserted[15:0] && again_deleted[15:0] == first_deleted[15:0])
        break;
      if (attempt == 3)
        bench_error($sformatf("group %0d port %0d: edit counters still moving after four reads", g, p));
    end
    inserted = int'(first_inserted[15:0]);
    deleted = int'(first_deleted[15:0]);
  endtask

  // Every frame ends right before an ordered set or a start, and the terminate takes each of the
  // eight positions in turn. Half a block out of step, a terminate received in characters 4 to 7
  // is held while the next block begins with that ordered set or start. The counters are read
  // before and after, on the frames of the stream sources.
  localparam longint SET_AFTER_END_CYCLES = 9000;

  task automatic set_after_end();
    int inserted [2][4];
    int deleted  [2][4];
    int seen     [2][4];
    int held     [2][4];
    int resyncs  [2][4];
    int errors   [2][4];
    int overflow [2][4];
    int grown_inserted;
    int grown_deleted;
    int grown_seen;
    int registers_net;
    int now_inserted;
    int now_deleted;
    int now_seen;
    int group_held;
    logic [31:0] value;

    // Counters before
    for (int p = 0; p < 4; p++)
      source_wanted[1][p] = PLAN_FRAMES;
    for (int g = 0; g < 2; g++)
      for (int p = 0; p < 4; p++) begin
        if (source_plan[g][p] != PLAN_FRAMES)
          bench_error($sformatf("group %0d port %0d: the source did not return to frames", g, p));
        edit_counts(g, p, inserted[g][p], deleted[g][p], seen[g][p]);
        held[g][p] = check_held_ends[g][p];
        resyncs[g][p] = check_resyncs[g][p];
        errors[g][p] = check_error_blocks[g][p] + check_damage_blocks[g][p];
        group_read(g, REG_RM_OVERFLOWS + p, value);
        overflow[g][p] = int'(value[15:0]);
      end

    // Frames ended by ordered sets and starts, then frames again for the counters
    for (int g = 0; g < 2; g++) begin
      check_held_places[g] = 4'b0000;
      for (int p = 0; p < 4; p++)
        source_wanted[g][p] = PLAN_SET_AFTER_END;
    end
    core_cycles(SET_AFTER_END_CYCLES);
    for (int g = 0; g < 2; g++)
      for (int p = 0; p < 4; p++) begin
        if (source_plan[g][p] != PLAN_SET_AFTER_END)
          bench_error($sformatf("group %0d port %0d: the source did not reach its plan", g, p));
        source_wanted[g][p] = PLAN_FRAMES;
      end
    core_cycles(400);

    // The net of the counters against the net seen, because an insertion and a deletion in one
    // gap show only as their net
    for (int g = 0; g < 2; g++) begin
      group_held = 0;
      for (int p = 0; p < 4; p++) begin
        edit_counts(g, p, now_inserted, now_deleted, now_seen);
        grown_inserted = (now_inserted - inserted[g][p]) & 16'hFFFF;
        grown_deleted = (now_deleted - deleted[g][p]) & 16'hFFFF;
        grown_seen = now_seen - seen[g][p];
        registers_net = grown_inserted - grown_deleted;
        group_held = group_held + check_held_ends[g][p] - held[g][p];
        $display("group %0d port %0d: IDLES_INSERTED +%0d IDLES_DELETED +%0d (net %0d), net seen %0d, %0d held terminates",
                 g, p, grown_inserted, grown_deleted, registers_net, grown_seen,
                 check_held_ends[g][p] - held[g][p]);
        if (registers_net != grown_seen)
          bench_error($sformatf("group %0d port %0d: edit counters grew by a net %0d (+%0d, -%0d), %0d seen at the output",
                                g, p, registers_net, grown_inserted, grown_deleted, grown_seen));
        if (check_resyncs[g][p] != resyncs[g][p] || check_synced[g][p] == 0)
          bench_error($sformatf("group %0d port %0d lost its stream after a terminate", g, p));
        if (check_error_blocks[g][p] + check_damage_blocks[g][p] != errors[g][p])
          bench_error($sformatf("group %0d port %0d: error blocks after a terminate", g, p));
        reg_expect(group_address(g, REG_RM_OVERFLOWS + p), 32'hFFFF, 32'(overflow[g][p]),
                   $sformatf("group %0d RM_OVERFLOWS[%0d] after the frames ended by ordered sets", g, p));
      end

      // The case needs ports half a block out of step as such a frame ends, with the terminate in
      // each of characters 4 to 7, because each group's half split is checked on its own
      $display("group %0d: terminates held in characters %b (7 to 4)", g, check_held_places[g]);
      if (group_held == 0 || check_held_places[g] != 4'b1111)
        bench_error($sformatf("group %0d: terminates held half a block out of step before a start or ordered set only in characters %b (7 to 4)",
                              g, check_held_places[g]));
    end
  endtask


  // Every frame but the first starts with a block without the Clause 49 form, an invalid sync
  // header or an unknown type, right after a block of ordered sets. Half a block out of step, the
  // set held from that block leaves completed with four idles ahead of the damaged block. The
  // counters are read before and after, on the frames of the stream sources.
  localparam longint SET_BEFORE_DAMAGE_CYCLES = 8000;

  task automatic set_before_damage();
    int inserted  [2][4];
    int deleted   [2][4];
    int seen      [2][4];
    int held      [2][4];
    int resyncs   [2][4];
    int errors    [2][4];
    int overflow  [2][4];
    int headers   [2];
    int sh_errors [2];
    int grown_inserted;
    int grown_deleted;
    int grown_seen;
    int registers_net;
    int now_inserted;
    int now_deleted;
    int now_seen;
    int group_held;
    int sent;
    logic [31:0] value;

    // Counters before
    for (int g = 0; g < 2; g++) begin
      for (int p = 0; p < 4; p++) begin
        if (source_plan[g][p] != PLAN_FRAMES)
          bench_error($sformatf("group %0d port %0d: the source did not return to frames", g, p));
        edit_counts(g, p, inserted[g][p], deleted[g][p], seen[g][p]);
        held[g][p] = check_held_sets[g][p];
        resyncs[g][p] = check_resyncs[g][p];
        errors[g][p] = check_error_blocks[g][p] + check_damage_blocks[g][p];
        group_read(g, REG_RM_OVERFLOWS + p, value);
        overflow[g][p] = int'(value[15:0]);
      end
      group_read(g, REG_SH_ERRORS, value);
      sh_errors[g] = int'(value[15:0]);
      headers[g] = tx_bad_headers[check_source_tx[g][0]];
    end

    // Frames with damaged starts, then frames again for the counters
    for (int g = 0; g < 2; g++) begin
      check_held_pairs[g] = 4'b0000;
      for (int p = 0; p < 4; p++)
        source_wanted[g][p] = PLAN_SET_BEFORE_DAMAGE;
    end
    core_cycles(SET_BEFORE_DAMAGE_CYCLES);
    for (int g = 0; g < 2; g++)
      for (int p = 0; p < 4; p++) begin
        if (source_plan[g][p] != PLAN_SET_BEFORE_DAMAGE)
          bench_error($sformatf("group %0d port %0d: the source did not reach its plan", g, p));
        source_wanted[g][p] = PLAN_FRAMES;
      end
    core_cycles(400);

    for (int g = 0; g < 2; g++) begin
      group_held = 0;
      for (int p = 0; p < 4; p++) begin
        edit_counts(g, p, now_inserted, now_deleted, now_seen);
        grown_inserted = (now_inserted - inserted[g][p]) & 16'hFFFF;
        grown_deleted = (now_deleted - deleted[g][p]) & 16'hFFFF;
        grown_seen = now_seen - seen[g][p];
        registers_net = grown_inserted - grown_deleted;
        group_held = group_held + check_held_sets[g][p] - held[g][p];
        $display("group %0d port %0d: IDLES_INSERTED +%0d IDLES_DELETED +%0d (net %0d), net seen %0d, %0d held sets completed",
                 g, p, grown_inserted, grown_deleted, registers_net, grown_seen, check_held_sets[g][p] - held[g][p]);
        if (registers_net != grown_seen)
          bench_error($sformatf("group %0d port %0d: edit counters grew by a net %0d (+%0d, -%0d), %0d seen at the output",
                                g, p, registers_net, grown_inserted, grown_deleted, grown_seen));
        if (check_resyncs[g][p] != resyncs[g][p] || check_synced[g][p] == 0)
          bench_error($sformatf("group %0d port %0d lost its stream at a damaged start", g, p));
        if (check_error_blocks[g][p] + check_damage_blocks[g][p] != errors[g][p])
          bench_error($sformatf("group %0d port %0d: error blocks at a damaged start", g, p));
        reg_expect(group_address(g, REG_RM_OVERFLOWS + p), 32'hFFFF, 32'(overflow[g][p]),
                   $sformatf("group %0d RM_OVERFLOWS[%0d] after the damaged starts", g, p));
      end

      // Every invalid header sent is counted, and none dropped block lock
      group_read(g, REG_SH_ERRORS, value);
      sent = tx_bad_headers[check_source_tx[g][0]] - headers[g];
      $display("group %0d: SH_ERRORS +%0d for %0d invalid headers sent", g, (int'(value[15:0]) - sh_errors[g]) & 16'hFFFF,
               sent);
      if (((int'(value[15:0]) - sh_errors[g]) & 16'hFFFF) != sent)
        bench_error($sformatf("group %0d: SH_ERRORS grew by %0d for %0d invalid headers", g,
                              (int'(value[15:0]) - sh_errors[g]) & 16'hFFFF, sent));

      // The case needs ports half a block out of step at a damaged start, after each kind of set
      // block and with each kind of damage, in both groups
      $display("group %0d: held sets completed before damage %b (type 0x00 after 0x55, 0x00 after 0x2D, header after 0x55, header after 0x2D)",
               g, check_held_pairs[g]);
      if (group_held == 0 || check_held_pairs[g] != 4'b1111)
        bench_error($sformatf("group %0d: held sets completed before a damaged start only for pairs %b (type 0x00 after 0x55, 0x00 after 0x2D, header after 0x55, header after 0x2D)",
                              g, check_held_pairs[g]));
    end
  endtask


  // ==========================================================================
  // Lanes outside the lane pattern
  // ==========================================================================

  // Cases of the model's table: group, mode, 10G port mask, the bursting lane, its burst
  // period, the step of the period that takes the credit, the burst's length in cycles, the
  // lane's delay in words, a second bursting lane of the group (NO_LANE for none) and its credit
  // step, then the late blocks of each lane's port for each burst start, indexed by the start in
  // alignment periods modulo SLIP_STARTS.
  localparam int SLIP_CASES      = 4;
  localparam int SLIP_STARTS     = 32;
  localparam int SLIP_HEAD_WORDS = 10;
  localparam int SLIP_CASE_WORDS = SLIP_HEAD_WORDS + 2 * SLIP_STARTS;
  localparam int ALIGN_STEPS     = 1408;
  localparam int NO_LANE         = 255;

  logic [31:0] slip_table [SLIP_CASES * SLIP_CASE_WORDS];

  function automatic int slip_word(input int c, input int n);
    return int'(slip_table[c * SLIP_CASE_WORDS + n]);
  endfunction

  // Bursting lanes of a case: the first, and the second where the case has one
  function automatic int slip_lanes(input int c);
    return (slip_word(c, 8) == NO_LANE) ? 1 : 2;
  endfunction

  function automatic int slip_lane(input int c, input int k);
    return (k == 0) ? slip_word(c, 3) : slip_word(c, 8);
  endfunction

  // Lanes at 0 ppm from a cleared accumulator, so that the model knows every word. A lane's
  // delay shifts its blocks by whole words and keeps it the last-arriving lane through its bursts.
  task automatic slip_lines(input int c0, input int c1);
    int         cases [2];
    logic [3:0] ten_gig;
    cases = '{c0, c1};
    for (int k = 0; k < 2; k++) begin
      tx_frame_blocks[slip_word(cases[k], 0)] = 1000000;
      ten_gig = 4'(slip_word(cases[k], 2));
      for (int i = 0; i < 8; i++)
        if (lane_tx[i] == slip_word(cases[k], 0))
          lane_ten_gig[i] = int'(ten_gig[lane_position[i]]);
      line_group(slip_word(cases[k], 0), slip_word(cases[k], 1), 0, 0.0, 0.0, 0.0, 0.0);
      for (int n = 0; n < slip_lanes(cases[k]); n++)
        lane_skew[slip_lane(cases[k], n)] = 40 * slip_word(cases[k], 7);
    end
    for (int i = 0; i < 8; i++) begin
      lane_restart(i);
      lane_accumulator[i] = 0;
    end
  endtask

  // Bursts from the next alignment period on; returns the period's index
  task automatic slip_bursts(input int c0, input int c1, output longint start);
    int cases [2];
    int lane;
    start = lane_steps[slip_word(c0, 3)] / ALIGN_STEPS + 1;
    cases = '{c0, c1};
    for (int k = 0; k < 2; k++)
      for (int n = 0; n < slip_lanes(cases[k]); n++) begin
        lane = slip_lane(cases[k], n);
        burst_period[lane] = slip_word(cases[k], 4);
        burst_credit[lane] = slip_word(cases[k], (n == 0) ? 5 : 9);
        burst_first[lane] = start * ALIGN_STEPS;
        burst_last[lane] = start * ALIGN_STEPS + longint'(slip_word(cases[k], 6));
      end
  endtask

  // Ports of the bursting lanes in each group
  int slip_ports [2];
  int slip_port  [2][2];

  // Latency of the bursting lanes' ports in both groups over a window, kept out of the bench figures
  task automatic slip_window(input longint cycles, input string what, output longint worst [2][2],
                             output longint spread [2][2]);
    int p;
    latency_start(0);
    latency_start(1);
    core_cycles(cycles);
    for (int g = 0; g < 2; g++)
      for (int n = 0; n < slip_ports[g]; n++) begin
        p = slip_port[g][n];
        worst[g][n] = latency_max[g][p];
        spread[g][n] = latency_max[g][p] - latency_min[g][p];
        $display("group %0d port %0d %s: latency at the set point %0d to %0d cycles over %0d blocks", g, p, what,
                 latency_min[g][p], latency_max[g][p], latency_count[g][p]);
      end
  endtask

  task automatic slip_phase(input int c0, input int c1);
    longint      start;
    longint      latency_before [2][2];
    longint      latency_during [2][2];
    longint      latency_after  [2][2];
    longint      spread [2][2];
    longint      ignored [2][2];
    longint      expected [2][2];
    logic [31:0] value;
    int          cases [2];
    int          quad;
    int          port;
    int          bursting;
    int          resyncs [2][2];
    int          error_blocks [2][2];
    cases = '{c0, c1};
    quad = (slip_word(c0, 1) == MODE_QUAD) ? 1 : 0;
    for (int g = 0; g < 2; g++) begin
      slip_ports[g] = (quad != 0) ? slip_lanes(cases[g]) : 1;
      for (int n = 0; n < slip_ports[g]; n++) begin
        slip_port[g][n] = (quad != 0) ? lane_position[slip_lane(cases[g], n)] : 0;
        resyncs[g][n] = check_resyncs[g][slip_port[g][n]];
        error_blocks[g][n] = check_error_blocks[g][slip_port[g][n]];
      end
    end
    slip_window(1000, "before the bursts", latency_before, spread);
    for (int g = 0; g < 2; g++)
      for (int n = 0; n < slip_ports[g]; n++)
        if (spread[g][n] != 0)
          bench_error($sformatf("group %0d port %0d: latency spread %0d before the bursts", g, slip_port[g][n],
                                spread[g][n]));
    slip_bursts(c0, c1, start);
    for (int g = 0; g < 2; g++)
      for (int n = 0; n < slip_ports[g]; n++)
        expected[g][n] = longint'(slip_word(cases[g], SLIP_HEAD_WORDS + n * SLIP_STARTS + int'(start % SLIP_STARTS)));

    // The reorder asserts the wait limit D, which a single-lane port outside the pattern exceeds
    while (lane_steps[slip_word(c0, 3)] < start * ALIGN_STEPS)
      @(negedge core_clk);
    if (quad != 0) begin
      $assertoff;
      for (int g = 0; g < 2; g++) begin
        overflow_allowed[g] = 1;
        stall_limit[g] = 0;
      end
    end
    slip_window(longint'(slip_word(c0, 6)) + 300, "through the bursts", latency_during, ignored);
    if (quad != 0) begin
      $asserton;
      for (int g = 0; g < 2; g++)
        stall_limit[g] = 300;
    end
    slip_window(1000, "after the bursts", latency_after, spread);
    for (int g = 0; g < 2; g++) begin
      for (int n = 0; n < slip_ports[g]; n++) begin
        port = slip_port[g][n];
        if (spread[g][n] != 0 || latency_after[g][n] != latency_before[g][n])
          bench_error($sformatf("group %0d port %0d: latency at the set point %0d, spread %0d after the bursts, %0d before them",
                                g, port, latency_after[g][n], spread[g][n], latency_before[g][n]));
        group_read(g, REG_LATENCY_SLIPS + port, value);
        $display("group %0d port %0d: LATENCY_SLIPS %0d, model %0d for bursts of period %0d (credit at step %0d) from cycle %0d of the lane",
                 g, port, value[15:0], expected[g][n], slip_word(cases[g], 4), slip_word(cases[g], (n == 0) ? 5 : 9),
                 start * ALIGN_STEPS);
        if (longint'(value) != expected[g][n])
          bench_error($sformatf("group %0d LATENCY_SLIPS[%0d] reads %0d, the model gives %0d", g, port, value,
                                expected[g][n]));

        // Early blocks may overflow the queue (interface, section 3.2), each overflow with its error block
        group_read(g, REG_RM_OVERFLOWS + port, value);
        $display("group %0d port %0d: RM_OVERFLOWS %0d, %0d error blocks", g, port, value[15:0],
                 check_error_blocks[g][port] - error_blocks[g][n]);
        if (int'(value[15:0]) != check_error_blocks[g][port] - error_blocks[g][n] || (quad == 0 && value[15:0] != 0))
          bench_error($sformatf("group %0d: RM_OVERFLOWS %0d against %0d error blocks in the bursts", g, value[15:0],
                                check_error_blocks[g][port] - error_blocks[g][n]));
        if (check_resyncs[g][port] != resyncs[g][n])
          bench_error($sformatf("group %0d port %0d: %0d resyncs in the bursts", g, port,
                                check_resyncs[g][port] - resyncs[g][n]));
        slips_expected[g][port] = expected[g][n];
      end
      for (int p = 0; p < 4; p++) begin
        bursting = 0;
        for (int n = 0; n < slip_ports[g]; n++)
          if (slip_port[g][n] == p)
            bursting = 1;
        if (bursting == 0)
          reg_expect(group_address(g, REG_RM_OVERFLOWS + p), 32'hFFFF, 0, $sformatf("group %0d RM_OVERFLOWS[%0d]", g, p));
      end
      reg_expect(group_address(g, REG_DESKEW_OVERFLOWS), 32'hFFFF, 0, $sformatf("group %0d DESKEW_OVERFLOWS", g));
    end
  endtask

  // Group 0 at 100G and group 1 at 40G, then both in quad mode at 25G and 10G, with one lane
  // in bursts, two in the 10G group. Blocks must leave intact and in order, latency must come
  // back to its value before the bursts, and LATENCY_SLIPS must equal the model's count.
  task automatic run_slips();
    logic [31:0] value;
    $readmemh({`BENCH_CASES, "/slips_expect.hex"}, slip_table);
    slip_lines(0, 1);
    find_last_lanes();
    set_marker_interval();
    configure_group(0, MODE_100G, 4'd0, 0, 1, 2, 3);
    configure_group(1, MODE_40G, 4'd0, 4, 5, 6, 7);
    wait_up(0, 4'b0001, lock_timeout);
    wait_up(1, 4'b0001, lock_timeout);
    hold_lossless(0, 1);
    hold_lossless(1, 1);
    stall_limit[0] = 100;
    stall_limit[1] = 100;
    slip_phase(0, 1);

    // a write clears the counters
    for (int g = 0; g < 2; g++) begin
      group_write(g, REG_LATENCY_SLIPS, 32'hFFFF);
      reg_expect(group_address(g, REG_LATENCY_SLIPS), 32'hFFFF, 0, $sformatf("group %0d LATENCY_SLIPS[0] after a write", g));
      slips_expected[g][0] = 0;
    end

    for (int g = 0; g < 2; g++) begin
      loss_allowed[g] = 1;
      stall_limit[g] = 0;
    end
    slip_lines(2, 3);

    // An overflow discards up to the next start, so the frames are shorter here
    tx_frame_blocks[0] = 40;
    tx_frame_blocks[1] = 40;
    find_last_lanes();
    configure_group(0, MODE_QUAD, 4'(slip_word(2, 2)), 0, 1, 2, 3);
    configure_group(1, MODE_QUAD, 4'(slip_word(3, 2)), 4, 5, 6, 7);
    for (int g = 0; g < 2; g++)
      wait_up(g, 4'b1111, lock_timeout);
    for (int g = 0; g < 2; g++) begin
      hold_lossless(g, 4);
      stall_limit[g] = 300;
    end
    slip_phase(2, 3);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    bench_prng = prng_seed(seed, 7, 7);
    set_parameters();
    cycle = 0;
    check_errors = 0;
    first_error = "";
    ring_cycle = 0;
    ring_outstanding = 0;
    ring_replies = 0;
    ring_forward_due = 0;
    ring_taken = 0;
    ring_request_ns = 0.0;
    twin_enable = 0;
    twin_mismatches = 0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    ring_in_valid = 1'b0;
    ring_in_data = 48'd0;
    lane_valid = 8'd0;
    lane_data = 320'd0;
    blk0_ready = 1'b1;
    blk1_ready = 1'b1;
    for (int g = 0; g < 2; g++) begin
      ready_mode[g] = 0;
      ready_low[g] = 0;
      ready_high[g] = 0;
      stall_request[g] = 0;
      restart_cycle[g] = -100;
      held_ready[g] = 1'b1;
      held_valid[g] = 2'b00;
      loss_allowed[g] = 1;
      overflow_allowed[g] = 0;
      stall_limit[g] = 0;
      latency_enable[g] = 0;
      rate_enable[g] = 0;
      blocks_total[g] = 0;
      group_mode[g] = MODE_OFF;
      for (int p = 0; p < 4; p++) begin
        slips_expected[g][p] = 0;
        check_source_tx[g][p] = g;
        check_source_port[g][p] = p;
        check_blocks[g][p] = 0;
        check_resyncs[g][p] = 0;
        check_inserted[g][p] = 0;
        check_deleted[g][p] = 0;
        check_sets_deleted[g][p] = 0;
        check_edit_net[g][p] = 0;
        check_held_ends[g][p] = 0;
        check_held_places[g] = 4'b0000;
        check_held_sets[g][p] = 0;
        check_held_pairs[g] = 4'b0000;
        check_error_blocks[g][p] = 0;
        check_damage_gap[g][p] = 0;
        check_damage_blocks[g][p] = 0;
        check_last_cycle[g][p] = 0;
        port_window_blocks[g][p] = 0;
      end
      check_reset_group(g);
    end
    line_init(seed);

    // Lanes at the edge of the lane pattern wherever a run keeps to it
    for (int i = 0; i < 8; i++)
      lane_hold[i] = pattern_inside;
    if (test_name == "quad") begin
      lane_hold[0] = 1;
      lane_hold[1] = 1;
    end
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, period_ns);
    power_up();
    case (test_name)
      "workload":      run_workload();
      "permuted":      run_permuted();
      "forty_hundred": run_forty_hundred();
      "quad":          run_quad();
      "bip_markers":   run_bip_markers();
      "resets":        run_resets();
      "ready":         run_ready();
      "reconfigure":   run_reconfigure();
      "line_errors":   run_line_errors();
      "skew_drift":    run_skew_drift();
      "mixed_idles":   run_mixed_idles();
      "slips":         run_slips();
      default:         bench_error($sformatf("unknown test %s", test_name));
    endcase
    report_pattern();
    check_latency_slips();
    finish_run();
  end

endmodule
