// ----------------------------------------------------------------------------
// datapath_tb.sv
// Unit bench for slot demux, deskew banks and reorder
// ----------------------------------------------------------------------------

module datapath_tb;
  import waveney_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  int          mode_select;
  int          interval;
  int          run_cycles;
  int          seed;
  int          max_skew;
  int          drop_test;
  int          jitter;
  int          quad_10g_mask;
  int          measure_from;
  int          dead_lane;
  int          burst;
  int          expect_latency;
  int          expect_late;

  logic [1:0]  mode;
  logic        hundred;
  int          pcs_lanes;

  initial begin
    if (!$value$plusargs("mode=%d", mode_select)) mode_select = 0;
    if (!$value$plusargs("interval=%d", interval)) interval = 64;
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 40000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("skew=%d", max_skew)) max_skew = (mode_select == 1) ? 1856 : 928;
    if (!$value$plusargs("drop=%d", drop_test)) drop_test = 0;
    if (!$value$plusargs("jitter=%d", jitter)) jitter = 0;
    if (!$value$plusargs("quad10g=%d", quad_10g_mask)) quad_10g_mask = 0;
    if (!$value$plusargs("measure=%d", measure_from)) measure_from = run_cycles / 2;
    if (!$value$plusargs("dead=%d", dead_lane)) dead_lane = -1;
    if (!$value$plusargs("burst=%d", burst)) burst = 0;
    if (!$value$plusargs("latency=%d", expect_latency)) expect_latency = -1;
    if (!$value$plusargs("late=%d", expect_late)) expect_late = -1;
  end

  assign mode = 2'(mode_select);
  assign hundred = (mode == MODE_100G);

  // ==========================================================================
  // Clock, reset, cycle count
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Stream model
  // ==========================================================================

  // Block n of PCS lane (or port) L. Markers carry a BIP byte that depends on
  // the lane only, so that any marker of a lane compares equal.
  function automatic logic [65:0] make_block(int lane_number, int n);
    logic [65:0] b;
    logic [23:0] pattern;
    logic [7:0]  bip;
    if (mode != MODE_QUAD && (n % interval) == 0) begin
      pattern = (mode == MODE_100G) ? MARKER_100G[lane_number] : MARKER_40G[lane_number];
      bip = 8'(lane_number * 37 + 5);
      b[1:0] = 2'b01;
      b[25:2] = pattern;
      b[33:26] = bip;
      b[57:34] = ~pattern;
      b[65:58] = ~bip;
    end else begin
      b[1:0] = 2'b10;
      b[9:2] = 8'(lane_number);
      b[41:10] = 32'(n);
      b[65:42] = 24'(n * 2654435761 + lane_number * 40503);
    end
    return b;
  endfunction

  int          slot_lane_map [20];     // PCS lane carried by slot (100G), by group lane (40G), port (quad)
  int          skew [20];              // stream bits before block 0 of the slot's stream
  real         rate [4];
  real         accumulator [4];
  longint      slot_bits [20];         // bits produced so far per stream slot
  int          stream_count;

  // Arrival cycle of the lane word holding the last bit of block n of lane L
  int          arrival [20][int];

  function automatic logic stream_bit(int stream, longint u);
    longint t;
    int     lane_number;
    logic [65:0] b;
    t = u - longint'(skew[stream]);
    if (t < 0) begin
      return 1'(u * 7 + stream);
    end
    lane_number = slot_lane_map[stream];
    b = make_block(lane_number, int'(t / 66));
    return b[int'(t % 66)];
  endfunction

  function automatic void note_bits(int stream, longint first, int count);
    longint t;
    for (int j = 0; j < count; j++) begin
      t = first + longint'(j) - longint'(skew[stream]);
      if (t >= 0 && (t % 66) == 65) begin
        arrival[slot_lane_map[stream]][int'(t / 66)] = cycle;
      end
    end
  endfunction

  // ==========================================================================
  // Lane words and the crossbar's two register stages
  // ==========================================================================

  logic [3:0]       lane_valid;
  logic [3:0][39:0] lane_data;
  logic [3:0]       xbar_in_valid;
  logic [3:0][39:0] xbar_in_data;
  logic [3:0]       xbar_valid;
  logic [3:0][39:0] xbar_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      xbar_in_valid <= '0;
      xbar_valid <= '0;
    end else begin
      xbar_in_valid <= lane_valid;
      xbar_valid <= xbar_in_valid;
    end
    xbar_in_data <= lane_data;
    xbar_data <= xbar_in_data;
  end

  function automatic logic [39:0] build_word(int p);
    logic [39:0] w;
    if (mode == MODE_100G) begin
      for (int k = 0; k < 5; k++) begin
        for (int j = 0; j < 8; j++) begin
          w[k + 5*j] = stream_bit(5*p + k, slot_bits[5*p + k] + longint'(j));
        end
        note_bits(5*p + k, slot_bits[5*p + k], 8);
        slot_bits[5*p + k] += 8;
      end
    end else begin
      for (int j = 0; j < 40; j++) begin
        w[j] = stream_bit(p, slot_bits[p] + longint'(j));
      end
      note_bits(p, slot_bits[p], 40);
      slot_bits[p] += 40;
    end
    return w;
  endfunction

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic [3:0][4:0]   demux_valid;
  logic [3:0][199:0] demux_data;

  for (genvar p = 0; p < 4; p++) begin : demuxes
    slot_demux demux (
      .clk       (clk),
      .rst       (rst),
      .hundred   (hundred),
      .in_valid  (xbar_valid[p]),
      .in_data   (xbar_data[p]),
      .out_valid (demux_valid[p]),
      .out_data  (demux_data[p])
    );
  end

  logic [19:0]       slot_in_valid;
  logic [19:0][39:0] slot_in_data;

  always_comb begin
    for (int s = 0; s < 20; s++) begin
      slot_in_valid[s] = demux_valid[s / 5][s % 5];
      slot_in_data[s] = demux_data[s / 5][40*(s % 5) +: 40];
    end
  end

  logic [19:0]        tap_valid;
  logic [19:0][39:0]  tap_data;
  logic [19:0]        tap_wide;
  logic [19:0][12:0]  tap_addr;
  logic [2579:0]      window;
  logic [119:0]       offset;
  logic [19:0]        avail;
  logic [19:0]        held;
  logic [19:0]        complete_before;
  logic [19:0]        third_complete;
  logic [19:0]        deep;
  logic [19:0]        overflow;
  logic [19:0]        load;
  logic [259:0]       load_addr;
  logic [19:0]        consume;

  for (genvar b = 0; b < 5; b++) begin : banks
    deskew_bank #(.BANK_INDEX(b)) bank (
      .clk         (clk),
      .rst         (rst),
      .test_enable (1'b0),
      .mode        (mode),
      .in_valid    (slot_in_valid[4*b +: 4]),
      .in_data     (slot_in_data[4*b +: 4]),
      .tap_valid   (tap_valid[4*b +: 4]),
      .tap_data    (tap_data[4*b +: 4]),
      .tap_wide    (tap_wide[4*b +: 4]),
      .tap_addr    (tap_addr[4*b +: 4]),
      .window      (window[516*b +: 516]),
      .offset      (offset[24*b +: 24]),
      .avail       (avail[4*b +: 4]),
      .held        (held[4*b +: 4]),
      .complete_before (complete_before[4*b +: 4]),
      .third_complete  (third_complete[4*b +: 4]),
      .deep        (deep[4*b +: 4]),
      .overflow    (overflow[4*b +: 4]),
      .load        (load[4*b +: 4]),
      .load_addr   (load_addr[52*b +: 52]),
      .consume     (consume[4*b +: 4])
    );
  end

  logic [19:0]       lock_report;
  logic [19:0][12:0] lock_addr;
  logic [19:0][4:0]  lock_lane;
  logic [19:0]       block_report;
  logic [19:0]       slot_locked;
  logic [19:0]       lane_drop;
  logic [1:0]        out_valid;
  logic [1:0]        out_check;
  logic [19:0]       lane_joined;
  logic [131:0]      out_block;
  logic [9:0]        out_lane;
  logic [1:0]        out_marker;
  logic [3:0]        out_waited;
  logic [7:0]        out_slip;
  logic              out_first;
  logic [3:0]        port_up;
  logic [19:0]       block_lock;
  logic [19:0]       am_lock;
  logic [99:0]       slot_lane;
  logic              deskew_overflow;

  // A round opens with lane 0 in the first output position
  assign out_first = out_valid[0] && out_lane[4:0] == 5'd0;

  reorder reorder (
    .clk             (clk),
    .rst             (rst),
    .mode            (mode),
    .marker_interval (16'(interval)),
    .lock_report     (lock_report),
    .lock_addr       (lock_addr),
    .lock_lane       (lock_lane),
    .block_report    (block_report),
    .slot_locked     (slot_locked),
    .window          (window),
    .offset          (offset),
    .avail           (avail),
    .held            (held),
    .complete_before (complete_before),
    .third_complete  (third_complete),
    .deep            (deep),
    .overflow        (overflow),
    .load            (load),
    .load_addr       (load_addr),
    .consume         (consume),
    .valid           (out_valid),
    .check           (out_check),
    .block           (out_block),
    .lane            (out_lane),
    .waited          (out_waited),
    .marker          (out_marker),
    .port_up         (port_up),
    .lane_joined     (lane_joined),
    .lane_drop       (lane_drop),
    .block_lock      (block_lock),
    .am_lock         (am_lock),
    .slot_lane       (slot_lane),
    .deskew_overflow (deskew_overflow),
    .slip            (out_slip)
  );

  // ==========================================================================
  // Lock engine model
  // ==========================================================================

  // A slot reports marker lock (or block lock in quad mode) on a chosen
  // marker or block once that block has passed the slot writer and a few
  // engine cycles more. Slots lock at different marker rounds on purpose.
  int  lock_target [20];      // stream block index reported
  int  lock_delay [20];
  int  relock_count [20];
  bit  reported [20];

  function automatic int slot_stream(int s);
    return (mode == MODE_100G) ? s : s / 5;
  endfunction

  function automatic bit slot_in_use(int s);
    return (mode == MODE_100G) || (s % 5 == 0);
  endfunction

  function automatic void choose_lock(int s, int earliest_block);
    int base;
    if (mode == MODE_QUAD) begin
      lock_target[s] = earliest_block + $urandom_range(0, 3);
    end else begin
      base = (earliest_block + interval - 1) / interval;
      lock_target[s] = interval * (base + $urandom_range(0, 1));
    end
    lock_delay[s] = $urandom_range(2, 40);
    reported[s] = 1'b0;
  endfunction

  // ==========================================================================
  // Lane monitor model for the drop test
  // ==========================================================================

  int drop_cycle;
  int drop_lane;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin
    int order [20];
    void'($urandom(seed));

    pcs_lanes = (mode == MODE_100G) ? 20 : 4;
    stream_count = (mode == MODE_100G) ? 20 : 4;

    for (int i = 0; i < 20; i++) order[i] = i;
    for (int i = pcs_lanes - 1; i > 0; i--) begin
      int j;
      int t;
      j = $urandom_range(0, i);
      t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    for (int i = 0; i < stream_count; i++) begin
      slot_lane_map[i] = (mode == MODE_QUAD) ? i : order[i];
      skew[i] = (mode == MODE_QUAD) ? $urandom_range(0, 200) : $urandom_range(0, max_skew);
      slot_bits[i] = 0;
    end
    if (mode != MODE_QUAD) begin
      // One lane at each end of the skew range
      skew[$urandom_range(0, stream_count - 1)] = 0;
      skew[$urandom_range(0, stream_count - 1)] = max_skew;
    end

    for (int p = 0; p < 4; p++) begin
      real nominal;
      real ppm;
      nominal = (mode == MODE_40G || (mode == MODE_QUAD && quad_10g_mask[p])) ? 15.0 / 64.0 : 75.0 / 128.0;
      ppm = (mode == MODE_QUAD) ? ((p == 0) ? 100.0 : (p == 3) ? -100.0 : 0.0) : 0.0;
      rate[p] = nominal * (1.0 + ppm * 1.0e-6);
      accumulator[p] = $urandom_range(0, 999) / 1000.0;
    end

    for (int s = 0; s < 20; s++) begin
      relock_count[s] = 0;
      if (slot_in_use(s)) begin
        choose_lock(s, 1 + $urandom_range(0, 2) * ((mode == MODE_QUAD) ? 5 : interval));
      end
    end

    drop_cycle = (drop_test != 0) ? run_cycles / 3 : -1;
    drop_lane = $urandom_range(0, pcs_lanes - 1);

    lane_valid = '0;
    lane_data = '0;
    lock_report = '0;
    lock_addr = '0;
    lock_lane = '0;
    block_report = '0;
    lane_drop = '0;

    $display("SETUP mode %0d interval %0d seed %0d", mode_select, interval, seed);
    for (int i = 0; i < stream_count; i++) begin
      $display("SETUP stream %0d carries lane %0d skew %0d bits", i, slot_lane_map[i], skew[i]);
    end

    repeat (20) @(negedge clk);
    rst = 1'b0;

    // Bursts leave the lane pattern, where a single-lane port may wait longer than D
    if (burst != 0) begin
      $assertoff(0, reorder);
    end

    while (cycle < run_cycles) begin
      @(negedge clk);

      // Lane words
      for (int p = 0; p < 4; p++) begin
        bit fire;
        // Bursts: the credit of a whole period is spent in consecutive cycles
        if (burst == 0) begin
          accumulator[p] += rate[p];
        end else if ((cycle + 7 * p) % burst == 0) begin
          accumulator[p] += rate[p] * real'(burst);
        end
        fire = (accumulator[p] >= 1.0);
        if (jitter != 0 && fire && $urandom_range(0, 99) < jitter) begin
          fire = 1'b0;
        end
        if (p == dead_lane) begin
          fire = 1'b0;
          accumulator[p] = 0.0;
        end
        if (fire) begin
          accumulator[p] -= 1.0;
          lane_valid[p] = 1'b1;
          lane_data[p] = build_word(p);
        end else begin
          lane_valid[p] = 1'b0;
          lane_data[p] = 40'(cycle * 13 + p);
        end
      end

      // Lock reports
      lock_report = '0;
      block_report = '0;
      for (int s = 0; s < 20; s++) begin
        int stream;
        longint target_bit;
        if (!slot_in_use(s) || reported[s] || slot_locked[s]) continue;
        stream = slot_stream(s);
        target_bit = longint'(skew[stream]) + 66 * longint'(lock_target[s]);
        if (longint'(tap_count(s)) >= target_bit + 66 + 8 * longint'(lock_delay[s])) begin
          lock_report[s] = 1'b1;
          block_report[s] = 1'b1;
          lock_addr[s] = 13'(target_bit);
          lock_lane[s] = 5'((mode == MODE_QUAD) ? 0 : slot_lane_map[stream]);
          reported[s] = 1'b1;
        end
      end

      // Lane drop and relock
      lane_drop = '0;
      if (cycle == drop_cycle) begin
        lane_drop[drop_lane] = 1'b1;
        $display("EVENT cycle %0d drop lane %0d", cycle, drop_lane);
      end
      for (int s = 0; s < 20; s++) begin
        if (slot_in_use(s) && was_locked[s] && !slot_locked[s]) begin
          relock_count[s]++;
          choose_lock(s, int'((longint'(tap_count(s)) - longint'(skew[slot_stream(s)])) / 66) + 2);
          $display("EVENT cycle %0d relock slot %0d at block %0d", cycle, s, lock_target[s]);
        end
      end
    end

    finish_report();
    $finish;
  end

  // Bits received by a slot writer so far, widened past the 13-bit address
  function automatic longint tap_count(int s);
    return slot_seen[s];
  endfunction

  longint slot_seen [20];
  bit     was_locked [20];

  always @(posedge clk) begin
    for (int s = 0; s < 20; s++) begin
      was_locked[s] <= slot_locked[s];
    end
  end

  always @(posedge clk) begin
    for (int s = 0; s < 20; s++) begin
      if (rst) begin
        slot_seen[s] <= 0;
      end else if (tap_valid[s]) begin
        slot_seen[s] <= slot_seen[s] + (tap_wide[s] ? 40 : 8);
      end
    end
  end

  // Widened count must agree with the writer's address
  always @(negedge clk) begin
    for (int s = 0; s < 20; s++) begin
      if (!rst && 13'(slot_seen[s]) != tap_addr[s]) begin
        $error("slot %0d address %0d, bench count %0d", s, tap_addr[s], slot_seen[s]);
      end
    end
  end

  // ==========================================================================
  // Output checker
  // ==========================================================================

  int     errors = 0;
  int     blocks_out = 0;
  int     blocks_measured = 0;
  int     first_measure_cycle = -1;
  int     last_measure_cycle = -1;
  int     last_number [20];
  bit     number_known [20];
  bit     marker_pending [20];
  int     expected_lane;
  int     round_number;
  bit     round_number_known;
  int     round_latest_arrival;
  int     round_latest_lane;
  int     round_first_out;
  int     round_lane_out [20];
  int     round_lane_number [20];
  int     rounds_seen = 0;
  bit     round_open = 0;
  int     first_up_cycle = -1;

  // Late blocks: found from the arrival times, and counted by the reorder
  localparam int QUAD_FIXED  = 8;       // lane word to reorder output with no arbitration wait
  localparam int ROUND_FIXED = 8;       // round's last lane word to its first output block
  int     late_found = 0;
  int     late_counted = 0;
  int     round_slips = 0;
  int     cycle_slips = 0;
  int     slip_mismatches = 0;

  int     latency_first_min = 1 << 30;
  int     latency_first_max = -1;
  int     latency_last_min = 1 << 30;
  int     latency_last_max = -1;
  int     latency_port_min [4];
  int     latency_port_max [4];
  int     latency_histogram [4][32];

  initial begin
    for (int l = 0; l < 20; l++) begin
      number_known[l] = 0;
      marker_pending[l] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      latency_port_min[p] = 1 << 30;
      latency_port_max[p] = -1;
      for (int c = 0; c < 32; c++) latency_histogram[p][c] = 0;
    end
    expected_lane = 0;
    round_number_known = 0;
  end

  function automatic bit is_marker(logic [65:0] b, int lane_number);
    logic [23:0] pattern;
    if (mode == MODE_QUAD) return 1'b0;
    pattern = (mode == MODE_100G) ? MARKER_100G[lane_number] : MARKER_40G[lane_number];
    return b[1:0] == 2'b01 && b[25:2] == pattern && b[57:34] == ~pattern;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // Close a finished round: latency of lane 0 and of the last-arriving lane
  function automatic void close_round();
    int latest;
    int latest_lane;
    bit complete;
    // Every complete round after the port first came up
    if (!round_number_known || first_up_cycle < 0) return;
    latest = -1;
    latest_lane = 0;
    complete = 1'b1;
    for (int l = 0; l < pcs_lanes; l++) begin
      if (round_lane_out[l] < 0 || !arrival[l].exists(round_number)) begin
        complete = 1'b0;
      end else if (arrival[l][round_number] > latest) begin
        latest = arrival[l][round_number];
        latest_lane = l;
      end
    end
    if (!complete) return;
    // A round whose first block leaves later than fixed is late with all its blocks
    if (round_number % interval != 0) begin
      int found;
      found = (round_lane_out[0] - latest > ROUND_FIXED) ? pcs_lanes : 0;
      late_found += found;
      if (found != round_slips) begin
        slip_mismatches++;
        fail($sformatf("round %0d: %0d late blocks, %0d counted", round_number, found, round_slips));
      end
    end
    if (round_lane_out[0] - latest < latency_first_min) latency_first_min = round_lane_out[0] - latest;
    if (round_lane_out[0] - latest > latency_first_max) latency_first_max = round_lane_out[0] - latest;
    if (round_lane_out[latest_lane] - latest < latency_last_min) latency_last_min = round_lane_out[latest_lane] - latest;
    if (round_lane_out[latest_lane] - latest > latency_last_max) latency_last_max = round_lane_out[latest_lane] - latest;
  endfunction

  always @(negedge clk) begin
    if (!rst) begin
      if (port_up[0] && first_up_cycle < 0) first_up_cycle = cycle;
      if (mode != MODE_QUAD && !port_up[0]) begin
        for (int l = 0; l < 20; l++) number_known[l] = 0;
        round_open = 0;
      end
      if (mode == MODE_QUAD) begin
        for (int p = 0; p < 4; p++) begin
          if (!port_up[p]) number_known[p] = 0;
        end
      end
      // Slip counts of this cycle, per port
      begin
        int counted [4];
        int found [4];
        for (int p = 0; p < 4; p++) begin
          counted[p] = int'(out_slip[2*p +: 2]);
          found[p] = 0;
          late_counted += counted[p];
        end
        if (mode == MODE_QUAD) begin
          for (int k = 0; k < 2; k++) begin
            int l;
            int n;
            if (!out_valid[k]) continue;
            l = int'(out_lane[5*k +: 2]);
            n = int'(out_block[66*k + 10 +: 32]);
            if (port_up[l] && arrival[l].exists(n) && cycle - arrival[l][n] - int'(out_waited[2*k +: 2]) > QUAD_FIXED) begin
              found[l]++;
            end
          end
          for (int p = 0; p < 4; p++) begin
            late_found += found[p];
            if (found[p] != counted[p] && port_up[p]) begin
              slip_mismatches++;
              fail($sformatf("port %0d: %0d late blocks, %0d counted", p, found[p], counted[p]));
            end
          end
        end else begin
          cycle_slips = counted[0];
        end
      end

      for (int k = 0; k < 2; k++) begin
        logic [65:0] b;
        int          l;
        int          n;
        bit          marker_block;
        if (!out_valid[k]) continue;
        b = out_block[66*k +: 66];
        l = int'(out_lane[5*k +: 5]);
        blocks_out++;
        if (cycle >= measure_from) begin
          blocks_measured++;
          if (first_measure_cycle < 0) first_measure_cycle = cycle;
          last_measure_cycle = cycle;
        end
        if (k == 1 && !out_valid[0]) fail("valid[1] without valid[0]");
        if (mode == MODE_QUAD) begin
          if (l > 3) begin
            fail($sformatf("port %0d out of range", l));
            continue;
          end
          n = int'(b[41:10]);
          if (b != make_block(l, n)) begin
            fail($sformatf("port %0d block content %h", l, b));
            continue;
          end
          if (number_known[l] && n != last_number[l] + 1) begin
            fail($sformatf("port %0d block %0d after %0d", l, n, last_number[l]));
          end
          number_known[l] = 1;
          last_number[l] = n;
          if (port_up[l] && arrival[l].exists(n)) begin
            int latency;
            latency = cycle - arrival[l][n];
            if (latency < latency_port_min[l]) latency_port_min[l] = latency;
            if (latency > latency_port_max[l]) latency_port_max[l] = latency;
            if (latency >= 0 && latency < 32) latency_histogram[l][latency]++;
          end
          continue;
        end

        // Rounds in lane order
        if (k == 0 && out_first) begin
          if (expected_lane != 0 && round_open) fail($sformatf("round cut short at lane %0d", expected_lane));
          expected_lane = 0;
          round_open = 1;
          close_round();
          expected_lane = 0;
          round_number_known = 0;
          round_slips = 0;
          rounds_seen++;
          for (int j = 0; j < 20; j++) begin
            round_lane_out[j] = -1;
            round_lane_number[j] = -1;
          end
        end
        if (l != expected_lane && (round_open || rounds_seen == 0)) fail($sformatf("lane %0d where %0d expected", l, expected_lane));
        expected_lane = (l + 1) % pcs_lanes;
        round_lane_out[l] = cycle;

        marker_block = is_marker(b, l);
        if (out_marker[k] != marker_block) fail($sformatf("marker flag %0d on lane %0d", out_marker[k], l));
        if (marker_block) begin
          if (b != make_block(l, 0)) fail($sformatf("lane %0d marker content %h", l, b));
          if (number_known[l]) begin
            n = last_number[l] + 1;
            if (n % interval != 0) fail($sformatf("lane %0d marker at block %0d", l, n));
          end else begin
            n = -1;
          end
        end else begin
          n = int'(b[41:10]);
          if (b != make_block(l, n)) begin
            fail($sformatf("lane %0d block content %h", l, b));
          end
          if (number_known[l] && n != last_number[l] + 1) begin
            fail($sformatf("lane %0d block %0d after %0d", l, n, last_number[l]));
          end
          if (!number_known[l] && marker_pending[l] && n % interval != 1) begin
            fail($sformatf("lane %0d block %0d after a marker", l, n));
          end
        end
        marker_pending[l] = marker_block && !number_known[l];
        if (n >= 0) begin
          number_known[l] = 1;
          last_number[l] = n;
          if (!round_number_known) begin
            round_number = n;
            round_number_known = 1;
            for (int j = 0; j < l; j++) begin
              if (round_lane_number[j] >= 0 && round_lane_number[j] != n) fail("round mixes block numbers");
            end
          end else if (n != round_number) begin
            fail($sformatf("lane %0d block %0d in round %0d", l, n, round_number));
          end
        end
        round_lane_number[l] = n;
      end
      round_slips += cycle_slips;
      cycle_slips = 0;
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  function automatic void finish_report();
    real per_cycle;
    int  span;
    span = last_measure_cycle - first_measure_cycle + 1;
    per_cycle = (span > 0) ? real'(blocks_measured) / real'(span) : 0.0;
    $display("RESULT port_up first at cycle %0d, port_up now %b", first_up_cycle, port_up);
    $display("RESULT blocks out %0d, measured %0d over %0d cycles: %0.4f blocks per cycle", blocks_out, blocks_measured, span, per_cycle);
    if (mode != MODE_QUAD) begin
      $display("RESULT rounds %0d", rounds_seen);
      $display("RESULT latency lane 0 of round from last arrival: %0d .. %0d cycles", latency_first_min, latency_first_max);
      $display("RESULT latency last-arriving lane: %0d .. %0d cycles", latency_last_min, latency_last_max);
    end else begin
      for (int p = 0; p < 4; p++) begin
        $display("RESULT port %0d latency %0d .. %0d cycles", p, latency_port_min[p], latency_port_max[p]);
        for (int c = 0; c < 32; c++) begin
          if (latency_histogram[p][c] != 0) $display("RESULT port %0d latency %0d cycles: %0d blocks", p, c, latency_histogram[p][c]);
        end
      end
    end
    // Lane 0 of every round leaves a fixed time after the round's last block
    if (expect_latency >= 0 && mode != MODE_QUAD && (latency_first_min != expect_latency || latency_first_max != expect_latency)) begin
      fail($sformatf("latency %0d .. %0d, expected %0d", latency_first_min, latency_first_max, expect_latency));
    end

    // Every port that has signal must be up at the end
    for (int p = 0; p < ((mode == MODE_QUAD) ? 4 : 1); p++) begin
      if (p != dead_lane && !port_up[p]) fail($sformatf("port %0d is not up at the end", p));
    end
    $display("RESULT late blocks %0d, counted by the reorder %0d, %0d mismatches", late_found, late_counted,
             slip_mismatches);
    if (expect_late == 0 && late_counted != 0) fail("late blocks counted within the lane pattern");
    if (expect_late > 0 && late_counted == 0) fail("no late block counted outside the lane pattern");
    $display("RESULT window checks %0d", window_checks);
    $display("RESULT errors %0d", errors);
    if (errors == 0 && blocks_measured > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
  endfunction

  // Bank overflow is a failure in every run here
  always @(negedge clk) begin
    if (!rst && deskew_overflow) fail("deskew overflow");
  end

  // ==========================================================================
  // Window check at every consume of a joined slot
  // ==========================================================================

  // The staging window of a slot that takes part in the output must hold its
  // block whenever the slot is consumed, whether or not the block is output.
  longint window_address [20];
  int     window_checks = 0;

  always @(negedge clk) begin
    if (!rst) begin
      for (int s = 0; s < 20; s++) begin
        if (consume[s] && reorder.state[s] == 2'd2) begin
          logic [128:0] w;
          logic [65:0]  seen;
          logic [65:0]  expected;
          w = window[129*s +: 129];
          seen = 66'(w >> offset[6*s +: 6]);
          for (int j = 0; j < 66; j++) begin
            expected[j] = stream_bit(slot_stream(s), window_address[s] + longint'(j));
          end
          window_checks++;
          if (seen != expected) begin
            fail($sformatf("slot %0d window at %0d holds %h, stream has %h", s, window_address[s], seen, expected));
          end
        end
      end
    end

    // Stream address of each slot's read pointer
    for (int s = 0; s < 20; s++) begin
      if (load[s]) begin
        window_address[s] = slot_seen[s] - longint'(13'(13'(slot_seen[s]) - load_addr[13*s +: 13]));
      end else if (consume[s]) begin
        window_address[s] += 66;
      end
    end
  end

  // Trace of one slot
  int trace_slot;
  initial begin
    if (!$value$plusargs("trace=%d", trace_slot)) trace_slot = -1;
  end

  always @(negedge clk) begin
    if (trace_slot >= 0 && !rst && (load[trace_slot] || consume[trace_slot] || lock_report[trace_slot] || overflow[trace_slot])) begin
      $display("TRACE cycle %0d slot %0d load %0d consume %0d report %0d avail %0d deep %0d overflow %0d state %0d phase %0d addr %0d",
        cycle, trace_slot, load[trace_slot], consume[trace_slot], lock_report[trace_slot], avail[trace_slot], deep[trace_slot],
        overflow[trace_slot], reorder.state[trace_slot], reorder.phase[trace_slot], tap_addr[trace_slot]);
    end
  end

endmodule
