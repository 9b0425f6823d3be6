// ----------------------------------------------------------------------------
// backend_tb.sv
// Unit bench of lane monitor, descrambler, rate match, output
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module backend_tb;
  import waveney_pkg::*;

  // ==========================================================================
  // Clock, reset, settings
  // ==========================================================================

  logic clk = 1'b0;
  logic rst;

  always #0.5 clk = ~clk;

  string       test_name;
  logic [1:0]  mode;
  logic [3:0]  port_10g;
  logic [3:0]  port_up;
  int          marker_rounds;
  int          periods;
  real         port_ppm [4];
  int          jitter;
  int          stall_mode;
  int          seed;

  localparam logic [65:0] IDLE  = {56'd0, 8'h1E, 2'b01};
  localparam logic [65:0] ERROR = {{8{7'h1E}}, 8'h1E, 2'b01};

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [1:0]   in_valid;
  logic [131:0] in_block;
  logic [9:0]   in_lane;
  logic [1:0]   in_marker;
  logic         ready;

  logic [1:0]   monitor_valid;
  logic [131:0] monitor_block;
  logic [3:0]   monitor_port;
  logic [3:0]   monitor_waited;
  logic         monitor_gap;
  logic [19:0]  lane_drop;
  logic         sh_error;
  logic         marker_error;
  logic [19:0]  bip_error;

  logic [1:0]   plain_valid;
  logic [131:0] plain_block;
  logic [3:0]   plain_port;
  logic [3:0]   plain_waited;
  logic         plain_gap;

  logic         load_ok;
  logic [1:0]   match_valid;
  logic [131:0] match_data;
  logic [3:0]   match_port;
  logic [3:0]   rm_overflow;
  logic [3:0]   idle_inserted;
  logic [3:0]   idle_deleted;

  logic [131:0] blk_data;
  logic [1:0]   blk_valid;
  logic [3:0]   blk_port;

  lane_monitor u_monitor (
    .clk          (clk),
    .rst          (rst),
    .mode         (mode),
    .in_valid     (in_valid),
    .in_check     (in_valid),
    .in_block     (in_block),
    .in_lane      (in_lane),
    .in_waited    (4'd0),
    .in_marker    (in_marker),
    .port_up      (port_up),
    .lane_joined  ({20{port_up[0]}}),
    .out_valid    (monitor_valid),
    .out_block    (monitor_block),
    .out_port     (monitor_port),
    .out_waited   (monitor_waited),
    .out_gap      (monitor_gap),
    .lane_drop    (lane_drop),
    .sh_error     (sh_error),
    .marker_error (marker_error),
    .bip_error    (bip_error)
  );

  descrambler u_descrambler (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (monitor_valid),
    .in_block   (monitor_block),
    .in_port    (monitor_port),
    .in_waited  (monitor_waited),
    .in_gap     (monitor_gap),
    .out_valid  (plain_valid),
    .out_block  (plain_block),
    .out_port   (plain_port),
    .out_waited (plain_waited),
    .out_gap    (plain_gap)
  );

  rate_match u_rate_match (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (1'b0),
    .mode          (mode),
    .port_10g      (port_10g),
    .in_valid      (plain_valid),
    .in_block      (plain_block),
    .in_port       (plain_port),
    .in_waited     (plain_waited),
    .in_gap        (plain_gap),
    .port_up       (port_up),
    .load_ok       (load_ok),
    .out_valid     (match_valid),
    .out_data      (match_data),
    .out_port      (match_port),
    .rm_overflow   (rm_overflow),
    .idle_inserted (idle_inserted),
    .idle_deleted  (idle_deleted)
  );

  out_stage u_out (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (match_valid),
    .in_data   (match_data),
    .in_port   (match_port),
    .load_ok   (load_ok),
    .blk_data  (blk_data),
    .blk_valid (blk_valid),
    .blk_port  (blk_port),
    .blk_ready (ready)
  );

  // ==========================================================================
  // Block helpers
  // ==========================================================================

  function automatic logic [7:0] parity_of(input logic [65:0] value);
    logic [7:0] parity;
    for (int j = 0; j < 8; j++) begin
      parity[j] = 1'b0;
      for (int m = 0; m < 8; m++) begin
        parity[j] = parity[j] ^ value[j + 2 + 8 * m];
      end
    end
    parity[3] = parity[3] ^ value[0];
    parity[4] = parity[4] ^ value[1];
    return parity;
  endfunction

  function automatic logic is_control(input logic [65:0] value, input logic [7:0] kind);
    return value[1:0] == 2'b01 && value[9:2] == kind;
  endfunction

  function automatic logic is_idle(input logic [65:0] value);
    return value == IDLE;
  endfunction

  function automatic logic is_terminate(input logic [65:0] value);
    logic [7:0] kind;
    kind = value[9:2];
    return value[1:0] == 2'b01 && (kind == 8'h87 || kind == 8'h99 || kind == 8'hAA || kind == 8'hB4 ||
                                   kind == 8'hCC || kind == 8'hD2 || kind == 8'hE1 || kind == 8'hFF);
  endfunction

  function automatic logic insertable(input logic [65:0] value);
    return is_idle(value) || is_terminate(value) || is_control(value, 8'h4B);
  endfunction

  // Scrambler and reference descrambler, one history per port
  logic [57:0] scramble_state   [4];
  logic [57:0] descramble_state [4];

  function automatic logic [65:0] scramble(input int p, input logic [65:0] plain);
    logic [65:0] result;
    logic        bit_value;
    result = plain;
    for (int i = 0; i < 64; i++) begin
      bit_value              = plain[2 + i] ^ scramble_state[p][38] ^ scramble_state[p][57];
      result[2 + i]          = bit_value;
      scramble_state[p]      = {scramble_state[p][56:0], bit_value};
    end
    return result;
  endfunction

  function automatic logic [65:0] descramble(input int p, input logic [65:0] received);
    logic [65:0] result;
    result = received;
    for (int i = 0; i < 64; i++) begin
      result[2 + i]       = received[2 + i] ^ descramble_state[p][38] ^ descramble_state[p][57];
      descramble_state[p] = {descramble_state[p][56:0], received[2 + i]};
    end
    return result;
  endfunction

  // ==========================================================================
  // Plain block source per port
  // ==========================================================================

  int          frame_left    [4];
  int          gap_left      [4];
  int          ordered_left  [4];
  logic [65:0] ordered_block [4];
  int          long_frames;

  function automatic logic [65:0] random_payload();
    return {$urandom(), $urandom(), 2'b00};
  endfunction

  function automatic logic [65:0] next_plain(input int p);
    logic [65:0] block;
    if (frame_left[p] > 1) begin
      block         = random_payload() | 66'b10;
      frame_left[p] = frame_left[p] - 1;
    end else if (frame_left[p] == 1) begin
      logic [7:0] kinds [8];
      int         bytes;
      kinds         = '{8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};
      bytes         = $urandom_range(0, 7);
      block         = random_payload();
      block[9:2]    = kinds[bytes];
      block[65:10]  = block[65:10] & ((56'd1 << (8 * bytes)) - 56'd1);
      block[1:0]    = 2'b01;
      frame_left[p] = 0;
      gap_left[p]   = $urandom_range(1, 6);
    end else if (ordered_left[p] > 0) begin
      block           = ordered_block[p];
      ordered_left[p] = ordered_left[p] - 1;
    end else if (gap_left[p] > 0) begin
      block       = IDLE;
      gap_left[p] = gap_left[p] - 1;
      if (gap_left[p] == 0 && $urandom_range(0, 7) == 0) begin
        ordered_block[p]        = {24'd0, 4'h0, 4'h0, 24'(($urandom_range(0, 3)) << 16), 8'h4B, 2'b01};
        ordered_left[p]         = $urandom_range(1, 3);
      end
    end else begin
      block         = random_payload();
      block[9:2]    = 8'h78;
      block[1:0]    = 2'b01;
      frame_left[p] = (long_frames != 0 && $urandom_range(0, 9) == 0) ? $urandom_range(100, 1200)
                                                                       : $urandom_range(1, 40);
    end
    return block;
  endfunction

  // ==========================================================================
  // Expected output per port
  // ==========================================================================

  logic [65:0] expected_block    [4][$];
  int          expected_cycle    [4][$];
  logic        expected_boundary [4][$];
  int          expected_lane     [4][$];

  // ==========================================================================
  // Character streams of single-lane ports
  // ==========================================================================

  // Half-block alignment re-encodes a single-lane port's blocks, so these
  // ports are compared character by character. A character is a kind and a
  // byte (a 7-bit code for control characters).
  localparam logic [2:0] CHAR_DATA      = 3'd0;
  localparam logic [2:0] CHAR_CONTROL   = 3'd1;
  localparam logic [2:0] CHAR_START     = 3'd2;
  localparam logic [2:0] CHAR_ORDERED   = 3'd3;
  localparam logic [2:0] CHAR_TERMINATE = 3'd4;

  localparam logic [10:0] IDLE_CHAR = {CHAR_CONTROL, 8'd0};

  logic [10:0] expected_chars [4][$];
  logic [10:0] ordered_chars  [4][4];
  logic [10:0] ordered_last   [4][4];
  int          ordered_fill   [4];
  int          gap_net        [4];
  int          idle_added     [4];
  int          idle_removed   [4];

  function automatic void block_characters(input logic [65:0] block, output logic [10:0] chars [8]);
    logic [10:0] data    [8];
    logic [10:0] control [8];
    logic [7:0]  kinds   [8];
    kinds = '{8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};
    for (int j = 0; j < 8; j++) begin
      data[j]    = {CHAR_DATA, block[2 + 8 * j +: 8]};
      control[j] = {CHAR_CONTROL, 1'b0, block[10 + 7 * j +: 7]};
      chars[j]   = data[j];
    end
    if (block[1:0] != 2'b01) begin
      return;
    end
    case (block[9:2])
      8'h1E: begin
        chars = control;
      end
      8'h2D, 8'h33: begin
        for (int j = 0; j < 4; j++) chars[j] = control[j];
        chars[4] = (block[9:2] == 8'h33) ? {CHAR_START, 8'hFB} : {CHAR_ORDERED, 4'd0, block[41:38]};
        for (int j = 5; j < 8; j++) chars[j] = {CHAR_DATA, block[42 + 8 * (j - 5) +: 8]};
      end
      8'h66, 8'h55, 8'h4B: begin
        chars[0] = {CHAR_ORDERED, 4'd0, block[37:34]};
        for (int j = 1; j < 4; j++) chars[j] = {CHAR_DATA, block[10 + 8 * (j - 1) +: 8]};
        if (block[9:2] == 8'h4B) begin
          for (int j = 4; j < 8; j++) chars[j] = control[j];
        end else begin
          chars[4] = (block[9:2] == 8'h66) ? {CHAR_START, 8'hFB} : {CHAR_ORDERED, 4'd0, block[41:38]};
          for (int j = 5; j < 8; j++) chars[j] = {CHAR_DATA, block[42 + 8 * (j - 5) +: 8]};
        end
      end
      8'h78: begin
        chars[0] = {CHAR_START, 8'hFB};
        for (int j = 1; j < 8; j++) chars[j] = {CHAR_DATA, block[10 + 8 * (j - 1) +: 8]};
      end
      default: begin
        for (int t = 0; t < 8; t++) begin
          if (block[9:2] == kinds[t]) begin
            for (int j = 0; j < 8; j++) begin
              chars[j] = (j < t) ? {CHAR_DATA, block[10 + 8 * j +: 8]} : (j == t) ? {CHAR_TERMINATE, 8'hFD} : control[j];
            end
          end
        end
      end
    endcase
  endfunction

  function automatic void expect_characters(input int p, input logic [65:0] block);
    logic [10:0] chars [8];
    block_characters(block, chars);
    for (int j = 0; j < 8; j++) begin
      expected_chars[p].push_back(chars[j]);
    end
  endfunction

  // Expected character taken, with the last ordered set kept for the
  // deletion of a repeat
  function automatic void pop_character(input int p);
    logic [10:0] value;
    value = expected_chars[p].pop_front();
    if (value[10:8] == CHAR_ORDERED) begin
      ordered_fill[p] = 0;
    end
    if (ordered_fill[p] < 4) begin
      ordered_chars[p][ordered_fill[p]] = value;
      ordered_fill[p] = ordered_fill[p] + 1;
      if (ordered_fill[p] == 4) begin
        ordered_last[p] = ordered_chars[p];
      end
    end
  endfunction

  function automatic logic repeated_ordered(input int p);
    if (expected_chars[p].size() < 4 || expected_chars[p][0][10:8] != CHAR_ORDERED) begin
      return 1'b0;
    end
    for (int j = 0; j < 4; j++) begin
      if (expected_chars[p][j] != ordered_last[p][j]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  int cycle;

  // ==========================================================================
  // Multi-lane source (100G and 40G)
  // ==========================================================================

  int          lane_count;
  int          round_index;
  real         round_period;
  real         next_round_time;
  real         round_jitter;
  int          round_position;
  int          last_round_start;
  logic [65:0] round_block  [20];
  logic [65:0] round_plain  [20];
  logic        round_is_marker;
  logic        after_marker;
  logic [7:0]  transmit_bip [20];
  int          lane_blocks  [20];

  // Error plans
  int bip_plan_round   [$];
  int bip_plan_lane    [$];
  int sh_plan_block    [$];
  int sh_plan_lane     [$];
  int marker_plan_round[$];
  int marker_plan_lane [$];

  function automatic logic planned(ref int rounds [$], ref int lanes [$], input int r, input int l);
    foreach (rounds[k]) begin
      if (rounds[k] == r && lanes[k] == l) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void build_round();
    logic [23:0] pattern;
    round_is_marker = (round_index % marker_rounds) == 0;
    for (int l = 0; l < lane_count; l++) begin
      if (round_is_marker) begin
        pattern = (mode == MODE_40G) ? MARKER_40G[l] : MARKER_100G[l];
        round_block[l] = {~transmit_bip[l], ~pattern, transmit_bip[l], pattern, 2'b01};
        transmit_bip[l] = parity_of(round_block[l]);
        if (planned(marker_plan_round, marker_plan_lane, round_index / marker_rounds, l)) begin
          round_block[l][2] = ~round_block[l][2];
        end
      end else begin
        round_plain[l] = next_plain(0);
        round_block[l] = scramble(0, round_plain[l]);
        transmit_bip[l] = transmit_bip[l] ^ parity_of(round_block[l]);
        if (planned(bip_plan_round, bip_plan_lane, round_index, l)) begin
          round_block[l][20] = ~round_block[l][20];
        end
      end
      if (planned(sh_plan_block, sh_plan_lane, lane_blocks[l], l)) begin
        round_block[l][1:0] = 2'b11;
      end
      lane_blocks[l] = lane_blocks[l] + 1;
    end
  endfunction

  // ==========================================================================
  // Single-lane sources (quad)
  // ==========================================================================

  real         port_period [4];
  real         port_next   [4];
  real         port_jitter [4];
  logic [65:0] port_ready  [4][$];
  int          quad_rotate;

  // ==========================================================================
  // Drive one cycle of input
  // ==========================================================================

  task automatic drive_inputs();
    in_valid  = 2'b00;
    in_block  = '0;
    in_lane   = '0;
    in_marker = 2'b00;

    if (mode == MODE_100G || mode == MODE_40G) begin
      if (round_position == 0 && real'(cycle) >= next_round_time + round_jitter &&
          cycle >= last_round_start + lane_count / 2) begin
        build_round();
        last_round_start = cycle;
        next_round_time  = next_round_time + round_period;
        round_jitter     = (jitter != 0) ? real'($urandom_range(0, 100)) / 100.0 : 0.0;
        round_position = 0;
        round_index    = round_index + 1;
        if (round_is_marker) begin
          after_marker = 1'b1;
        end
        round_position = lane_count;
      end
      if (round_position != 0) begin
        int first;
        first = lane_count - round_position;
        for (int i = 0; i < 2; i++) begin
          int l;
          l = first + i;
          in_valid[i]            = 1'b1;
          in_block[66 * i +: 66] = round_block[l];
          in_lane[5 * i +: 5]    = 5'(l);
          in_marker[i]           = round_is_marker;
          if (!round_is_marker) begin
            expected_block[0].push_back(descramble(0, round_block[l]));
            expected_cycle[0].push_back(cycle);
            expected_boundary[0].push_back(after_marker);
            expected_lane[0].push_back(l);
            after_marker = 1'b0;
          end
        end
        round_position = round_position - 2;
      end
    end

    if (mode == MODE_QUAD) begin
      int taken;
      int start;
      for (int p = 0; p < 4; p++) begin
        if (port_up[p] && real'(cycle) >= port_next[p] + port_jitter[p]) begin
          port_ready[p].push_back(scramble(p, next_plain(p)));
          port_next[p]   = port_next[p] + port_period[p];
          port_jitter[p] = (jitter != 0) ? real'($urandom_range(0, 100)) / 100.0 : 0.0;
        end
      end
      taken = 0;
      start = quad_rotate;
      for (int k = 0; k < 4; k++) begin
        int p;
        p = (start + k) % 4;
        if (port_ready[p].size() > 0 && taken < 2) begin
          logic [65:0] block;
          block = port_ready[p].pop_front();
          in_valid[taken]            = 1'b1;
          in_block[66 * taken +: 66] = block;
          in_lane[5 * taken +: 5]    = 5'(p);
          expect_characters(p, descramble(p, block));
          taken       = taken + 1;
          quad_rotate = (p + 1) % 4;
        end
      end
    end
  endtask

  // ==========================================================================
  // Ready pattern
  // ==========================================================================

  int stall_left;
  int high_left;
  int long_stall_at;
  int long_stall_length;
  int stall_max;
  int high_spread;

  function automatic logic next_ready();
    if (long_stall_at != 0 && cycle >= long_stall_at && cycle < long_stall_at + long_stall_length) begin
      return 1'b0;
    end
    if (stall_mode == 0) begin
      return 1'b1;
    end
    if (stall_left > 0) begin
      stall_left = stall_left - 1;
      if (stall_left == 0) begin
        high_left = 3 * high_left + $urandom_range(0, high_spread);
      end
      return 1'b0;
    end
    if (high_left > 0) begin
      high_left = high_left - 1;
      return 1'b1;
    end
    stall_left = (stall_mode == 2) ? stall_max : $urandom_range(1, stall_max);
    high_left  = stall_left;
    stall_left = stall_left - 1;
    if (stall_left == 0) begin
      high_left = 3 + $urandom_range(0, high_spread);
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Output checker
  // ==========================================================================

  int          errors;
  int          matched        [4];
  int          inserted_seen  [4];
  int          deleted_seen   [4];
  int          overflow_seen  [4];
  logic        resync         [4];
  logic [65:0] last_out       [4];
  logic [65:0] last_expected  [4];
  logic        crossing       [4];
  int          last_take      [4];
  int          gaps_seen      [4];
  int          gap_min        [4];
  int          run_max        [4];
  int          allowed_run    [4];
  int          needed_gap     [4];
  int          latency_min;
  int          latency_max;
  int          last_lane_min;
  int          last_lane_max;
  int          warmup;
  int          boundary_cycles[$];
  int          boundary_blocks[$];
  int          blocks_taken;
  int          check_runs;

  function automatic void report_error(input string text);
    errors = errors + 1;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void pop_expected(input int p);
    if (expected_boundary[p][0]) begin
      crossing[p] = 1'b1;
    end
    last_expected[p] = expected_block[p][0];
    void'(expected_block[p].pop_front());
    void'(expected_cycle[p].pop_front());
    void'(expected_boundary[p].pop_front());
    void'(expected_lane[p].pop_front());
  endfunction

  // Every character other than an idle must arrive in order. Idles may be
  // inserted or deleted, and so may a repeated ordered set, with each gap
  // changed by a multiple of four idles.
  function automatic void take_characters(input int p, input logic [65:0] block);
    logic [10:0] chars [8];
    int          first;
    int          faults;
    int          run;
    run = cycle - last_take[p] - 1;
    last_take[p] = cycle;
    if (cycle > warmup && check_runs != 0 && run > allowed_run[p]) begin
      report_error($sformatf("port %0d output pause of %0d cycles", p, run));
    end
    if (cycle > warmup && run > run_max[p]) run_max[p] = run;

    if (block == ERROR) begin
      overflow_seen[p] = overflow_seen[p] + 1;
      resync[p]        = 1'b1;
      return;
    end
    block_characters(block, chars);
    first = 0;
    faults = errors;

    // Cut after an overflow: resume at the start of the block's frame
    if (resync[p]) begin
      int found;
      first = 8;
      for (int j = 0; j < 8; j++) begin
        if (first == 8 && chars[j][10:8] == CHAR_START) first = j;
      end
      if (first == 8) begin
        report_error($sformatf("port %0d block after error block holds no start", p));
        return;
      end
      found = -1;
      for (int k = 0; k + 8 - first <= expected_chars[p].size() && found < 0; k++) begin
        found = k;
        for (int j = first; j < 8; j++) begin
          if (expected_chars[p][k + j - first] != chars[j]) found = -1;
        end
      end
      if (found < 0) begin
        report_error($sformatf("port %0d frame after error block not found", p));
        return;
      end
      for (int k = 0; k < found; k++) pop_character(p);
      resync[p]  = 1'b0;
      gap_net[p] = 0;
    end

    for (int j = first; j < 8; j++) begin
      logic [10:0] value;
      value = chars[j];
      if (expected_chars[p].size() > 0 && expected_chars[p][0] == value) begin
        pop_character(p);
      end else if (value == IDLE_CHAR) begin
        gap_net[p] = gap_net[p] + 1;
        idle_added[p] = idle_added[p] + 1;
        continue;
      end else begin
        while (expected_chars[p].size() > 0 && expected_chars[p][0] != value) begin
          if (expected_chars[p][0] == IDLE_CHAR) begin
            pop_character(p);
            gap_net[p] = gap_net[p] - 1;
            idle_removed[p] = idle_removed[p] + 1;
          end else if (repeated_ordered(p)) begin
            for (int k = 0; k < 4; k++) pop_character(p);
            gap_net[p] = gap_net[p] - 4;
            deleted_seen[p] = deleted_seen[p] + 1;
          end else begin
            break;
          end
        end
        if (expected_chars[p].size() > 0 && expected_chars[p][0] == value) begin
          pop_character(p);
        end else begin
          report_error($sformatf("port %0d character %0d of %h: got %h expected %h", p, j, block, value,
                                 expected_chars[p].size() > 0 ? expected_chars[p][0] : 11'd0));
          if (expected_chars[p].size() > 0) pop_character(p);
          continue;
        end
      end
      if (value != IDLE_CHAR) begin
        if (gap_net[p] % 4 != 0) begin
          report_error($sformatf("port %0d gap changed by %0d idles before %h", p, gap_net[p], block));
        end
        gap_net[p] = 0;
      end
    end
    if (errors == faults) begin
      matched[p] = matched[p] + 1;
    end
  endfunction

  function automatic void take_block(input int p, input logic [65:0] block);
    int run;
    if (mode == MODE_QUAD) begin
      take_characters(p, block);
      if (cycle > warmup && cycle <= stop_cycle) begin
        port_taken[p] = port_taken[p] + 1;
      end
      blocks_taken = blocks_taken + 1;
      return;
    end
    run = cycle - last_take[p] - 1;

    // Cut after an overflow: expect the next start block
    if (resync[p]) begin
      int guard;
      guard = 0;
      while (expected_block[p].size() > 0 && expected_block[p][0] != block && guard < 100000) begin
        pop_expected(p);
        guard = guard + 1;
      end
      if (!is_control(block, 8'h78)) begin
        report_error($sformatf("port %0d block after error block is not a start block", p));
      end
      resync[p]   = 1'b0;
      crossing[p] = 1'b0;
    end

    if (block == ERROR && !(expected_block[p].size() > 0 && expected_block[p][0] == ERROR)) begin
      overflow_seen[p] = overflow_seen[p] + 1;
      resync[p]        = 1'b1;
    end else if (expected_block[p].size() > 0 && expected_block[p][0] == block) begin
      matched[p] = matched[p] + 1;
    end else if (is_idle(block) && insertable(last_out[p])) begin
      inserted_seen[p] = inserted_seen[p] + 1;
    end else begin
      while (expected_block[p].size() > 0 && expected_block[p][0] != block &&
             (is_idle(expected_block[p][0]) ||
              (is_control(expected_block[p][0], 8'h4B) && expected_block[p][0] == last_expected[p]))) begin
        pop_expected(p);
        deleted_seen[p] = deleted_seen[p] + 1;
      end
      if (expected_block[p].size() > 0 && expected_block[p][0] == block) begin
        matched[p] = matched[p] + 1;
      end else begin
        report_error($sformatf("port %0d mismatch: got %h expected %h", p, block,
                               expected_block[p].size() > 0 ? expected_block[p][0] : 66'd0));
        if (expected_block[p].size() > 0) begin
          pop_expected(p);
        end
      end
    end

    // Matched block: latency, gap position
    if (expected_block[p].size() > 0 && expected_block[p][0] == block && !resync[p]) begin
      int latency;
      if (expected_boundary[p][0]) begin
        crossing[p] = 1'b1;
      end
      latency = cycle - expected_cycle[p][0];
      if (cycle > warmup) begin
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (expected_lane[p][0] == lane_count - 1) begin
          if (latency < last_lane_min) last_lane_min = latency;
          if (latency > last_lane_max) last_lane_max = latency;
        end
      end
      pop_expected(p);
      if (crossing[p]) begin
        gaps_seen[p] = gaps_seen[p] + 1;
        boundary_cycles.push_back(cycle);
        boundary_blocks.push_back(blocks_taken);
        if (cycle > warmup && check_runs != 0 && run < needed_gap[p]) begin
          report_error($sformatf("port %0d marker gap of %0d cycles, want at least %0d", p, run, needed_gap[p]));
        end
        if (cycle > warmup && run < gap_min[p]) gap_min[p] = run;
        crossing[p] = 1'b0;
      end else if (is_idle(block) && run >= needed_gap[p] && needed_gap[p] != 0 && expected_block[p].size() > 0 &&
                   expected_boundary[p][0] && is_idle(expected_block[p][0])) begin
        // An idle deleted next to the marker gap: the checker matched the
        // idle before the gap to the one after it
        gaps_seen[p] = gaps_seen[p] + 1;
        boundary_cycles.push_back(cycle);
        boundary_blocks.push_back(blocks_taken);
        expected_boundary[p][0] = 1'b0;
      end else begin
        if (cycle > warmup && run > run_max[p]) run_max[p] = run;
        if (cycle > warmup && check_runs != 0 && run > allowed_run[p]) begin
          report_error($sformatf("port %0d output pause of %0d cycles away from a marker gap", p, run));
        end
      end
    end
    if (cycle > warmup && cycle <= stop_cycle) begin
      port_taken[p] = port_taken[p] + 1;
    end
    last_out[p]  = block;
    last_take[p] = cycle;
    blocks_taken = blocks_taken + 1;
  endfunction

  // ==========================================================================
  // Event counters and probes
  // ==========================================================================

  int sh_count;
  int marker_count;
  int bip_count      [20];
  int drop_count     [20];
  int overflow_count [4];
  int insert_count   [4];
  int delete_count   [4];
  int level_min      [4];
  int level_max      [4];
  int starts_low     [4];
  int starts_high    [4];
  int starved_count  [4];
  int sample_low     [4];
  int sample_high    [4];
  int held_max       [4];

  task automatic sample_events();
    if (sh_error) sh_count = sh_count + 1;
    if (marker_error) marker_count = marker_count + 1;
    for (int l = 0; l < 20; l++) begin
      if (bip_error[l]) bip_count[l] = bip_count[l] + 1;
      if (lane_drop[l]) drop_count[l] = drop_count[l] + 1;
    end
    for (int p = 0; p < 4; p++) begin
      if (rm_overflow[p]) overflow_count[p] = overflow_count[p] + 1;
      if (idle_inserted[p]) insert_count[p] = insert_count[p] + 1;
      if (idle_deleted[p]) delete_count[p] = delete_count[p] + 1;
    end
  endtask

  int probe_count [4];
  int probe_start [4];
  int probe_refill[4];
  int probe_starve[4];
  int probe_level [4];

  assign probe_level[0]  = int'(u_rate_match.port_logic[0].level);
  assign probe_level[1]  = int'(u_rate_match.port_logic[1].level);
  assign probe_level[2]  = int'(u_rate_match.port_logic[2].level);
  assign probe_level[3]  = int'(u_rate_match.port_logic[3].level);

  int probe_held [4];

  assign probe_held[0] = int'(u_rate_match.port_logic[0].count) + int'(u_rate_match.port_logic[0].backlog);
  assign probe_held[1] = int'(u_rate_match.port_logic[1].count) + int'(u_rate_match.port_logic[1].backlog);
  assign probe_held[2] = int'(u_rate_match.port_logic[2].count) + int'(u_rate_match.port_logic[2].backlog);
  assign probe_held[3] = int'(u_rate_match.port_logic[3].count) + int'(u_rate_match.port_logic[3].backlog);

  assign probe_count[0]  = int'(u_rate_match.port_logic[0].count);
  assign probe_count[1]  = int'(u_rate_match.port_logic[1].count);
  assign probe_count[2]  = int'(u_rate_match.port_logic[2].count);
  assign probe_count[3]  = int'(u_rate_match.port_logic[3].count);
  assign probe_start[0]  = int'(u_rate_match.port_logic[0].burst_start);
  assign probe_start[1]  = int'(u_rate_match.port_logic[1].burst_start);
  assign probe_start[2]  = int'(u_rate_match.port_logic[2].burst_start);
  assign probe_start[3]  = int'(u_rate_match.port_logic[3].burst_start);
  assign probe_refill[0] = int'(u_rate_match.port_logic[0].refill);
  assign probe_refill[1] = int'(u_rate_match.port_logic[1].refill);
  assign probe_refill[2] = int'(u_rate_match.port_logic[2].refill);
  assign probe_refill[3] = int'(u_rate_match.port_logic[3].refill);
  assign probe_starve[0] = int'(u_rate_match.port_logic[0].starved);
  assign probe_starve[1] = int'(u_rate_match.port_logic[1].starved);
  assign probe_starve[2] = int'(u_rate_match.port_logic[2].starved);
  assign probe_starve[3] = int'(u_rate_match.port_logic[3].starved);

  int debug;

  always @(negedge clk) begin
    if (debug < 0 && u_rate_match.port_logic[0].decide) begin
      $display("DEC %0d total %0d below %0d above %0d", cycle, u_rate_match.port_logic[0].level_total,
               u_rate_match.port_logic[0].below, u_rate_match.port_logic[0].above);
    end
    if (debug > 0 && cycle < debug && u_rate_match.port_logic[0].burst_start) begin
      $display("DBG %0d count %0d skip %0d gap %0d/%0d credit %0d depth %0d phase %0d below %0d above %0d refill %0d",
               cycle, u_rate_match.port_logic[0].count, u_rate_match.port_logic[0].skip,
               u_rate_match.port_logic[0].gap_pending, u_rate_match.port_logic[0].gap_ahead,
               u_rate_match.port_logic[0].credit, u_rate_match.port_logic[0].depth,
               u_rate_match.port_logic[0].phase, u_rate_match.port_logic[0].below,
               u_rate_match.port_logic[0].above, u_rate_match.port_logic[0].refill);
    end
  end

  int trace_from;
  int trace_to;

  always @(negedge clk) begin
    if (cycle >= trace_from && cycle < trace_to) begin
      $display("TRC %0d rdy %0d bv %b in %b gap %0d | cnt %0d debt %0d slots %0d skip %0d gp %0d/%0d want %0d grant %0d ok %0d items %0d disc %0d refill %0d ins %0d del %0d ovf %0d",
               cycle, ready, blk_valid, u_rate_match.stage_valid, u_rate_match.stage_gap,
               u_rate_match.port_logic[0].count, u_rate_match.port_logic[0].debt, u_rate_match.port_logic[0].slots,
               u_rate_match.port_logic[0].skip, u_rate_match.port_logic[0].gap_pending, u_rate_match.port_logic[0].gap_ahead,
               u_rate_match.want[0], u_rate_match.grant[0], load_ok, u_rate_match.port_logic[0].item_count,
               u_rate_match.port_logic[0].discard, u_rate_match.port_logic[0].refill,
               u_rate_match.port_logic[0].insert_request, u_rate_match.port_logic[0].delete_request, rm_overflow[0]);
    end
  end

  int lost_count [4];

  task automatic sample_levels();
    if (cycle <= warmup || cycle >= stop_cycle - 20) begin
      return;
    end
    if (u_rate_match.port_logic[0].owed != 0 && u_rate_match.port_logic[0].count_next == 0 &&
        !u_rate_match.port_logic[0].gap_pending_next && u_rate_match.port_logic[0].skip_next == 0 &&
        !u_rate_match.port_logic[0].refill_next) begin
      lost_count[0] = lost_count[0] + 1;
    end
    for (int p = 0; p < 4; p++) begin
      if (probe_count[p] < level_min[p]) level_min[p] = probe_count[p];
      if (probe_count[p] > level_max[p]) level_max[p] = probe_count[p];
      if (probe_held[p] > held_max[p]) held_max[p] = probe_held[p];
      if (probe_start[p] != 0) begin
        if (probe_count[p] < starts_low[p]) starts_low[p] = probe_count[p];
        if (probe_count[p] > starts_high[p]) starts_high[p] = probe_count[p];
      end
      if (probe_starve[p] != 0 && probe_refill[p] == 0) starved_count[p] = starved_count[p] + 1;
      if (probe_start[p] != 0 && probe_refill[p] == 0) begin
        if (probe_level[p] < sample_low[p]) sample_low[p] = probe_level[p];
        if (probe_level[p] > sample_high[p]) sample_high[p] = probe_level[p];
      end
    end
  endtask

  // ==========================================================================
  // Test set-up
  // ==========================================================================

  int cycles_total;
  int stop_cycle;
  int port_taken [4];

  task automatic configure();
    mode          = MODE_100G;
    port_10g      = 4'b0000;
    port_up       = 4'b0001;
    marker_rounds = 32;
    periods       = 100;
    port_ppm      = '{0.0, 0.0, 0.0, 0.0};
    jitter        = 1;
    stall_mode    = 0;
    stall_max     = 4;
    high_spread   = 12;
    long_stall_at = 0;
    long_frames   = 1;
    check_runs    = 1;

    case (test_name)
      "t100":           begin end
      "t100_fast":      begin port_ppm[0] = 200.0;  periods = 400; end
      "t100_slow":      begin port_ppm[0] = -200.0; periods = 400; end
      "t40":            begin mode = MODE_40G; periods = 200; end
      "t40_fast":       begin mode = MODE_40G; port_ppm[0] = 200.0;  periods = 1000; end
      "t40_slow":       begin mode = MODE_40G; port_ppm[0] = -200.0; periods = 1000; end
      "tquad": begin
        mode     = MODE_QUAD;
        port_10g = 4'b1100;
        port_up  = 4'b1111;
        port_ppm = '{200.0, -200.0, 200.0, -200.0};
        periods  = 300;
      end
      "tquad_down": begin
        mode     = MODE_QUAD;
        port_10g = 4'b1000;
        port_up  = 4'b1011;
        port_ppm = '{100.0, -100.0, 0.0, 0.0};
        periods  = 100;
      end
      "tstall100":      begin stall_mode = 1; port_ppm[0] = 200.0; periods = 200; check_runs = 0; end
      "tstall100_slow": begin stall_mode = 1; port_ppm[0] = -200.0; periods = 200; check_runs = 0; end
      "tstall40":       begin mode = MODE_40G; stall_mode = 1; port_ppm[0] = 200.0; periods = 300; check_runs = 0; end
      "tstall100_three":      begin stall_mode = 1; stall_max = 3; port_ppm[0] = 200.0; periods = 400; check_runs = 0; end
      "tstall100_three_slow": begin stall_mode = 1; stall_max = 3; port_ppm[0] = -200.0; periods = 400; check_runs = 0; end
      "tstall100_three_worst": begin
        stall_mode  = 2;
        stall_max   = 3;
        high_spread = 1;
        port_ppm[0] = 200.0;
        periods     = 400;
        check_runs  = 0;
      end
      "tstall40_worst": begin
        mode        = MODE_40G;
        stall_mode  = 2;
        high_spread = 1;
        port_ppm[0] = 200.0;
        periods     = 600;
        check_runs  = 0;
      end
      "tstallquad": begin
        mode       = MODE_QUAD;
        port_10g   = 4'b0000;
        port_up    = 4'b1111;
        port_ppm   = '{200.0, 200.0, -200.0, 200.0};
        stall_mode = 1;
        periods    = 200;
        check_runs = 0;
      end
      "tstallquad_two": begin
        mode       = MODE_QUAD;
        port_up    = 4'b1111;
        port_ppm   = '{200.0, 200.0, -200.0, 200.0};
        stall_mode = 1;
        stall_max  = 2;
        periods    = 400;
        check_runs = 0;
      end
      "tstallquad_two_worst": begin
        mode        = MODE_QUAD;
        port_10g    = 4'b0100;
        port_up     = 4'b1111;
        port_ppm    = '{200.0, -200.0, 200.0, 0.0};
        stall_mode  = 2;
        stall_max   = 2;
        high_spread = 1;
        periods     = 400;
        check_runs  = 0;
      end
      "toverflow100": begin
        periods           = 60;
        long_stall_at     = 9000;
        long_stall_length = 40;
        check_runs        = 0;
      end
      "toverflowquad": begin
        mode              = MODE_QUAD;
        port_up           = 4'b1111;
        periods           = 60;
        long_stall_at     = 9000;
        long_stall_length = 40;
        check_runs        = 0;
      end
      "tbip": begin
        marker_rounds = 16;
        periods       = 12;
        long_frames   = 0;
      end
      "tmarker": begin
        marker_rounds = 16;
        periods       = 12;
        long_frames   = 0;
      end
      "tsh": begin
        marker_rounds = 16;
        periods       = 30;
        long_frames   = 0;
        check_runs    = 0;
      end
      default: begin
        $display("ERROR unknown test %s", test_name);
        $finish;
      end
    endcase

    lane_count   = (mode == MODE_40G) ? 4 : 20;
    round_period = ((mode == MODE_40G) ? 7.04 : 14.08) / (1.0 + port_ppm[0] * 1.0e-6);
    for (int p = 0; p < 4; p++) begin
      real rate;
      rate = port_10g[p] ? 1250.0 : 3125.0;
      port_period[p] = (8800.0 / rate) / (1.0 + port_ppm[p] * 1.0e-6);
      port_next[p]   = 40.0 + 3.0 * p;
      port_taken[p]  = 0;
      if (mode == MODE_QUAD) begin
        gap_min[p]     = 1000000;
        needed_gap[p]  = 0;
        allowed_run[p] = port_10g[p] ? 9 : 4;
      end else begin
        gap_min[p]     = 1000000;
        needed_gap[p]  = (mode == MODE_40G) ? 6 : 13;
        allowed_run[p] = (mode == MODE_40G) ? 1 : 0;
      end
    end
    if (mode == MODE_QUAD) begin
      cycles_total = periods * 500;
    end else begin
      cycles_total = int'(real'(periods * marker_rounds) * round_period) + 200;
    end
    cycles_total = cycles_total + 400;
    stop_cycle   = cycles_total - 400;
    warmup = (mode == MODE_QUAD) ? 2000 : int'(real'(2 * marker_rounds) * round_period) + 100;

    // Error plans
    if (test_name == "tbip") begin
      // Data bit flips: lane 3 in periods 2 and 5, lane 17 in period 3 (twice), lane 9 in period 0
      bip_plan_round = '{2 * 16 + 3, 5 * 16 + 7, 3 * 16 + 2, 3 * 16 + 9, 0 * 16 + 4};
      bip_plan_lane  = '{3, 3, 17, 17, 9};
    end
    if (test_name == "tmarker") begin
      marker_plan_round = '{3, 4, 5, 6};
      marker_plan_lane  = '{7, 7, 7, 7};
    end
    if (test_name == "tsh") begin
      // 15 bad headers in lane window 2 (no drop), then 16 in lane window 6 (drop)
      for (int k = 0; k < 15; k++) begin
        sh_plan_block.push_back(64 * 2 + 10 + 3 * k);
        sh_plan_lane.push_back(5);
      end
      for (int k = 0; k < 16; k++) begin
        sh_plan_block.push_back(64 * 6 + 1 + 2 * k);
        sh_plan_lane.push_back(5);
      end
      sh_plan_block.push_back(64 * 7 + 5);
      sh_plan_lane.push_back(12);
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "t100";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    configure();
    void'($value$plusargs("jitter=%d", jitter));
    if (!$value$plusargs("trace_from=%d", trace_from)) begin
      trace_from = 0;
    end
    if (!$value$plusargs("trace_to=%d", trace_to)) begin
      trace_to = 0;
    end
    if (!$value$plusargs("debug=%d", debug)) begin
      debug = 0;
    end

    // State
    errors          = 0;
    cycle           = 0;
    round_index     = 0;
    round_position  = 0;
    next_round_time = 40.0;
    round_jitter    = 0.0;
    port_jitter     = '{0.0, 0.0, 0.0, 0.0};
    last_round_start = -100;
    after_marker    = 1'b0;
    quad_rotate     = 0;
    stall_left      = 0;
    high_left       = 0;
    latency_min     = 1000000;
    latency_max     = 0;
    last_lane_min   = 1000000;
    last_lane_max   = 0;
    blocks_taken    = 0;
    sh_count        = 0;
    marker_count    = 0;
    for (int l = 0; l < 20; l++) begin
      transmit_bip[l] = 8'($urandom_range(1, 255));
      lane_blocks[l]  = 0;
      bip_count[l]    = 0;
      drop_count[l]   = 0;
    end
    for (int p = 0; p < 4; p++) begin
      scramble_state[p]   = {$urandom(), 26'(p)};
      descramble_state[p] = 58'd0;
      frame_left[p]       = 0;
      gap_left[p]         = 3;
      ordered_left[p]     = 0;
      matched[p]          = 0;
      inserted_seen[p]    = 0;
      deleted_seen[p]     = 0;
      overflow_seen[p]    = 0;
      resync[p]           = 1'b0;
      last_out[p]         = IDLE;
      last_expected[p]    = IDLE;
      crossing[p]         = 1'b0;
      last_take[p]        = 0;
      gaps_seen[p]        = 0;
      run_max[p]          = 0;
      overflow_count[p]   = 0;
      insert_count[p]     = 0;
      delete_count[p]     = 0;
      level_min[p]        = 1000;
      level_max[p]        = 0;
      held_max[p]         = 0;
      starts_low[p]       = 1000;
      starts_high[p]      = 0;
      starved_count[p]    = 0;
      sample_low[p]       = 1000;
      sample_high[p]      = -1000;
      lost_count[p]       = 0;
      ordered_fill[p]     = 4;
      gap_net[p]          = 0;
      idle_added[p]       = 0;
      idle_removed[p]     = 0;
    end

    rst       = 1'b1;
    ready     = 1'b1;
    in_valid  = 2'b00;
    in_block  = '0;
    in_lane   = '0;
    in_marker = 2'b00;
    repeat (5) @(negedge clk);
    rst = 1'b0;

    // Run: inputs and ready change at the falling edge
    for (cycle = 0; cycle < cycles_total; cycle++) begin
      @(negedge clk);
      sample_events();
      sample_levels();

      // Ready for this cycle, then the transfer at the next rising edge
      ready = next_ready();
      if (blk_valid[0] && ready) begin
        take_block(int'(blk_port[1:0]), blk_data[65:0]);
        if (blk_valid[1]) begin
          take_block(int'(blk_port[3:2]), blk_data[131:66]);
        end
      end
      if (blk_valid[1] && !blk_valid[0]) begin
        report_error("valid[1] without valid[0]");
      end

      // Source stops before the end so that the queues drain
      if (cycle < stop_cycle) begin
        drive_inputs();
      end else begin
        in_valid  = 2'b00;
        in_marker = 2'b00;
      end
    end
    finish_test();
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  task automatic finish_test();
    int expected_left;
    real measured_rate;
    real nominal_rate;

    $display("TEST %s seed %0d cycles %0d", test_name, seed, cycles_total);
    for (int p = 0; p < 4; p++) begin
      if (port_up[p] || matched[p] != 0) begin
        $display("  port %0d: matched %0d, inserted %0d (events %0d), deleted %0d (events %0d), overflow %0d (events %0d)",
                 p, matched[p], inserted_seen[p], insert_count[p], deleted_seen[p], delete_count[p],
                 overflow_seen[p], overflow_count[p]);
        $display("  port %0d: queue level %0d..%0d, at burst start %0d..%0d, starved slots %0d, lost slots %0d, longest pause %0d, shortest marker gap %0d, marker gaps %0d",
                 p, level_min[p], level_max[p], starts_low[p], starts_high[p], starved_count[p], lost_count[p], run_max[p],
                 gap_min[p] == 1000000 ? -1 : gap_min[p], gaps_seen[p]);
        $display("  port %0d: level at burst start %0d..%0d quarter slots, entries in use up to %0d", p, sample_low[p],
                 sample_high[p], held_max[p]);
        expected_left = (mode == MODE_QUAD) ? expected_chars[p].size() / 8 : expected_block[p].size();
        if (expected_left > 40) begin
          report_error($sformatf("port %0d: %0d expected blocks never came out", p, expected_left));
        end
        if (mode == MODE_QUAD) begin
          $display("  port %0d: idle characters inserted %0d, deleted %0d, repeated ordered sets deleted %0d",
                   p, idle_added[p], idle_removed[p], deleted_seen[p]);
        end else if (inserted_seen[p] - deleted_seen[p] != insert_count[p] - delete_count[p]) begin
          report_error($sformatf("port %0d: net insertions %0d seen against %0d events", p,
                                 inserted_seen[p] - deleted_seen[p], insert_count[p] - delete_count[p]));
        end
        if (overflow_seen[p] != overflow_count[p]) begin
          report_error($sformatf("port %0d: %0d error blocks against %0d overflow events", p,
                                 overflow_seen[p], overflow_count[p]));
        end
      end
    end
    $display("  latency through the four units: %0d..%0d cycles, last lane %0d..%0d",
             latency_min, latency_max, last_lane_min, last_lane_max);
    $display("  events: sh_error %0d, marker_error %0d", sh_count, marker_count);
    for (int l = 0; l < 20; l++) begin
      if (bip_count[l] != 0 || drop_count[l] != 0) begin
        $display("  lane %0d: bip_error %0d, lane_drop %0d", l, bip_count[l], drop_count[l]);
      end
    end

    // Pacing over whole marker periods
    if (mode != MODE_QUAD && boundary_cycles.size() > 6) begin
      int first;
      int last;
      first = 2;
      last  = boundary_cycles.size() - 2;
      measured_rate = real'(boundary_blocks[last] - boundary_blocks[first]) /
                      real'(boundary_cycles[last] - boundary_cycles[first]);
      nominal_rate  = ((mode == MODE_40G) ? 5000.0 : 12500.0) / 8800.0 *
                      real'(marker_rounds - 1) / real'(marker_rounds);
      $display("  pacing: %0d blocks in %0d cycles over %0d marker periods = %f per cycle, nominal %f",
               boundary_blocks[last] - boundary_blocks[first], boundary_cycles[last] - boundary_cycles[first],
               last - first, measured_rate, nominal_rate);
      // Pacing holds only in runs without an overflow restart
      if (overflow_count[0] == 0 && (measured_rate < nominal_rate * 0.999 || measured_rate > nominal_rate * 1.001)) begin
        report_error("pacing rate off nominal");
      end
    end
    if (mode == MODE_QUAD) begin
      for (int p = 0; p < 4; p++) begin
        if (port_up[p] && cycles_total > 0) begin
          $display("  port %0d pacing: %f blocks per cycle, nominal %f", p,
                   real'(port_taken[p]) / real'(stop_cycle - warmup),
                   (port_10g[p] ? 1250.0 : 3125.0) / 8800.0);
        end
      end
    end

    check_counts();

    if (errors == 0) begin
      $display("PASS %s", test_name);
    end else begin
      $display("FAIL %s (%0d errors)", test_name, errors);
    end
    $finish;
  endtask

  // Expected event counts per test
  task automatic check_counts();
    int total_drop;
    total_drop = 0;
    for (int l = 0; l < 20; l++) begin
      total_drop = total_drop + drop_count[l];
    end

    case (test_name)
      "tbip": begin
        // Two flips of one BIP bit in a period cancel (lane 17)
        if (bip_count[3] != 2 || bip_count[17] != 0 || bip_count[9] != 1) begin
          report_error("BIP error counts differ from the injected errors");
        end
        for (int l = 0; l < 20; l++) begin
          if (l != 3 && l != 9 && bip_count[l] != 0) report_error($sformatf("BIP error on clean lane %0d", l));
        end
        if (total_drop != 0 || marker_count != 0 || sh_count != 0) report_error("unexpected lane events");
      end
      "tmarker": begin
        if (marker_count != 4) report_error("marker error count is not 4");
        if (drop_count[7] != 1 || total_drop != 1) report_error("lane drop not exactly once on lane 7");
        if (bip_count[7] != 3) report_error("lane 7 BIP error count is not 3");
      end
      "tsh": begin
        if (sh_count != 32) report_error("sync header error count is not 32");
        if (drop_count[5] != 1 || total_drop != 1) report_error("lane drop not exactly once on lane 5");
      end
      "toverflow100", "toverflowquad": begin
        int total;
        total = 0;
        for (int p = 0; p < 4; p++) total = total + overflow_count[p];
        if (total == 0) report_error("no overflow after a stall beyond the limit");
        if (overflow_count[0] != 1) report_error("port 0 overflow not counted exactly once");
        for (int p = 1; p < 4; p++) begin
          if (overflow_count[p] > 1) report_error($sformatf("port %0d overflow counted more than once", p));
        end
      end
      default: begin
        for (int p = 0; p < 4; p++) begin
          if (overflow_count[p] != 0) report_error($sformatf("port %0d overflow", p));
          if (starved_count[p] != 0) report_error($sformatf("port %0d queue ran dry", p));
        end
        if (total_drop != 0 || marker_count != 0 || sh_count != 0) report_error("unexpected lane events");
        for (int l = 0; l < 20; l++) begin
          if (bip_count[l] != 0) report_error($sformatf("BIP error on lane %0d", l));
        end
      end
    endcase
  endtask

endmodule
