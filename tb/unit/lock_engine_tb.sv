// ----------------------------------------------------------------------------
// lock_engine_tb.sv
// Unit testbench of the lock engine
// ----------------------------------------------------------------------------

module lock_engine_tb;
  import waveney_pkg::*;

  parameter int FIRST_SLOT = 4;
  parameter int SLOT_COUNT = 4;

  // ==========================================================================
  // Stream kinds and limits
  // ==========================================================================

  localparam int KIND_MARKERS = 0;
  localparam int KIND_BLOCKS  = 1;
  localparam int KIND_NOISE   = 2;
  localparam int KIND_DECOYS  = 3;

  localparam int CASE_CYCLES  = 600000;
  localparam int REPORT_AGE   = 300;

  // ==========================================================================
  // Engine
  // ==========================================================================

  logic                     clk = 1'b0;
  logic                     rst;
  logic [1:0]               mode;
  logic [15:0]              marker_interval;
  logic [SLOT_COUNT-1:0]    slot_valid;
  logic [SLOT_COUNT*40-1:0] slot_data;
  logic [SLOT_COUNT-1:0]    slot_wide;
  logic [SLOT_COUNT*13-1:0] slot_addr;
  logic [SLOT_COUNT-1:0]    slot_active;
  logic [SLOT_COUNT-1:0]    slot_locked;
  logic                     block_lock_valid;
  logic [4:0]               block_lock_slot;
  logic                     lock_valid;
  logic [4:0]               lock_slot;
  logic [12:0]              lock_addr;
  logic [4:0]               lock_lane;
  logic                     busy;

  always #1 clk = ~clk;

  // Engine clock gated by busy, as in the group
  logic engine_enable;
  logic engine_clk;

  always_latch begin
    if (!clk) begin
      engine_enable = busy | rst;
    end
  end

  assign engine_clk = clk & engine_enable;

  lock_engine #(
    .FIRST_SLOT (FIRST_SLOT),
    .SLOT_COUNT (SLOT_COUNT)
  ) dut (
    .clk              (engine_clk),
    .rst              (rst),
    .mode             (mode),
    .marker_interval  (marker_interval),
    .slot_valid       (slot_valid),
    .slot_data        (slot_data),
    .slot_wide        (slot_wide),
    .slot_addr        (slot_addr),
    .slot_active      (slot_active),
    .slot_locked      (slot_locked),
    .block_lock_valid (block_lock_valid),
    .block_lock_slot  (block_lock_slot),
    .lock_valid       (lock_valid),
    .lock_slot        (lock_slot),
    .lock_addr        (lock_addr),
    .lock_lane        (lock_lane),
    .busy             (busy)
  );

  // ==========================================================================
  // Stream state per slot
  // ==========================================================================

  int           kind          [SLOT_COUNT];
  int           lane          [SLOT_COUNT];
  int           offset        [SLOT_COUNT];
  int           marker_phase  [SLOT_COUNT];
  int           rate          [SLOT_COUNT];
  longint       block_index   [SLOT_COUNT];
  longint       delivered     [SLOT_COUNT];
  logic [255:0] pending       [SLOT_COUNT];
  int           pending_count [SLOT_COUNT];
  longint       start_bits    [SLOT_COUNT];
  int           lock_delay    [SLOT_COUNT];
  int           lock_reports  [SLOT_COUNT];
  int           block_reports [SLOT_COUNT];
  int           starts        [SLOT_COUNT];
  bit           expect_lock   [SLOT_COUNT];
  bit           held          [SLOT_COUNT];
  int           block_limit   [SLOT_COUNT];
  bit           block_exact   [SLOT_COUNT];
  logic [1:0]   last_state;
  int           last_locked;

  int           errors;
  int           cycle;
  string        case_name;
  int           lock_blocks_sum;
  int           lock_blocks_max;
  int           lock_blocks_count;

  // Decoys sit half an interval away from the markers, in a cycle of six
  // periods: a marker of another lane, a marker of a third lane, two markers
  // without the inverted bytes and two markers with a data sync header.
  function automatic logic [65:0] next_block(int slot);
    logic [65:0] block;
    logic [23:0] pattern;
    logic [23:0] decoy;
    logic [7:0]  parity;
    logic [63:0] payload;
    longint      position;
    longint      period;
    int          lanes;

    payload  = {$urandom(), $urandom()};
    parity   = 8'($urandom());
    position = block_index[slot] % longint'(marker_interval);
    period   = block_index[slot] / longint'(marker_interval);
    lanes    = (mode == MODE_100G) ? 20 : 4;
    pattern  = (mode == MODE_100G) ? MARKER_100G[lane[slot]] : MARKER_40G[lane[slot]];
    decoy    = (mode == MODE_100G) ? MARKER_100G[(lane[slot] + 1 + int'(period % 6)) % lanes]
                                   : MARKER_40G[(lane[slot] + 1 + int'(period % 6)) % lanes];

    if (kind[slot] == KIND_NOISE) begin
      block = {payload, 2'($urandom())};
    end else if (kind[slot] != KIND_BLOCKS && position == longint'(marker_phase[slot])) begin
      block = {~parity, ~pattern, parity, pattern, SYNC_CONTROL};
    end else if (kind[slot] == KIND_DECOYS
                 && position == (longint'(marker_phase[slot]) + longint'(marker_interval) / 2)
                                % longint'(marker_interval)) begin
      case (int'(period % 6))
        0, 1:    block = {~parity, ~decoy, parity, decoy, SYNC_CONTROL};
        2, 3:    block = {~parity, pattern, parity, pattern, SYNC_CONTROL};
        default: block = {~parity, ~pattern, parity, pattern, SYNC_DATA};
      endcase
    end else begin
      block = {payload, ($urandom() % 2 == 0) ? SYNC_DATA : SYNC_CONTROL};
    end
    block_index[slot]++;
    return block;
  endfunction

  function automatic void start_stream(int slot, int stream_kind, int stream_lane, int stream_rate);
    kind[slot]          = stream_kind;
    lane[slot]          = stream_lane;
    rate[slot]          = stream_rate;
    offset[slot]        = int'($urandom() % 66);
    marker_phase[slot]  = int'($urandom() % 32'(marker_interval));
    block_index[slot]   = 0;
    delivered[slot]     = 0;
    pending[slot]       = 256'({$urandom(), $urandom(), $urandom()});
    pending_count[slot] = offset[slot];
    pending[slot]       = pending[slot] & ((256'd1 << offset[slot]) - 256'd1);
    start_bits[slot]    = 0;
    lock_delay[slot]    = 0;
    lock_reports[slot]  = 0;
    block_reports[slot] = 0;
    starts[slot]        = 0;
    held[slot]          = 1'b0;
    block_limit[slot]   = -1;
    block_exact[slot]   = 1'b0;
  endfunction

  // Stream begins when the engine starts on the slot, so the number of slips
  // before block lock is known
  function automatic void hold_stream(int slot, int stream_offset, int limit, bit exact);
    held[slot]          = 1'b1;
    offset[slot]        = stream_offset;
    pending_count[slot] = stream_offset;
    pending[slot]       = pending[slot] & ((256'd1 << stream_offset) - 256'd1);
    block_limit[slot]   = limit;
    block_exact[slot]   = exact;
  endfunction

  // ==========================================================================
  // Word drive
  // ==========================================================================

  task automatic drive_words();
    int width;
    width = (mode == MODE_100G) ? 8 : 40;
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      while (pending_count[slot] < width) begin
        pending[slot]       = pending[slot] | (256'(next_block(slot)) << pending_count[slot]);
        pending_count[slot] = pending_count[slot] + 66;
      end
      slot_addr[13*slot +: 13] = 13'(delivered[slot]);
      slot_wide[slot]          = (mode != MODE_100G);
      slot_data[40*slot +: 40] = 40'({$urandom(), $urandom()});
      slot_valid[slot]         = 1'b0;
      if (!held[slot] && int'($urandom() % 100) < rate[slot]) begin
        slot_valid[slot] = 1'b1;
        if (width == 8) begin
          slot_data[40*slot +: 8] = pending[slot][7:0];
        end else begin
          slot_data[40*slot +: 40] = pending[slot][39:0];
        end
        pending[slot]       = pending[slot] >> width;
        pending_count[slot] = pending_count[slot] - width;
        delivered[slot]     = delivered[slot] + longint'(width);
      end
    end
  endtask

  // ==========================================================================
  // Report checks
  // ==========================================================================

  // Latest bit address seen by the engine whose low 13 bits equal the report
  function automatic longint full_address(int slot, logic [12:0] address);
    return delivered[slot] - ((delivered[slot] - longint'(address)) % 8192);
  endfunction

  task automatic check_reports();
    int     slot;
    longint address;
    longint block;
    int     blocks;

    if (block_lock_valid) begin
      slot = int'(block_lock_slot) - FIRST_SLOT;
      if (slot < 0 || slot >= SLOT_COUNT) begin
        $error("%s: block lock on slot %0d outside the range", case_name, block_lock_slot);
        errors++;
      end else begin
        block_reports[slot]++;
        if (kind[slot] == KIND_NOISE || !slot_active[slot]) begin
          $error("%s: block lock on slot %0d, which carries no blocks or is inactive", case_name, slot);
          errors++;
        end
      end
    end

    if (lock_valid) begin
      slot = int'(lock_slot) - FIRST_SLOT;
      if (slot < 0 || slot >= SLOT_COUNT) begin
        $error("%s: lock on slot %0d outside the range", case_name, lock_slot);
        errors++;
        return;
      end
      lock_reports[slot]++;
      last_locked = slot;
      address = full_address(slot, lock_addr);
      block   = (address - longint'(offset[slot])) / 66;
      blocks  = int'(block - (start_bits[slot] - longint'(offset[slot])) / 66);

      if (!expect_lock[slot]) begin
        $error("%s: lock on slot %0d, which must not lock", case_name, slot);
        errors++;
      end
      if (slot_locked[slot] || lock_delay[slot] != 0) begin
        $error("%s: lock on slot %0d, which is already locked", case_name, slot);
        errors++;
      end
      if (address < longint'(offset[slot]) || (address - longint'(offset[slot])) % 66 != 0) begin
        $error("%s: slot %0d lock address %0d is not a block start (offset %0d)",
               case_name, slot, lock_addr, offset[slot]);
        errors++;
      end else if (mode != MODE_QUAD && block % longint'(marker_interval) != longint'(marker_phase[slot])) begin
        $error("%s: slot %0d lock address %0d is block %0d, not a marker", case_name, slot, lock_addr, block);
        errors++;
      end
      if (delivered[slot] - address > longint'(REPORT_AGE)) begin
        $error("%s: slot %0d lock address %0d is %0d bits old", case_name, slot, lock_addr,
               delivered[slot] - address);
        errors++;
      end
      if (mode != MODE_QUAD && int'(lock_lane) != lane[slot]) begin
        $error("%s: slot %0d lane %0d, expected %0d", case_name, slot, lock_lane, lane[slot]);
        errors++;
      end
      if (mode == MODE_QUAD && (lock_lane != 5'd0 || !block_lock_valid || block_lock_slot != lock_slot)) begin
        $error("%s: slot %0d quad report with lane %0d and block lock %0b", case_name, slot, lock_lane,
               block_lock_valid);
        errors++;
      end
      if (block_limit[slot] >= 0) begin
        if (block > longint'(block_limit[slot]) || (block_exact[slot] && block != longint'(block_limit[slot]))) begin
          $error("%s: slot %0d locked at block %0d, expected %s%0d", case_name, slot, block,
                 block_exact[slot] ? "" : "at most ", block_limit[slot]);
          errors++;
        end
        block_limit[slot] = -1;
      end
      lock_delay[slot] = 1 + int'($urandom() % 8);
      lock_blocks_sum   += blocks;
      lock_blocks_count++;
      if (blocks > lock_blocks_max) begin
        lock_blocks_max = blocks;
      end
      $display("%s: slot %0d lane %0d locked at bit %0d after %0d blocks", case_name, slot, lock_lane,
               address, blocks);
    end
  endtask

  // Reorder stand-in: a reported slot is marked locked 1 to 8 cycles later
  task automatic update_locked();
    int current;
    current = int'(dut.current);
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      if (lock_delay[slot] != 0) begin
        lock_delay[slot]--;
        if (lock_delay[slot] == 0) begin
          slot_locked[slot] = 1'b1;
        end
      end
    end
    if (dut.state == 2'd1 && current < SLOT_COUNT) begin
      if (last_state != 2'd1
          && (!slot_active[current] || slot_locked[current] || lock_delay[current] != 0)) begin
        $error("%s: engine started on slot %0d, which is inactive or locked", case_name, current);
        errors++;
      end
      if (last_state != 2'd1) begin
        starts[current]++;
      end
      start_bits[current] = delivered[current];
      held[current]       = 1'b0;
    end
    last_state = dut.state;
  endtask

  always @(negedge clk) begin
    if (!rst && $isunknown({block_lock_valid, block_lock_slot, lock_valid, lock_slot, lock_lane, busy})) begin
      $error("%s: control output unknown after reset", case_name);
      errors++;
    end
    if (!rst) begin
      check_reports();
      update_locked();
      cycle++;
    end
    drive_words();
  end

  // ==========================================================================
  // Cases
  // ==========================================================================

  task automatic restart(string name, logic [1:0] case_mode, int interval);
    case_name       = name;
    rst             = 1'b1;
    mode            = case_mode;
    marker_interval = 16'(interval);
    slot_active     = '0;
    slot_locked     = '0;
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      expect_lock[slot] = 1'b0;
      start_stream(slot, KIND_NOISE, 0, 0);
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_locks(bit check_idle);
    int  limit;
    bit  done;
    limit = cycle + CASE_CYCLES;
    done  = 1'b0;
    while (!done && cycle < limit) begin
      @(posedge clk);
      done = 1'b1;
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        if (expect_lock[slot] && !slot_locked[slot]) begin
          done = 1'b0;
        end
      end
    end
    if (!done) begin
      $error("%s: not every slot locked within %0d cycles (locked %b)", case_name, CASE_CYCLES, slot_locked);
      errors++;
    end
    repeat (4) @(posedge clk);
    if (check_idle && busy) begin
      $error("%s: engine still busy with every active slot locked", case_name);
      errors++;
    end
  endtask

  // Drop one locked slot; the engine must find it again
  task automatic relock(int slot, bit check_idle);
    int reports_before;
    @(negedge clk);
    reports_before = lock_reports[slot];
    slot_locked[slot] = 1'b0;
    expect_lock[slot] = 1'b1;
    wait_locks(check_idle);
    if (lock_reports[slot] != reports_before + 1) begin
      $error("%s: slot %0d reported %0d times, expected %0d", case_name, slot, lock_reports[slot],
             reports_before + 1);
      errors++;
    end
  endtask

  // Restart the stream of a locked slot one bit off the engine's first
  // offset at full rate and drop the slot. The one slip needed often meets a
  // block taken in the same cycle, which must not be checked.
  task automatic slip_relock(int slot, bit check_idle);
    @(negedge clk);
    start_stream(slot, KIND_BLOCKS, 0, 100);
    hold_stream(slot, 1, 100, 1'b0);
    slot_locked[slot] = 1'b0;
    expect_lock[slot] = 1'b1;
    wait_locks(check_idle);
    if (lock_reports[slot] != 1) begin
      $error("%s: slot %0d reported %0d times after the restart", case_name, slot, lock_reports[slot]);
      errors++;
    end
  endtask

  task automatic check_counts();
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      if (expect_lock[slot] && lock_reports[slot] != 1) begin
        $error("%s: slot %0d reported %0d times", case_name, slot, lock_reports[slot]);
        errors++;
      end
      if (!expect_lock[slot] && lock_reports[slot] != 0) begin
        $error("%s: slot %0d reported though not expected", case_name, slot);
        errors++;
      end
    end
  endtask

  // Distinct lanes for the slots
  function automatic void pick_lanes(int lanes, output int picked [SLOT_COUNT]);
    int order [20];
    for (int i = 0; i < 20; i++) begin
      order[i] = i;
    end
    for (int i = lanes - 1; i > 0; i--) begin
      int j;
      int keep;
      j        = int'($urandom() % (i + 1));
      keep     = order[i];
      order[i] = order[j];
      order[j] = keep;
    end
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      picked[slot] = order[slot % lanes];
    end
  endfunction

  task automatic marker_case(string name, logic [1:0] case_mode, int interval, int rate_low);
    int picked [SLOT_COUNT];
    restart(name, case_mode, interval);
    pick_lanes((case_mode == MODE_100G) ? 20 : 4, picked);
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      start_stream(slot, (slot % 2 == 1) ? KIND_DECOYS : KIND_MARKERS, picked[slot],
                   rate_low + int'($urandom() % (101 - rate_low)));
      slot_active[slot] = 1'b1;
      expect_lock[slot] = 1'b1;
    end
    rate[0] = 100;
    rst     = 1'b0;
    wait_locks(1'b1);
    check_counts();
    relock(int'($urandom() % SLOT_COUNT), 1'b1);

    // The slot locked last, after which the engine's clock stops
    relock(last_locked, 1'b1);
  endtask

  // The engine starts on slot 1, which carries a bad stream. Slot 2 is
  // inactive. The others must lock after the timeout.
  task automatic timeout_case(string name, logic [1:0] case_mode, int interval, int bad_kind);
    int picked [SLOT_COUNT];
    int bad;
    int inactive;
    int limit;
    bad      = (SLOT_COUNT > 1) ? 1 : 0;
    inactive = 2;
    restart(name, case_mode, interval);
    pick_lanes((case_mode == MODE_100G) ? 20 : 4, picked);
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      start_stream(slot, KIND_MARKERS, picked[slot], 60 + int'($urandom() % 41));
      slot_active[slot] = 1'b1;
      expect_lock[slot] = 1'b1;
    end
    start_stream(bad, bad_kind, picked[bad], 100);
    expect_lock[bad] = 1'b0;
    if (SLOT_COUNT > 2) begin
      slot_active[inactive] = 1'b0;
      expect_lock[inactive] = 1'b0;
    end
    rst = 1'b0;
    wait_locks(1'b0);
    check_counts();

    // The engine must give up the bad slot and come back to it
    limit = cycle + CASE_CYCLES;
    while (starts[bad] < 2 && cycle < limit) begin
      @(posedge clk);
    end
    if (starts[bad] < 2) begin
      $error("%s: engine never left slot %0d", case_name, bad);
      errors++;
    end
    if (bad_kind == KIND_BLOCKS && block_reports[bad] == 0) begin
      $error("%s: slot %0d without markers never reached block lock", case_name, bad);
      errors++;
    end
    if (SLOT_COUNT > 2 && block_reports[inactive] != 0) begin
      $error("%s: inactive slot %0d was searched", case_name, inactive);
      errors++;
    end
  endtask

  // Slot 1 carries noise and slot 2 is inactive
  task automatic quad_case(string name);
    int noisy;
    int inactive;
    noisy    = 1;
    inactive = 2;
    restart(name, MODE_QUAD, 16384);
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      start_stream(slot, KIND_BLOCKS, 0, 50 + int'($urandom() % 51));
      slot_active[slot] = 1'b1;
      expect_lock[slot] = 1'b1;
    end
    if (SLOT_COUNT > 1) begin
      start_stream(noisy, KIND_NOISE, 0, 100);
      expect_lock[noisy] = 1'b0;
    end
    if (SLOT_COUNT > 2) begin
      slot_active[inactive] = 1'b0;
      expect_lock[inactive] = 1'b0;
    end
    hold_stream(0, 0, 63, 1'b1);
    if (SLOT_COUNT > 3) begin
      hold_stream(3, 1, 100, 1'b0);
    end
    rst = 1'b0;
    wait_locks(SLOT_COUNT == 1);
    check_counts();
    relock(0, SLOT_COUNT == 1);
    repeat (20) begin
      slip_relock(0, SLOT_COUNT == 1);
    end
  endtask

  // Inactive slot skipped at 100G with every other slot good
  task automatic skip_case(string name);
    int picked [SLOT_COUNT];
    restart(name, MODE_100G, 32);
    pick_lanes(20, picked);
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      start_stream(slot, KIND_MARKERS, picked[slot], 75);
      slot_active[slot] = 1'b1;
      expect_lock[slot] = 1'b1;
    end
    slot_active[SLOT_COUNT - 1] = 1'b0;
    expect_lock[SLOT_COUNT - 1] = 1'b0;
    rst = 1'b0;
    wait_locks(1'b1);
    check_counts();
    if (block_reports[SLOT_COUNT - 1] != 0) begin
      $error("%s: inactive slot %0d was searched", case_name, SLOT_COUNT - 1);
      errors++;
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors            = 0;
    last_state        = 2'd0;
    cycle             = 0;
    lock_blocks_sum   = 0;
    lock_blocks_max   = 0;
    lock_blocks_count = 0;
    slot_valid        = '0;
    slot_data         = '0;
    slot_wide         = '0;
    slot_addr         = '0;

    marker_case("100g_interval_16", MODE_100G, 16, 40);
    marker_case("100g_interval_64", MODE_100G, 64, 90);
    marker_case("100g_interval_1000", MODE_100G, 1000, 50);
    marker_case("40g_interval_16", MODE_40G, 16, 100);
    marker_case("40g_interval_200", MODE_40G, 200, 40);
    skip_case("100g_skip");
    timeout_case("100g_no_blocks", MODE_100G, 64, KIND_NOISE);
    timeout_case("100g_no_markers", MODE_100G, 64, KIND_BLOCKS);
    timeout_case("40g_no_blocks", MODE_40G, 32, KIND_NOISE);
    timeout_case("40g_no_markers", MODE_40G, 500, KIND_BLOCKS);
    quad_case("quad");

    $display("lock_engine_tb: slots %0d, %0d locks, mean %0d blocks, largest %0d blocks, %0d cycles",
             SLOT_COUNT, lock_blocks_count, lock_blocks_sum / lock_blocks_count, lock_blocks_max, cycle);
    if (errors == 0) begin
      $display("PASS lock_engine_tb seed %0d", seed);
    end else begin
      $display("FAIL lock_engine_tb seed %0d: %0d errors", seed, errors);
      $fatal(1, "lock_engine_tb failed");
    end
    $finish;
  end

endmodule
