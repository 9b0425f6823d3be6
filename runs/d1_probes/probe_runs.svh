// ----------------------------------------------------------------------------
// probe_runs.svh
// Probe runs of record d1, outside the bench
// ----------------------------------------------------------------------------


  task automatic probe_settle(input int g0, input int g1, input logic [3:0] m0, input logic [3:0] m1);
    find_last_lanes();
    set_marker_interval();
    configure_group(0, g0, 4'd0, 0, 1, 2, 3);
    configure_group(1, g1, 4'd0, 4, 5, 6, 7);
    wait_up(0, m0, lock_timeout);
    wait_up(1, m1, lock_timeout);
  endtask

  // Every lane 200 ppm slower than core_clk: group 0 at 100G, group 1 at 40G
  task automatic run_probe_slow();
    line_group(0, MODE_100G, -200, 37.0, 180.0, 0.0, 95.0);
    line_group(1, MODE_40G, -200, 120.0, 0.0, 180.0, 61.0);
    probe_settle(MODE_100G, MODE_40G, 4'b0001, 4'b0001);
    hold_lossless(0, 1);
    hold_lossless(1, 1);
    core_cycles(period_cycles(MODE_100G) * 25);
    $display("probe_slow: %0d bench errors", check_errors);
  endtask

  // 0 ppm, the last-arriving lane slowed by 0.5% for 870 cycles, then sped up again, three times
  task automatic run_probe_skew();
    line_group(0, MODE_40G, 0, 0.0, 100.0, 180.0, 20.0);
    line_group(1, MODE_100G, 0, 180.0, 30.0, 0.0, 90.0);
    probe_settle(MODE_40G, MODE_100G, 4'b0001, 4'b0001);
    hold_lossless(0, 1);
    hold_lossless(1, 1);
    core_cycles(3000);
    for (int k = 0; k < 3; k++) begin
      drift_first[2] = cycle + 100;
      drift_last[2] = cycle + 970;
      drift_ppm[2] = -5000;
      drift_first[4] = cycle + 100;
      drift_last[4] = cycle + 970;
      drift_ppm[4] = -5000;
      core_cycles(4000);
      drift_first[2] = cycle + 100;
      drift_last[2] = cycle + 970;
      drift_ppm[2] = 5000;
      drift_first[4] = cycle + 100;
      drift_last[4] = cycle + 970;
      drift_ppm[4] = 5000;
      core_cycles(4000);
    end
    $display("probe_skew: %0d bench errors", check_errors);
  endtask

  // Quad: a 25G lane held for 222 cycles, then its backlog one word a cycle. Group 0 has one
  // port with traffic, group 1 two.
  task automatic run_probe_backlog();
    for (int i = 0; i < 8; i++)
      lane_enable[i] = (i == 0 || i == 4 || i == 5) ? 1 : 0;
    line_group(0, MODE_QUAD, 0, 0.0, 0.0, 0.0, 0.0);
    line_group(1, MODE_QUAD, 0, 0.0, 0.0, 0.0, 0.0);
    probe_settle(MODE_QUAD, MODE_QUAD, 4'b0001, 4'b0011);
    core_cycles(3000);
    $assertoff;
    for (int g = 0; g < 2; g++) begin
      overflow_allowed[g] = 1;
      loss_allowed[g] = 1;
    end
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 8; i += 4) begin
        burst_period[i] = 222;
        burst_credit[i] = 221;
        burst_first[i] = lane_steps[i] + 10;
        burst_last[i] = lane_steps[i] + 10 + 222;
      end
      core_cycles(4000);
    end
    $display("probe_backlog: %0d bench errors", check_errors);
  endtask

  // Lock engines: group 0 at 100G with group lane 1 carrying random bits, group 1 at 100G with
  // group lane 1 presenting no words
  task automatic run_probe_lock();
    lane_noise[1] = 1;
    lane_enable[5] = 0;
    line_group(0, MODE_100G, 0, 0.0, 0.0, 0.0, 0.0);
    line_group(1, MODE_100G, 0, 0.0, 0.0, 0.0, 0.0);
    find_last_lanes();
    set_marker_interval();
    configure_group(0, MODE_100G, 4'd0, 0, 1, 2, 3);
    configure_group(1, MODE_100G, 4'd0, 4, 5, 6, 7);
    core_cycles(90000);
    $display("probe_lock: done");
  endtask
