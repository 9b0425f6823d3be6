// ----------------------------------------------------------------------------
// reorder.sv
// Lane alignment, round sequencing and block selection
// ----------------------------------------------------------------------------

module reorder
  import waveney_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic [1:0]    mode,
  input  logic [15:0]   marker_interval,

  // Lock engines
  input  logic [19:0]   lock_report,
  input  logic [259:0]  lock_addr,
  input  logic [99:0]   lock_lane,
  input  logic [19:0]   block_report,
  output logic [19:0]   slot_locked,

  // Deskew banks
  input  logic [2579:0] window,
  input  logic [119:0]  offset,
  input  logic [19:0]   avail,
  input  logic [19:0]   deep,
  input  logic [19:0]   overflow,
  output logic [19:0]   load,
  output logic [259:0]  load_addr,
  output logic [19:0]   consume,

  // Lane monitor
  output logic [1:0]    valid,
  output logic [131:0]  block,
  output logic [9:0]    lane,
  output logic [1:0]    marker,
  output logic          round_start,
  output logic [3:0]    port_up,
  input  logic [19:0]   lane_drop,

  // Status and events
  output logic [19:0]   block_lock,
  output logic [19:0]   am_lock,
  output logic [99:0]   slot_lane,
  output logic          deskew_overflow
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [1:0] SLOT_IDLE   = 2'd0;
  localparam logic [1:0] SLOT_WAIT   = 2'd1;
  localparam logic [1:0] SLOT_JOINED = 2'd2;

  // Cycles from a consume of a slot until its window is sure to hold the next
  // block. A round consume leaves at most two words to read: two turns of the
  // four-slot read rotation at 100G, two back-to-back reads at 40G. Rounds
  // are spaced by this figure, which stays below the block period of a lane.
  // After a load or a skip all three window words can be missing, so a slot
  // joins only after the longer settle time.
  localparam logic [3:0] ROUND_GAP_100G   = 4'd11;
  localparam logic [3:0] ROUND_GAP_40G    = 4'd4;
  localparam logic [3:0] JOIN_SETTLE_100G = 4'd15;
  localparam logic [3:0] JOIN_SETTLE_40G  = 4'd6;

  localparam logic [15:0] PARK_BLOCKS_100G = 16'd20;
  localparam logic [15:0] PARK_BLOCKS_40G  = 16'd40;

  localparam int WINDOW_BITS = 129;
  localparam int STAGE_BITS  = 135;

  // ==========================================================================
  // Mode decode
  // ==========================================================================

  logic        hundred;
  logic        forty;
  logic        quad;
  logic        rounds;
  logic [19:0] active_slot;
  logic [4:0]  lane_count;
  logic [3:0]  last_position;
  logic [3:0]  round_gap;
  logic [3:0]  join_settle;

  assign hundred = (mode == MODE_100G);
  assign forty   = (mode == MODE_40G);
  assign quad    = (mode == MODE_QUAD);
  assign rounds  = hundred || forty;

  always_comb begin
    for (int s = 0; s < 20; s++) begin
      active_slot[s] = hundred || ((forty || quad) && (s % 5 == 0));
    end
  end

  assign lane_count    = hundred ? 5'd20 : 5'd4;
  assign last_position = hundred ? 4'd9 : 4'd1;
  assign round_gap     = hundred ? ROUND_GAP_100G : ROUND_GAP_40G;
  assign join_settle   = hundred ? JOIN_SETTLE_100G : JOIN_SETTLE_40G;

  // ==========================================================================
  // Slot state
  // ==========================================================================

  logic [19:0][1:0]  state;
  logic [19:0][4:0]  slot_lane_number;
  logic [19:0][19:0] lane_hot;
  logic [19:0][15:0] phase;
  logic [19:0][3:0]  settle;
  logic [19:0]       behind;
  logic [19:0]       at_target;
  logic [19:0]       near;
  logic [19:0]       duplicate_lane;

  logic [19:0]       joined;
  logic [19:0]       waiting;
  logic [19:0]       drop;
  logic [19:0]       take_lock;
  logic [19:0]       skip;
  logic [19:0]       join_now;
  logic [19:0]       quad_join;

  logic              aligned;
  logic              running;
  logic [3:0]        position;
  logic [3:0]        gap;

  always_comb begin
    for (int s = 0; s < 20; s++) begin
      joined[s]  = (state[s] == SLOT_JOINED);
      waiting[s] = (state[s] == SLOT_WAIT);
    end
  end

  // Lane carried by each marker-locked slot, one-hot
  always_comb begin
    for (int s = 0; s < 20; s++) begin
      for (int l = 0; l < 20; l++) begin
        lane_hot[s][l] = am_lock[s] && slot_lane_number[s] == 5'(l);
      end
    end
  end

  // Lane drops from the monitor and bank overflows
  logic [19:0] port_drop;

  always_comb begin
    port_drop = '0;
    for (int p = 0; p < 4; p++) begin
      port_drop[5*p] = lane_drop[p];
    end
    for (int s = 0; s < 20; s++) begin
      drop[s] = (state[s] != SLOT_IDLE) && ((overflow[s] && !load[s]) || (quad ? port_drop[s] : |(lane_hot[s] & lane_drop)));
    end
  end

  always_comb begin
    for (int s = 0; s < 20; s++) begin
      take_lock[s] = lock_report[s] && active_slot[s] && state[s] == SLOT_IDLE;
    end
  end

  // ==========================================================================
  // Marker phase arithmetic
  // ==========================================================================

  logic [15:0]       round_phase;
  logic [19:0][16:0] phase_gap;

  function automatic logic [15:0] phase_step(input logic [15:0] value, input logic [15:0] interval);
    phase_step = (value + 16'd1 == interval) ? 16'd0 : value + 16'd1;
  endfunction

  // A waiting slot behind its target phase skips, one ahead of it parks. The
  // target is the marker before alignment and the next round after it. The
  // flags below are registered: a slot's phase or the round phase changes
  // only in a cycle that blocks the next decision on that slot for longer.
  logic [15:0] target_phase;

  assign target_phase = aligned ? round_phase : 16'd0;

  always_comb begin
    for (int s = 0; s < 20; s++) begin
      phase_gap[s] = {1'b0, target_phase} - {1'b0, phase[s]};
      if (phase_gap[s][16]) begin
        phase_gap[s] = phase_gap[s] + {1'b0, marker_interval};
      end
    end
  end

  // A relocked slot at most one park threshold behind holds the rounds, so
  // that lanes still joined do not drain their skew while it is out and it
  // can catch up by skipping.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 20; s++) begin
      at_target[s] <= (phase_gap[s][15:0] == 16'd0);
      behind[s] <= (phase_gap[s][15:0] != 16'd0) && (phase_gap[s][15:0] < {1'b0, marker_interval[15:1]});
      near[s] <= (phase_gap[s][15:0] < {1'b0, marker_interval[15:1]}) && (phase_gap[s][15:0] <= (hundred ? PARK_BLOCKS_100G : PARK_BLOCKS_40G));
    end
  end

  // Lanes claimed by more than one locked slot stay out
  logic [19:0] claimed_once;
  logic [19:0] claimed_twice;

  always_comb begin
    claimed_once = '0;
    claimed_twice = '0;
    for (int s = 0; s < 20; s++) begin
      claimed_twice = claimed_twice | (claimed_once & lane_hot[s]);
      claimed_once = claimed_once | lane_hot[s];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 20; s++) begin
      duplicate_lane[s] <= |(lane_hot[s] & claimed_twice);
    end
  end

  // ==========================================================================
  // Alignment and round start
  // ==========================================================================

  logic [19:0] lane_present;
  logic [19:0] parked_ready;
  logic        align_start;
  logic        round_go;
  logic        start;
  logic [19:0] joined_next;
  logic [15:0] start_phase;

  always_comb begin
    for (int l = 0; l < 20; l++) begin
      lane_present[l] = 1'b0;
      for (int s = 0; s < 20; s++) begin
        lane_present[l] = lane_present[l] || (lane_hot[s][l] && waiting[s]);
      end
      if (l >= int'(lane_count)) begin
        lane_present[l] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 20; s++) begin
      parked_ready[s] = waiting[s] && at_target[s] && avail[s] && !deep[s] && settle[s] == 4'd0 && !consume[s] && !load[s] && !drop[s];
      join_now[s] = waiting[s] && at_target[s] && avail[s] && settle[s] == 4'd0 && !consume[s] && !load[s] && !drop[s] && !duplicate_lane[s];
    end
  end

  assign align_start = rounds && !aligned && (&(parked_ready | ~active_slot)) && (&lane_present);

  assign round_go = rounds && aligned && !running && gap == 4'd0 && (&(avail | ~joined | drop)) && (|((joined & ~drop) | join_now))
                    && ~|(waiting & near & ~duplicate_lane & ~join_now & ~drop);

  assign start = align_start || round_go;

  assign start_phase = align_start ? 16'd0 : round_phase;

  // Skips of waiting slots
  always_comb begin
    for (int s = 0; s < 20; s++) begin
      skip[s] = 1'b0;
      quad_join[s] = 1'b0;
      if (waiting[s] && !consume[s] && !load[s] && !drop[s]) begin
        if (quad) begin
          skip[s] = deep[s];
          quad_join[s] = !deep[s];
        end else if (!aligned) begin
          skip[s] = avail[s] && (!at_target[s] || deep[s]) && !align_start;
        end else begin
          skip[s] = avail[s] && behind[s];
        end
      end
    end
  end

  always_comb begin
    joined_next = joined & ~drop;
    if (align_start) begin
      joined_next = active_slot & waiting;
    end else if (round_go) begin
      joined_next = joined_next | join_now;
    end
    if (quad) begin
      joined_next = (joined & ~drop) | quad_join;
    end
  end

  // ==========================================================================
  // Slot state registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= '0;
      am_lock <= '0;
      block_lock <= '0;
      settle <= '0;
      load <= '0;
    end else begin
      for (int s = 0; s < 20; s++) begin
        load[s] <= take_lock[s];
        if (drop[s]) begin
          state[s] <= SLOT_IDLE;
          am_lock[s] <= 1'b0;
          block_lock[s] <= 1'b0;
        end else if (take_lock[s]) begin
          state[s] <= SLOT_WAIT;
          am_lock[s] <= !quad;
          block_lock[s] <= 1'b1;
        end else if (joined_next[s]) begin
          state[s] <= SLOT_JOINED;
        end
        if (block_report[s] && active_slot[s]) begin
          block_lock[s] <= 1'b1;
        end
        if (take_lock[s] || skip[s]) begin
          settle[s] <= join_settle - 4'd1;
        end else if (settle[s] != 4'd0) begin
          settle[s] <= settle[s] - 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 20; s++) begin
      if (take_lock[s]) begin
        load_addr[13*s +: 13] <= lock_addr[13*s +: 13];
        slot_lane_number[s] <= quad ? 5'd0 : lock_lane[5*s +: 5];
        phase[s] <= 16'd0;
      end else if (skip[s]) begin
        phase[s] <= phase_step(phase[s], marker_interval);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 20; s++) begin
      slot_locked[s] = (state[s] != SLOT_IDLE);
      slot_lane[5*s +: 5] = slot_lane_number[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      deskew_overflow <= 1'b0;
    end else begin
      deskew_overflow <= |(overflow & drop);
    end
  end

  // ==========================================================================
  // Round sequencer
  // ==========================================================================

  logic        round_marker;
  logic        round_up;
  logic        caught_up;
  logic        full_port;
  logic        data_bound;
  logic [3:0]  position_next;
  logic        running_next;
  logic [19:0] pair_low;
  logic [19:0] pair_high;

  assign running_next  = start || (running && position != last_position);

  // After alignment or a rejoin the banks still hold the blocks that came
  // while lanes were parked. Those rounds run without output until a round
  // start has to wait for lane data; from then on latency is fixed.
  assign full_port  = &(joined_next | ~active_slot);
  assign data_bound = rounds && aligned && !running && gap == 4'd0 && !start && (&(joined | ~active_slot));

  always_ff @(posedge clk) begin
    if (rst) begin
      caught_up <= 1'b0;
    end else if (!aligned || !(&(joined | ~active_slot)) || |(joined & drop)) begin
      caught_up <= 1'b0;
    end else if (data_bound) begin
      caught_up <= 1'b1;
    end
  end

  assign position_next = start ? 4'd0 : position + 4'd1;

  // Slots carrying the two lanes of the next position
  always_comb begin
    for (int s = 0; s < 20; s++) begin
      pair_low[s]  = am_lock[s] && slot_lane_number[s] == {position_next, 1'b0};
      pair_high[s] = am_lock[s] && slot_lane_number[s] == {position_next, 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned <= 1'b0;
      running <= 1'b0;
      position <= '0;
      gap <= '0;
      round_phase <= '0;
      round_marker <= 1'b0;
      round_up <= 1'b0;
    end else begin
      running <= running_next;
      if (running_next) begin
        position <= position_next;
      end
      if (start) begin
        gap <= round_gap - 4'd1;
        round_phase <= phase_step(start_phase, marker_interval);
        round_marker <= (start_phase == 16'd0);
        round_up <= full_port && caught_up;
      end else if (gap != 4'd0) begin
        gap <= gap - 4'd1;
      end
      // A lane lost in mid-round ends the round's output there
      if (!start && |(joined & drop)) begin
        round_up <= 1'b0;
      end
      if (align_start) begin
        aligned <= 1'b1;
      end else if (aligned && !running && ~|(joined & ~drop)) begin
        aligned <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Single-lane port service
  // ==========================================================================

  logic [1:0]  turn;
  logic [3:0]  request;
  logic [19:0] drain;
  logic [3:0]  quad_live;
  logic [1:0]  first_port;
  logic [1:0]  second_port;
  logic        first_found;
  logic        second_found;

  always_comb begin
    drain = '0;
    for (int p = 0; p < 4; p++) begin
      request[p] = quad && joined[5*p] && quad_live[p] && !drop[5*p] && avail[5*p] && !consume[5*p];
      drain[5*p] = quad && joined[5*p] && !quad_live[p] && !drop[5*p] && avail[5*p] && !consume[5*p];
    end
  end

  // Round robin over two output positions
  logic [3:0][1:0] candidate_port;

  always_comb begin
    first_found = 1'b0;
    second_found = 1'b0;
    first_port = '0;
    second_port = '0;
    for (int k = 0; k < 4; k++) begin
      candidate_port[k] = turn + 2'(k);
      if (request[candidate_port[k]]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first_port = candidate_port[k];
        end else if (!second_found) begin
          second_found = 1'b1;
          second_port = candidate_port[k];
        end
      end
    end
  end

  // A port's output starts once it has waited for a block with its window
  // settled, so that blocks stored while it locked leave without output
  // rather than late
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rst || !quad || !joined[5*p] || drop[5*p]) begin
        quad_live[p] <= 1'b0;
      end else if (!avail[5*p] && !deep[5*p] && !consume[5*p] && settle[5*p] == 4'd0) begin
        quad_live[p] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '0;
    end else if (second_found) begin
      turn <= second_port + 2'd1;
    end else if (first_found) begin
      turn <= first_port + 2'd1;
    end
  end

  // ==========================================================================
  // Selection stage 1: slot selects and half-way merge
  // ==========================================================================

  logic [19:0]      select_low;
  logic [19:0]      select_high;
  logic [1:0]       select_valid;
  logic [9:0]       select_lane;
  logic             select_marker;
  logic             select_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_low <= '0;
      select_high <= '0;
      select_valid <= '0;
      consume <= '0;
      select_marker <= 1'b0;
      select_first <= 1'b0;
    end else if (quad) begin
      select_low <= first_found ? 20'(1) << (5*first_port) : '0;
      select_high <= second_found ? 20'(1) << (5*second_port) : '0;
      select_valid <= {second_found, first_found};
      consume <= (first_found ? 20'(1) << (5*first_port) : '0) | (second_found ? 20'(1) << (5*second_port) : '0) | skip | drain;
      select_marker <= 1'b0;
      select_first <= 1'b0;
    end else begin
      select_low <= running_next ? pair_low & joined_next : '0;
      select_high <= running_next ? pair_high & joined_next : '0;
      select_valid[0] <= running_next && (start ? full_port && caught_up : round_up && ~|(joined & drop)) && |(pair_low & joined_next);
      select_valid[1] <= running_next && (start ? full_port && caught_up : round_up && ~|(joined & drop)) && |(pair_high & joined_next);
      consume <= (running_next ? (pair_low | pair_high) & joined_next : '0) | skip;
      select_marker <= start ? (start_phase == 16'd0) : round_marker;
      select_first <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (quad) begin
      select_lane <= {3'd0, second_port, 3'd0, first_port};
    end else begin
      select_lane <= {position_next, 1'b1, position_next, 1'b0};
    end
  end

  logic [1:0][1:0][STAGE_BITS-1:0] merge;
  logic [1:0][1:0][STAGE_BITS-1:0] half;
  logic [1:0]                      half_valid;
  logic [9:0]                      half_lane;
  logic                            half_marker;
  logic                            half_first;

  // Slots 0 to 9 and 10 to 19 merge apart, next to their banks
  always_comb begin
    merge = '0;
    for (int s = 0; s < 20; s++) begin
      merge[0][s / 10] = merge[0][s / 10] | ({STAGE_BITS{select_low[s]}}  & {offset[6*s +: 6], window[WINDOW_BITS*s +: WINDOW_BITS]});
      merge[1][s / 10] = merge[1][s / 10] | ({STAGE_BITS{select_high[s]}} & {offset[6*s +: 6], window[WINDOW_BITS*s +: WINDOW_BITS]});
    end
  end

  always_ff @(posedge clk) begin
    half <= merge;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= '0;
      half_marker <= 1'b0;
      half_first <= 1'b0;
    end else begin
      half_valid <= select_valid;
      half_marker <= select_marker;
      half_first <= select_first;
    end
  end

  always_ff @(posedge clk) begin
    half_lane <= select_lane;
  end

  // ==========================================================================
  // Selection stage 2: final merge
  // ==========================================================================

  logic [1:0][STAGE_BITS-1:0] chosen;
  logic [1:0]                 chosen_valid;
  logic [9:0]                 chosen_lane;
  logic                       chosen_marker;
  logic                       chosen_first;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      chosen[k] <= half[k][0] | half[k][1];
    end
    chosen_lane <= half_lane;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chosen_valid <= '0;
      chosen_marker <= 1'b0;
      chosen_first <= 1'b0;
    end else begin
      chosen_valid <= half_valid;
      chosen_marker <= half_marker;
      chosen_first <= half_first;
    end
  end

  // ==========================================================================
  // Realignment to block boundaries
  // ==========================================================================

  logic [1:0][WINDOW_BITS-1:0] realigned;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      realigned[k] = chosen[k][WINDOW_BITS-1:0] >> chosen[k][STAGE_BITS-1:WINDOW_BITS];
    end
  end

  always_ff @(posedge clk) begin
    block <= {realigned[1][65:0], realigned[0][65:0]};
    lane <= chosen_lane;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      marker <= '0;
      round_start <= 1'b0;
    end else begin
      valid <= chosen_valid;
      marker <= chosen_valid & {2{chosen_marker}};
      round_start <= chosen_first && chosen_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(valid[1] && !valid[0]))
        else $error("reorder: second output block without the first");
    end
  end

  // ==========================================================================
  // Port status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      port_up <= '0;
    end else if (quad) begin
      port_up <= quad_live;
    end else begin
      port_up <= {3'd0, rounds && aligned && caught_up && (&(joined | ~active_slot))};
    end
  end

endmodule
