// ----------------------------------------------------------------------------
// waveney_pcs_tb_check.svh
// Output block checker, latency and throughput
// ----------------------------------------------------------------------------

localparam logic [65:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, 2'b01};

// ============================================================================
// State per output group and port
// ============================================================================

int          check_source_tx   [2][4];
int          check_source_port [2][4];
int          check_synced      [2][4];
longint      check_sync_round  [2][4];
int          check_want_start  [2][4];
longint      check_next        [2][4];
int          check_previous    [2][4];
int          check_presync     [2][4];
longint      check_last_cycle  [2][4];
longint      check_blocks      [2][4];
int          check_resyncs     [2][4];
int          check_inserted    [2][4];
int          check_deleted     [2][4];
int          check_sets_deleted[2][4];
int          check_error_blocks[2][4];
int          check_damage_gap  [2][4];
int          check_damage_blocks[2][4];
int          check_char        [2][4];
longint      check_taken       [2][4];
int          check_gap_net     [2][4];
int          check_edit_net    [2][4];
int          check_held_ends   [2][4];
logic [3:0]  check_held_places [2];
int          check_held_sets   [2][4];
logic [3:0]  check_held_pairs  [2];
logic [43:0] check_ordered     [2][4];
int          group_mode        [2];
int          port_ten_gig      [2][4];
int          loss_allowed      [2];
int          overflow_allowed  [2];
int          stall_limit       [2];
int          check_errors;
string       first_error;

// latency of the last-arriving lane, at the set point and as measured
localparam longint ENTRY_CYCLES      = 12;   // lane word to queue entry, first pair of a round
localparam longint QUAD_WAIT         = 3;    // largest arbitration wait of a single-lane port
localparam longint SET_POINT_ROUNDS  = 4;    // set point in quarter slots, 100G and 40G
localparam longint SET_POINT_SINGLE  = 2;    // set point in quarter slots, single-lane ports

int          last_lane         [2];
int          latency_enable    [2];
longint      latency_max       [2][4];
longint      latency_min       [2][4];
longint      latency_count     [2][4];
longint      latency_worst     [2][4];
longint      lock_spread       [2][4];
longint      latency_locks     [2][4];
longint      raw_min           [2][4];
longint      raw_max           [2][4];
longint      deviation_min     [2][4];
longint      deviation_max     [2][4];

// set-point latency around each idle inserted or deleted
longint      latency_last      [2][4];
int          rate_event        [2][4];
longint      events_inserted   [2];
longint      events_deleted    [2];

// throughput over whole marker periods
int          rate_enable       [2];
int          gap_minimum       [2];
longint      zero_run          [2];
longint      blocks_total      [2];
longint      rate_first_cycle  [2];
longint      rate_first_blocks [2];
longint      rate_last_cycle   [2];
longint      rate_last_blocks  [2];
int          rate_periods      [2];
longint      gap_shortest      [2];
longint      gap_longest       [2];
longint      port_window_blocks[2][4];

// two groups on the same lanes
int          twin_enable;
longint      twin_mismatches;

// Loop bounds held in variables, so that the simulator keeps one copy of the block check
// instead of unrolling it for every group and position. Each copy clears its locals at every
// clock edge.
int          checked_groups    = 2;
int          block_positions   = 2;

function automatic void bench_error(input string text);
  check_errors = check_errors + 1;
  if (check_errors == 1)
    first_error = text;
  if (check_errors <= 30)
    $display("ERROR %s", text);
endfunction

// A restart or a resynchronisation ends a lock, and the spread is taken within each lock
function automatic void latency_close(input int g, input int p);
  if (latency_count[g][p] > 0) begin
    if (latency_max[g][p] - latency_min[g][p] > lock_spread[g][p])
      lock_spread[g][p] = latency_max[g][p] - latency_min[g][p];
    latency_locks[g][p] = latency_locks[g][p] + 1;
  end
  latency_max[g][p] = -1;
  latency_min[g][p] = 1 << 30;
  latency_count[g][p] = 0;
  rate_event[g][p] = 0;
endfunction

function automatic void check_reset_group(input int g);
  for (int p = 0; p < 4; p++) begin
    check_synced[g][p] = 0;
    check_want_start[g][p] = 0;
    check_presync[g][p] = 0;
    latency_close(g, p);
  end
  rate_periods[g] = 0;
  zero_run[g] = 0;
  gap_shortest[g] = 1 << 30;
  gap_longest[g] = 0;
endfunction

// ============================================================================
// Block identification
// ============================================================================

function automatic int identified(input int tx, input int port, input logic [65:0] block, output longint seq);
  logic [31:0] h;
  int          kind;
  kind = block_kind(block);
  seq = longint'(block[33:2]);
  if (kind == KIND_DATA) begin
    h = block_hash(seq, port);
    return (block[37:34] == 4'(port) && block[65:38] == h[31:4]) ? 1 : 0;
  end
  if (kind == KIND_START) begin
    seq = longint'(block[41:10]);
    h = block_hash(seq, port);
    return (block[45:42] == 4'(port) && block[65:46] == h[31:12]) ? 1 : 0;
  end
  return 0;
endfunction

function automatic int expected_at(input int tx, input int port, input longint e);
  return (expect_seq[tx][port][int'(e % EXPECT_DEPTH)] == e) ? 1 : 0;
endfunction

function automatic int deletable_at(input int tx, input int port, input longint e);
  int slot;
  int earlier;
  if (expected_at(tx, port, e) == 0)
    return 0;
  slot = int'(e % EXPECT_DEPTH);
  if (expect_kind[tx][port][slot] == KIND_IDLE)
    return 1;
  earlier = int'((e + EXPECT_DEPTH - 1) % EXPECT_DEPTH);
  return (expect_kind[tx][port][slot] == KIND_ORDERED && expected_at(tx, port, e - 1) != 0
          && expect_block[tx][port][earlier] == expect_block[tx][port][slot]) ? 1 : 0;
endfunction

// Slots per cycle of a port, over 8800
function automatic longint port_rate(input int g, input int p);
  if (group_mode[g] == MODE_100G)
    return 12500;
  if (group_mode[g] == MODE_40G)
    return 5000;
  return (port_ten_gig[g][p] != 0) ? 1250 : 3125;
endfunction

// Wait from queue entry to the output with the queue at its set point:
// 1 + ceil((S / 4 + k + 1) / r) - floor(k / 2) cycles
function automatic longint set_point_wait(input int g, input int p, input int place);
  longint quarters;
  longint numerator;
  longint denominator;
  quarters = (group_mode[g] == MODE_QUAD) ? SET_POINT_SINGLE : SET_POINT_ROUNDS;
  numerator = (quarters + 4 * longint'(place) + 4) * 8800;
  denominator = 4 * port_rate(g, p);
  return 1 + (numerator + denominator - 1) / denominator - longint'(place / 2);
endfunction

function automatic void record_latency(input int g, input int p, input longint e, input longint cycle);
  int     tx;
  int     port;
  int     slot;
  int     lane;
  int     kind;
  int     place;
  longint index;
  longint arrived;
  longint completed;
  longint entry;
  longint raw;
  longint deviation;
  longint latency;
  tx = check_source_tx[g][p];
  port = check_source_port[g][p];
  slot = int'(e % EXPECT_DEPTH);
  kind = expect_kind[tx][port][slot];
  if (latency_enable[g] == 0 || kind == KIND_IDLE || kind == KIND_ORDERED)
    return;
  lane = expect_lane[tx][port][slot];
  index = expect_index[tx][port][slot];
  if (group_mode[g] != MODE_QUAD && lane != last_lane[tx])
    return;
  if (line_tag[tx][lane][int'(index % ROUND_DEPTH)] != index)
    return;
  arrived = line_lastbit[tx][lane][int'(index % ROUND_DEPTH)];
  if (arrived < 0)
    return;

  // Queue entry: the round starts on the last bit of its last block on any lane, and
  // its blocks enter two per cycle in lane order. A single-lane port's block enters
  // after the largest arbitration wait.
  completed = arrived;
  place = 0;
  if (group_mode[g] != MODE_QUAD) begin
    place = lane;
    for (int other = 0; other < tx_lanes[tx]; other++) begin
      if (line_tag[tx][other][int'(index % ROUND_DEPTH)] != index || line_lastbit[tx][other][int'(index % ROUND_DEPTH)] < 0)
        return;
      if (line_lastbit[tx][other][int'(index % ROUND_DEPTH)] > completed)
        completed = line_lastbit[tx][other][int'(index % ROUND_DEPTH)];
    end
  end
  entry = completed + ENTRY_CYCLES + longint'(place / 2);
  if (group_mode[g] == MODE_QUAD)
    entry = entry + QUAD_WAIT;

  raw = cycle - arrived;
  deviation = cycle - entry - set_point_wait(g, p, place);
  latency = raw - deviation;
  if (latency > latency_max[g][p])
    latency_max[g][p] = latency;
  if (latency < latency_min[g][p])
    latency_min[g][p] = latency;
  if (latency > latency_worst[g][p])
    latency_worst[g][p] = latency;
  if (raw < raw_min[g][p])
    raw_min[g][p] = raw;
  if (raw > raw_max[g][p])
    raw_max[g][p] = raw;
  if (deviation < deviation_min[g][p])
    deviation_min[g][p] = deviation;
  if (deviation > deviation_max[g][p])
    deviation_max[g][p] = deviation;
  latency_count[g][p] = latency_count[g][p] + 1;

  // the first block after an idle inserted or deleted keeps the set-point latency
  if (rate_event[g][p] != 0 && latency_last[g][p] >= 0) begin
    if (latency != latency_last[g][p])
      bench_error($sformatf("cycle %0d group %0d port %0d: latency at the set point %0d after an idle %s, %0d before",
                            cycle, g, p, latency, (rate_event[g][p] == 1) ? "inserted" : "deleted", latency_last[g][p]));
    if (rate_event[g][p] == 1)
      events_inserted[g] = events_inserted[g] + 1;
    else
      events_deleted[g] = events_deleted[g] + 1;
  end
  rate_event[g][p] = 0;
  latency_last[g][p] = latency;
endfunction

// ============================================================================
// One block taken from the output
// ============================================================================

function automatic void acquire(input int g, input int p, input logic [65:0] block, input longint cycle);
  int     tx;
  int     port;
  int     kind;
  longint seq;
  tx = check_source_tx[g][p];
  port = check_source_port[g][p];
  kind = block_kind(block);
  if (check_want_start[g][p] != 0) begin
    if (kind == KIND_IDLE)
      return;
    if (kind != KIND_START || identified(tx, port, block, seq) == 0 || seq < check_next[g][p]) begin
      bench_error($sformatf("cycle %0d group %0d port %0d: after the error block %017x, expected a later start block",
                            cycle, g, p, block));
      check_want_start[g][p] = 0;
      return;
    end
  end else if (identified(tx, port, block, seq) == 0) begin
    check_presync[g][p] = check_presync[g][p] + 1;
    if (check_presync[g][p] == 400)
      bench_error($sformatf("cycle %0d group %0d port %0d: 400 blocks without a recognisable data block",
                            cycle, g, p));
    return;
  end
  if (expected_at(tx, port, seq) == 0 || expect_block[tx][port][int'(seq % EXPECT_DEPTH)] != block) begin
    bench_error($sformatf("cycle %0d group %0d port %0d: block %017x names sequence %0d but differs from it",
                          cycle, g, p, block, seq));
    return;
  end
  check_want_start[g][p] = 0;
  check_synced[g][p] = 1;
  check_sync_round[g][p] = expect_index[tx][port][int'(seq % EXPECT_DEPTH)];
  check_presync[g][p] = 0;
  check_next[g][p] = seq + 1;
  check_previous[g][p] = kind;
  record_latency(g, p, seq, cycle);
endfunction

// ============================================================================
// Single-lane ports: characters in order, idles between frames in fours
// ============================================================================

// Rate matching in quad mode may delete or insert four idle characters, which moves the
// stream by half a block, so these ports are compared character by character.
function automatic int expected_char(input int tx, input int port, input longint e, input int c,
                                     output logic [10:0] value);
  logic [10:0] chars [8];
  value = 11'd0;
  if (expected_at(tx, port, e) == 0)
    return 0;
  if (block_characters(expect_block[tx][port][int'(e % EXPECT_DEPTH)], chars) == 0)
    return 0;
  value = chars[c];
  return 1;
endfunction

function automatic void char_advance(input int g, input int p, input longint cycle);
  check_taken[g][p] = check_next[g][p];
  check_char[g][p] = check_char[g][p] + 1;
  if (check_char[g][p] == 8) begin
    check_char[g][p] = 0;
    check_next[g][p] = check_next[g][p] + 1;
  end
endfunction

// The idles of a gap may change only in fours
function automatic int gap_close(input int g, input int p, input longint cycle);
  int net;
  net = check_gap_net[g][p];
  check_gap_net[g][p] = 0;
  if (check_damage_gap[g][p] != 0) begin
    check_damage_gap[g][p] = 0;
    return 1;
  end
  if (net % 4 != 0) begin
    bench_error($sformatf("cycle %0d group %0d port %0d: gap changed by %0d idle characters", cycle, g, p, net));
    return 0;
  end
  if (net > 0)
    check_inserted[g][p] = check_inserted[g][p] + net / 4;
  else
    check_deleted[g][p] = check_deleted[g][p] - net / 4;

  // The registers count a whole idle block once, so a gap's net is taken as whole blocks first
  check_edit_net[g][p] = check_edit_net[g][p] + net / 8 + (net % 8) / 4;
  return 1;
endfunction

// One received character against the expected stream; 0 on a mismatch
function automatic int char_step(input int g, input int p, input logic [10:0] value, input longint cycle);
  int          tx;
  int          port;
  int          skipped;
  logic [10:0] wanted;
  logic [10:0] ordered [4];
  logic [43:0] set;
  tx = check_source_tx[g][p];
  port = check_source_port[g][p];
  skipped = 0;
  forever begin
    if (expected_char(tx, port, check_next[g][p], check_char[g][p], wanted) == 0)
      return 0;
    if (value == wanted) begin
      if (wanted[10:8] == 3'(CHAR_ORDERED)) begin
        for (int j = 0; j < 4; j++)
          void'(expected_char(tx, port, check_next[g][p], check_char[g][p] + j, ordered[j]));
        check_ordered[g][p] = {ordered[3], ordered[2], ordered[1], ordered[0]};
      end
      if (wanted[10:8] == 3'(CHAR_START) || wanted[10:8] == 3'(CHAR_ORDERED))
        if (gap_close(g, p, cycle) == 0)
          return 0;
      char_advance(g, p, cycle);
      return 1;
    end

    // an idle received where a start or an ordered set is due was inserted
    if (value == IDLE_CHAR && (wanted[10:8] == 3'(CHAR_START) || wanted[10:8] == 3'(CHAR_ORDERED))) begin
      check_gap_net[g][p] = check_gap_net[g][p] + 1;
      return 1;
    end

    // idles and the second of two equal ordered sets may have been deleted
    if (skipped >= 64 || value == IDLE_CHAR)
      return 0;
    if (wanted == IDLE_CHAR) begin
      check_gap_net[g][p] = check_gap_net[g][p] - 1;
      char_advance(g, p, cycle);
      skipped = skipped + 1;
      continue;
    end
    if (wanted[10:8] == 3'(CHAR_ORDERED) && check_char[g][p] % 4 == 0) begin
      for (int j = 0; j < 4; j++)
        void'(expected_char(tx, port, check_next[g][p], check_char[g][p] + j, ordered[j]));
      set = {ordered[3], ordered[2], ordered[1], ordered[0]};
      if (set == check_ordered[g][p]) begin
        for (int j = 0; j < 4; j++)
          char_advance(g, p, cycle);
        skipped = skipped + 4;
        check_sets_deleted[g][p] = check_sets_deleted[g][p] + 1;
        check_edit_net[g][p] = check_edit_net[g][p] - 1;
        continue;
      end
    end
    return 0;
  end
endfunction

// A data block found in the expected stream, in step or half a block out of step
function automatic void acquire_characters(input int g, input int p, input logic [65:0] block, input longint cycle);
  int          tx;
  int          port;
  longint      seq;
  logic [10:0] chars [8];
  logic [10:0] wanted;
  int          same;
  tx = check_source_tx[g][p];
  port = check_source_port[g][p];
  if (block[1:0] == 2'b10 && identified(tx, port, block, seq) != 0 && expected_at(tx, port, seq) != 0
      && expect_block[tx][port][int'(seq % EXPECT_DEPTH)] == block) begin
    check_next[g][p] = seq + 1;
    check_char[g][p] = 0;
  end else if (block[1:0] == 2'b10 && block_characters(block, chars) != 0) begin
    seq = longint'(block[65:34]);
    same = (seq > 0 && expected_at(tx, port, seq) != 0 && expected_at(tx, port, seq - 1) != 0) ? 1 : 0;
    for (int j = 0; j < 4 && same != 0; j++) begin
      void'(expected_char(tx, port, seq - 1, 4 + j, wanted));
      if (wanted != chars[j])
        same = 0;
      void'(expected_char(tx, port, seq, j, wanted));
      if (wanted != chars[4 + j])
        same = 0;
    end
    if (same == 0) begin
      check_presync[g][p] = check_presync[g][p] + 1;
      if (check_presync[g][p] == 400)
        bench_error($sformatf("cycle %0d group %0d port %0d: 400 blocks without a recognisable data block",
                              cycle, g, p));
      return;
    end
    check_next[g][p] = seq;
    check_char[g][p] = 4;
  end else begin
    check_presync[g][p] = check_presync[g][p] + 1;
    if (check_presync[g][p] == 400)
      bench_error($sformatf("cycle %0d group %0d port %0d: 400 blocks without a recognisable data block",
                            cycle, g, p));
    return;
  end
  check_synced[g][p] = 1;
  check_presync[g][p] = 0;
  check_gap_net[g][p] = 0;
  check_damage_gap[g][p] = 0;
  check_ordered[g][p] = 44'd0;
endfunction

// Unused field of a terminate block, between its last data byte and its first control code
function automatic logic [6:0] terminate_unused(input logic [65:0] block);
  logic [6:0] field;
  field = 7'd0;
  if (block[1:0] == 2'b01)
    for (int t = 0; t < 7; t++)
      if (block[9:2] == TERMINATE_TYPE[t])
        field = 7'(block[10 + 8 * t +: 7] & ((7'd1 << (7 - t)) - 7'd1));
  return field;
endfunction

// An error block may take the place of a gap that holds a damaged block. The check moves to the
// start or ordered set after the gap, over idles and the damaged block's characters, and further
// error blocks may follow until a block holds that start or ordered set.
function automatic int damage_skip(input int g, input int p);
  int          tx;
  int          port;
  longint      e;
  int          c;
  int          crossed;
  logic [10:0] wanted;
  tx = check_source_tx[g][p];
  port = check_source_port[g][p];
  e = check_next[g][p];
  c = check_char[g][p];
  crossed = check_damage_gap[g][p];
  for (int n = 0; n < 40; n++) begin
    if (expected_char(tx, port, e, c, wanted) == 0)
      return 0;
    if (wanted[10:8] == 3'(CHAR_START) || wanted[10:8] == 3'(CHAR_ORDERED)) begin
      if (crossed == 0)
        return 0;
      check_next[g][p] = e;
      check_char[g][p] = c;
      check_damage_gap[g][p] = 1;
      check_damage_blocks[g][p] = check_damage_blocks[g][p] + 1;
      return 1;
    end
    if (expect_damaged[tx][port][int'(e % EXPECT_DEPTH)])
      crossed = 1;
    else if (wanted != IDLE_CHAR)
      return 0;
    c = c + 1;
    if (c == 8) begin
      c = 0;
      e = e + 1;
    end
  end
  return 0;
endfunction

// A terminate received in character 4 to 7 of its block that left in the first half, half a
// block out of step, where the next block begins with a start or an ordered set
function automatic void count_held_end(input int g, input int p, input int place);
  longint      e;
  logic [10:0] first;
  e = (check_char[g][p] == 0) ? check_next[g][p] - 1 : check_next[g][p];
  if (expected_char(check_source_tx[g][p], check_source_port[g][p], e + 1, 0, first) != 0
      && (first[10:8] == 3'(CHAR_START) || first[10:8] == 3'(CHAR_ORDERED))) begin
    check_held_ends[g][p] = check_held_ends[g][p] + 1;
    check_held_places[g][place - 4] = 1'b1;
  end
endfunction

// Half a block out of step, a held ordered set or four idles that meet a block without the
// character form leave first, completed with four idles. The output block ends with those idles
// where that block is due, and counts as one insertion of four idles on its own, because the
// registers count it once even when its gap also had an insertion of four. The pair of set block
// and damage is noted per group: bit 0 for type 0x2D and an invalid header, 1 for type 0x55 and
// an invalid header, 2 for type 0x2D and an unknown type, 3 for type 0x55 and an unknown type.
function automatic int held_completed(input int g, input int p, input logic [10:0] chars [8]);
  int          tx;
  int          port;
  longint      e;
  logic [10:0] form [8];
  logic [65:0] damaged;
  logic [65:0] sets;
  tx = check_source_tx[g][p];
  port = check_source_port[g][p];
  e = check_next[g][p];
  if (check_char[g][p] != 0 || expected_at(tx, port, e) == 0 || expected_at(tx, port, e - 1) == 0)
    return 0;
  damaged = expect_block[tx][port][int'(e % EXPECT_DEPTH)];
  if (block_characters(damaged, form) != 0)
    return 0;
  for (int j = 4; j < 8; j++)
    if (chars[j] != IDLE_CHAR)
      return 0;
  check_inserted[g][p] = check_inserted[g][p] + 1;
  check_edit_net[g][p] = check_edit_net[g][p] + 1;
  check_held_sets[g][p] = check_held_sets[g][p] + 1;
  sets = expect_block[tx][port][int'((e - 1) % EXPECT_DEPTH)];
  if (sets[1:0] == 2'b01 && (sets[9:2] == 8'h2D || sets[9:2] == 8'h55))
    check_held_pairs[g][{damaged[1:0] == 2'b01, sets[9:2] == 8'h55}] = 1'b1;
  return 1;
endfunction

function automatic void check_characters(input int g, input int p, input logic [65:0] block, input longint cycle);
  int          tx;
  int          port;
  logic [10:0] chars [8];
  longint      e;
  int          c;
  longint      ahead;
  int          sets;
  logic [10:0] form [8];
  logic [10:0] last;
  tx = check_source_tx[g][p];
  port = check_source_port[g][p];
  if (check_synced[g][p] == 0) begin
    // after an error block the output resumes at a block that holds a start
    if (check_want_start[g][p] != 0 && block != IDLE_BLOCK) begin
      check_want_start[g][p] = 0;
      if (block_characters(block, chars) == 0 || (chars[0][10:8] != 3'(CHAR_START) && chars[4][10:8] != 3'(CHAR_START)))
        bench_error($sformatf("cycle %0d group %0d port %0d: after the error block %017x, expected a start",
                              cycle, g, p, block));
    end
    acquire_characters(g, p, block, cycle);
    return;
  end
  e = check_next[g][p];
  c = check_char[g][p];

  // error block at a rate-match overflow
  if (block == ERROR_BLOCK && overflow_allowed[g] != 0) begin
    check_error_blocks[g][p] = check_error_blocks[g][p] + 1;
    check_synced[g][p] = 0;
    check_want_start[g][p] = 1;
    return;
  end

  // error block for a damaged gap
  if (block == ERROR_BLOCK && damage_skip(g, p) != 0)
    return;

  // the second of two identical ordered-set blocks deleted whole, in step
  ahead = e;
  sets = 0;
  while (c == 0 && sets < 32 && expected_at(tx, port, ahead) != 0
         && block != expect_block[tx][port][int'(ahead % EXPECT_DEPTH)]
         && expect_kind[tx][port][int'(ahead % EXPECT_DEPTH)] == KIND_ORDERED && deletable_at(tx, port, ahead) != 0) begin
    ahead = ahead + 1;
    sets = sets + 1;
  end
  if (sets > 0 && expected_at(tx, port, ahead) != 0 && block == expect_block[tx][port][int'(ahead % EXPECT_DEPTH)]) begin
    e = ahead;
    check_next[g][p] = e;
    check_sets_deleted[g][p] = check_sets_deleted[g][p] + sets;
    check_edit_net[g][p] = check_edit_net[g][p] - sets;
  end

  // A re-encoded terminate block carries 0 in its unused field, and a received one passes
  // unchanged in step
  if (terminate_unused(block) != 0 && !(c == 0 && expected_at(tx, port, e) != 0
                                        && expect_block[tx][port][int'(e % EXPECT_DEPTH)] == block))
    bench_error($sformatf("cycle %0d group %0d port %0d: terminate block %017x with unused bits %02x",
                          cycle, g, p, block, terminate_unused(block)));

  // A block without the character form passes unchanged, in step, and ends the gap before it.
  // An idle block inserted in that gap is taken as eight idles of the gap.
  if (block_characters(block, chars) == 0) begin
    if (c == 0 && expected_at(tx, port, e) != 0 && expect_block[tx][port][int'(e % EXPECT_DEPTH)] == block) begin
      check_next[g][p] = e + 1;
      void'(gap_close(g, p, cycle));
      return;
    end
  end else if (block == IDLE_BLOCK && c == 0 && expected_at(tx, port, e) != 0 && expected_at(tx, port, e - 1) != 0
               && block_characters(expect_block[tx][port][int'(e % EXPECT_DEPTH)], form) == 0
               && expected_char(tx, port, e - 1, 7, last) != 0
               && (last[10:8] == 3'(CHAR_CONTROL) || last[10:8] == 3'(CHAR_TERMINATE))) begin
    check_gap_net[g][p] = check_gap_net[g][p] + 8;
    return;
  end else begin
    // An output block's latency runs from the arrival of the last character that it holds
    check_taken[g][p] = -1;
    for (int j = 0; j < 8; j++)
      if (char_step(g, p, chars[j], cycle) == 0) begin
        if (j == 4 && held_completed(g, p, chars) != 0) begin
          if (check_taken[g][p] >= 0)
            record_latency(g, p, check_taken[g][p], cycle);
          return;
        end
        break;
      end else begin
        if (chars[j][10:8] == 3'(CHAR_TERMINATE) && j < 4 && (check_char[g][p] + 7) % 8 >= 4)
          count_held_end(g, p, (check_char[g][p] + 7) % 8);
        if (j == 7) begin
          if (check_taken[g][p] >= 0)
            record_latency(g, p, check_taken[g][p], cycle);
          return;
        end
      end
  end

  if (loss_allowed[g] != 0) begin
    check_synced[g][p] = 0;
    check_resyncs[g][p] = check_resyncs[g][p] + 1;
    acquire_characters(g, p, block, cycle);
    return;
  end
  if (expected_at(tx, port, e) == 0)
    bench_error($sformatf("cycle %0d group %0d port %0d: block %017x, expected sequence %0d no longer held",
                          cycle, g, p, block, e));
  else
    bench_error($sformatf("cycle %0d group %0d port %0d: block %017x, expected sequence %0d character %0d of %017x",
                          cycle, g, p, block, e, c, expect_block[tx][port][int'(e % EXPECT_DEPTH)]));
  check_synced[g][p] = 0;
endfunction

function automatic void check_block(input int g, input int p, input logic [65:0] block, input longint cycle);
  int     tx;
  int     port;
  int     kind;
  int     skipped;
  longint e;
  tx = check_source_tx[g][p];
  port = check_source_port[g][p];
  kind = block_kind(block);
  check_blocks[g][p] = check_blocks[g][p] + 1;
  check_last_cycle[g][p] = cycle;
  port_window_blocks[g][p] = port_window_blocks[g][p] + 1;
  if (group_mode[g] == MODE_QUAD) begin
    check_characters(g, p, block, cycle);
    return;
  end
  if (check_synced[g][p] == 0) begin
    acquire(g, p, block, cycle);
    return;
  end
  e = check_next[g][p];

  // in order
  if (expected_at(tx, port, e) != 0 && block == expect_block[tx][port][int'(e % EXPECT_DEPTH)]) begin
    check_next[g][p] = e + 1;
    check_previous[g][p] = kind;
    record_latency(g, p, e, cycle);
    return;
  end

  // idle inserted between frames
  if (block == IDLE_BLOCK && (check_previous[g][p] == KIND_IDLE || check_previous[g][p] == KIND_TERMINATE
                              || check_previous[g][p] == KIND_ORDERED)) begin
    check_inserted[g][p] = check_inserted[g][p] + 1;
    check_previous[g][p] = KIND_IDLE;
    rate_event[g][p] = 1;
    return;
  end

  // idles or repeated ordered sets deleted
  skipped = 0;
  while (skipped < 32 && deletable_at(tx, port, e) != 0 && block != expect_block[tx][port][int'(e % EXPECT_DEPTH)]) begin
    e = e + 1;
    skipped = skipped + 1;
  end
  if (skipped > 0 && expected_at(tx, port, e) != 0 && block == expect_block[tx][port][int'(e % EXPECT_DEPTH)]) begin
    check_deleted[g][p] = check_deleted[g][p] + skipped;
    check_next[g][p] = e + 1;
    check_previous[g][p] = kind;
    if (rate_event[g][p] == 0)
      rate_event[g][p] = 2;
    record_latency(g, p, e, cycle);
    return;
  end

  // error block at a rate-match overflow
  if (block == ERROR_BLOCK && overflow_allowed[g] != 0) begin
    check_error_blocks[g][p] = check_error_blocks[g][p] + 1;
    check_synced[g][p] = 0;
    check_want_start[g][p] = 1;
    return;
  end

  e = check_next[g][p];
  if (loss_allowed[g] != 0) begin
    check_synced[g][p] = 0;
    check_resyncs[g][p] = check_resyncs[g][p] + 1;
    latency_close(g, p);
    acquire(g, p, block, cycle);
    return;
  end
  if (expected_at(tx, port, e) == 0)
    bench_error($sformatf("cycle %0d group %0d port %0d: block %017x, expected sequence %0d no longer held",
                          cycle, g, p, block, e));
  else
    bench_error($sformatf("cycle %0d group %0d port %0d: block %017x, expected sequence %0d block %017x (after kind %0d)",
                          cycle, g, p, block, e, expect_block[tx][port][int'(e % EXPECT_DEPTH)], check_previous[g][p]));
  check_synced[g][p] = 0;
endfunction

// ============================================================================
// One output cycle of a group
// ============================================================================

logic [131:0] held_data  [2];
logic [1:0]   held_valid [2];
logic [3:0]   held_port  [2];
logic         held_ready [2];

function automatic void check_output(input int g, input logic [131:0] data, input logic [1:0] valid,
                                     input logic [3:0] port_tag, input logic ready, input longint cycle);
  int count;
  int p;
  if (valid[1] && !valid[0])
    bench_error($sformatf("cycle %0d group %0d: valid[1] without valid[0]", cycle, g));
  if (held_ready[g] == 1'b0 && held_valid[g][0] == 1'b1
      && (valid != held_valid[g] || data != held_data[g] || port_tag != held_port[g]))
    bench_error($sformatf("cycle %0d group %0d: presented blocks changed while ready was low: valid %b port %h data %033x, then valid %b port %h data %033x",
                          cycle, g, held_valid[g], held_port[g], held_data[g], valid, port_tag, data));
  held_data[g] = data;
  held_valid[g] = valid;
  held_port[g] = port_tag;
  held_ready[g] = ready;
  if (!ready)
    return;
  count = 0;
  for (int b = 0; b < block_positions; b++) begin
    if (!valid[b])
      continue;
    count = count + 1;
    p = int'(port_tag[2 * b +: 2]);
    if (group_mode[g] != MODE_QUAD) begin
      if (p != 0)
        bench_error($sformatf("cycle %0d group %0d: port tag %0d outside quad mode", cycle, g, p));
      p = 0;
    end
    check_block(g, p, data[66 * b +: 66], cycle);
  end

  // marker gaps and whole-period throughput
  if (count == 0) begin
    zero_run[g] = zero_run[g] + 1;
    return;
  end
  if (zero_run[g] >= longint'(gap_minimum[g]) && rate_enable[g] != 0) begin
    if (zero_run[g] < gap_shortest[g])
      gap_shortest[g] = zero_run[g];
    if (zero_run[g] > gap_longest[g])
      gap_longest[g] = zero_run[g];
    if (rate_periods[g] < 0) begin
      rate_first_cycle[g] = cycle - zero_run[g];
      rate_first_blocks[g] = blocks_total[g];
      rate_periods[g] = 0;
    end else begin
      rate_last_cycle[g] = cycle - zero_run[g];
      rate_last_blocks[g] = blocks_total[g];
      rate_periods[g] = rate_periods[g] + 1;
    end
  end
  zero_run[g] = 0;
  blocks_total[g] = blocks_total[g] + longint'(count);
endfunction

// ============================================================================
// Two groups on the same lanes with the same settings
// ============================================================================

// After a common restart both groups must present the same blocks in the same cycles. The
// first block of a port after it comes up can be wrongly descrambled, so block contents are
// compared once both checkers follow that port.
function automatic void check_twin(input logic [131:0] data0, input logic [1:0] valid0, input logic [3:0] port0,
                                   input logic [131:0] data1, input logic [1:0] valid1, input logic [3:0] port1,
                                   input longint cycle);
  logic same;
  int   p;
  same = (valid0 == valid1);
  for (int b = 0; b < 2; b++) begin
    p = int'(port0[2 * b +: 2]);
    if (valid0[b] && port0[2 * b +: 2] != port1[2 * b +: 2])
      same = 1'b0;
    if (valid0[b] && check_synced[0][p] != 0 && check_synced[1][p] != 0 && data0[66 * b +: 66] != data1[66 * b +: 66])
      same = 1'b0;
  end
  if (same)
    return;
  twin_mismatches = twin_mismatches + 1;
  if (twin_mismatches <= 3)
    bench_error($sformatf("cycle %0d: the groups differ: valid %b %b, ports %h %h, data %033x %033x",
                          cycle, valid0, valid1, port0, port1, data0, data1));
endfunction
