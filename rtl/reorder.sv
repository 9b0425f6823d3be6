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
  input  logic [19:0]   complete_before,
  input  logic [19:0]   third_complete,
  input  logic [19:0]   held,
  input  logic [19:0]   deep,
  input  logic [19:0]   overflow,
  output logic [19:0]   load,
  output logic [259:0]  load_addr,
  output logic [19:0]   consume,

  // Lane monitor
  output logic [1:0]    valid,
  output logic [1:0]    check,
  output logic [131:0]  block,
  output logic [9:0]    lane,
  output logic [3:0]    waited,
  output logic [1:0]    marker,
  output logic [3:0]    port_up,
  output logic [19:0]   lane_joined,
  input  logic [19:0]   lane_drop,

  // Status and events
  output logic [19:0]   block_lock,
  output logic [19:0]   am_lock,
  output logic [99:0]   slot_lane,
  output logic          deskew_overflow,
  output logic [7:0]    slip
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
  // Configuration copies
  // ==========================================================================

  // Mode and marker interval change only with a group restart, which holds
  // rst for 16 cycles, so copies one cycle late are safe. The copies also
  // take the configuration's fan-out and the interval arithmetic off the
  // phase comparisons.
  logic        hundred;
  logic        forty;
  logic        quad;
  logic        rounds;
  logic [15:0] interval_last;
  logic [17:0] neg_half;
  logic [17:0] up_half;
  logic [17:0] neg_park;
  logic [17:0] up_park;
  logic [15:0] park_blocks;
  logic [19:0] active_slot;
  logic [4:0]  lane_count;
  logic [3:0]  last_position;
  logic [3:0]  round_gap;
  logic [3:0]  join_settle;

  always_ff @(posedge clk) begin
    hundred       <= (mode == MODE_100G);
    forty         <= (mode == MODE_40G);
    quad          <= (mode == MODE_QUAD);
    rounds        <= (mode == MODE_100G) || (mode == MODE_40G);
    interval_last <= marker_interval - 16'd1;
    neg_half      <= 18'd0 - {3'b000, marker_interval[15:1]};
    up_half       <= {2'b00, marker_interval} - {3'b000, marker_interval[15:1]};
    neg_park      <= 18'd0 - {2'b00, park_blocks};
    up_park       <= {2'b00, marker_interval} - {2'b00, park_blocks};
  end

  assign park_blocks = (mode == MODE_100G) ? PARK_BLOCKS_100G : PARK_BLOCKS_40G;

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
  // The lane drop is picked by the slot's lane number rather than through
  // the one-hot lanes, which keeps the late input near the end of the path.
  logic [19:0] port_drop;
  logic [31:0] lane_drop_wide;
  logic [19:0] lane_drop_hit;

  assign lane_drop_wide = {12'd0, lane_drop};

  always_comb begin
    port_drop = '0;
    for (int p = 0; p < 4; p++) begin
      port_drop[5*p] = lane_drop[p];
    end
    for (int s = 0; s < 20; s++) begin
      lane_drop_hit[s] = am_lock[s] && lane_drop_wide[slot_lane_number[s]];
      drop[s] = (state[s] != SLOT_IDLE) && ((overflow[s] && !load[s]) || (quad ? port_drop[s] : lane_drop_hit[s]));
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

  function automatic logic [15:0] phase_step(input logic [15:0] value, input logic [15:0] last);
    phase_step = (value == last) ? 16'd0 : value + 16'd1;
  endfunction

  // A waiting slot behind its target phase skips, one ahead of it parks. The
  // target is the marker before alignment and the next round after it. The
  // flags below are registered: a slot's phase or the round phase changes
  // only in a cycle that blocks the next decision on that slot for longer.
  // round_phase is cleared whenever the port is not aligned, where no round
  // uses it, so it is also the target phase of every slot.
  logic        aligned_next;
  logic [15:0] round_phase_next;

  // Both phases lie below the interval, so the gap (target - phase) modulo
  // the interval is the plain difference or the difference plus the
  // interval. The bounds on the gap become bounds on the slot's phase, so
  // that each flag needs one comparison of the phase against a bound.
  typedef struct packed {
    logic [17:0] park_wrap;
    logic [17:0] park_low;
    logic [17:0] wrap;
    logic [17:0] low;
  } phase_bounds_t;

  function automatic phase_bounds_t bounds_of(input logic [15:0] target);
    bounds_of.low       = {2'b00, target} + neg_half;
    bounds_of.wrap      = {2'b00, target} + up_half;
    bounds_of.park_low  = {2'b00, target} + neg_park;
    bounds_of.park_wrap = {2'b00, target} + up_park;
  endfunction

  // The bounds of the following round phase are made one cycle ahead, and a
  // round start only registers which bounds hold next, so that the late
  // start drives two flops rather than all the bounds.
  localparam logic [1:0] BOUNDS_HOLD      = 2'd0;
  localparam logic [1:0] BOUNDS_ZERO      = 2'd1;
  localparam logic [1:0] BOUNDS_FOLLOWING = 2'd2;

  phase_bounds_t bounds;
  phase_bounds_t bounds_held;
  phase_bounds_t bounds_following;
  phase_bounds_t bounds_at_zero;
  logic [1:0]    bounds_choice;
  logic          start;

  assign bounds_at_zero = '{park_wrap: up_park, park_low: neg_park, wrap: up_half, low: neg_half};

  always_ff @(posedge clk) begin
    bounds_held      <= bounds;
    bounds_following <= bounds_of(phase_step(round_phase, interval_last));
  end

  always_ff @(posedge clk) begin
    if (rst || !aligned_next) begin
      bounds_choice <= BOUNDS_ZERO;
    end else if (start) begin
      bounds_choice <= BOUNDS_FOLLOWING;
    end else begin
      bounds_choice <= BOUNDS_HOLD;
    end
  end

  always_comb begin
    case (bounds_choice)
      BOUNDS_HOLD:      bounds = bounds_held;
      BOUNDS_FOLLOWING: bounds = bounds_following;
      default:          bounds = bounds_at_zero;
    endcase
  end

  // A relocked slot at most one park threshold behind holds the rounds, so
  // that lanes still joined do not drain their skew while it is out and it
  // can catch up by skipping.
  logic [19:0] early;
  logic [19:0] late;
  logic [19:0] above_low;
  logic [19:0] above_wrap;
  logic [19:0] park_reached;
  logic [19:0] park_wrap_reached;

  always_comb begin
    for (int s = 0; s < 20; s++) begin
      early[s]             = phase[s] < round_phase;
      late[s]              = phase[s] > round_phase;
      above_low[s]         = $signed({2'b00, phase[s]}) > $signed(bounds.low);
      above_wrap[s]        = $signed({2'b00, phase[s]}) > $signed(bounds.wrap);
      park_reached[s]      = $signed({2'b00, phase[s]}) >= $signed(bounds.park_low);
      park_wrap_reached[s] = $signed({2'b00, phase[s]}) >= $signed(bounds.park_wrap);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 20; s++) begin
      at_target[s] <= (phase[s] == round_phase);
      behind[s] <= (early[s] && above_low[s]) || above_wrap[s];
      near[s] <= (!late[s] && above_low[s] && park_reached[s]) || (above_wrap[s] && park_wrap_reached[s]);
    end
  end

  // Lanes claimed by more than one locked slot stay out
  // Claims are counted up to two in a balanced tree over the slots.
  logic [19:0]       claimed_twice;
  logic [31:0][19:0] claim_once;
  logic [31:0][19:0] claim_twice;

  always_comb begin
    claim_once = '0;
    claim_twice = '0;
    for (int n = 0; n < 16; n++) begin
      if (n < 4) begin
        claim_once[16 + n]  = lane_hot[n] | lane_hot[16 + n];
        claim_twice[16 + n] = lane_hot[n] & lane_hot[16 + n];
      end else begin
        claim_once[16 + n]  = lane_hot[n];
      end
    end
    for (int n = 15; n >= 1; n--) begin
      claim_once[n]  = claim_once[2*n] | claim_once[2*n + 1];
      claim_twice[n] = claim_twice[2*n] | claim_twice[2*n + 1] | (claim_once[2*n] & claim_once[2*n + 1]);
    end
    claimed_twice = claim_twice[1];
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
        phase[s] <= phase_step(phase[s], interval_last);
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
  // Both candidates are formed before the late round start picks one.
  logic [3:0] position_step;

  assign position_step = position + 4'd1;

  always_comb begin
    for (int s = 0; s < 20; s++) begin
      pair_low[s]  = am_lock[s] && (start ? slot_lane_number[s] == 5'd0 : slot_lane_number[s] == {position_step, 1'b0});
      pair_high[s] = am_lock[s] && (start ? slot_lane_number[s] == 5'd1 : slot_lane_number[s] == {position_step, 1'b1});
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
      round_phase <= round_phase_next;
      if (running_next) begin
        position <= position_next;
      end
      if (start) begin
        gap <= round_gap - 4'd1;
        round_marker <= (start_phase == 16'd0);
        round_up <= full_port && caught_up;
      end else if (gap != 4'd0) begin
        gap <= gap - 4'd1;
      end
      // A lane lost in mid-round ends the round's output there
      if (!start && |(joined & drop)) begin
        round_up <= 1'b0;
      end
      aligned <= aligned_next;
    end
  end

  assign round_phase_next = !aligned_next ? 16'd0 : start ? phase_step(start_phase, interval_last) : round_phase;
  assign aligned_next     = align_start || (aligned && (running || |(joined & ~drop)));

  // ==========================================================================
  // Single-lane port service
  // ==========================================================================

  logic [1:0]      turn;
  logic [3:0][2:0] head_age;
  logic [3:0]      request;
  logic [19:0]     drain;
  logic [3:0]      quad_live;
  logic [1:0]      first_port;
  logic [1:0]      second_port;
  logic            first_found;
  logic            second_found;

  always_comb begin
    drain = '0;
    for (int p = 0; p < 4; p++) begin
      request[p] = quad && joined[5*p] && quad_live[p] && !drop[5*p] && avail[5*p] && !consume[5*p];
      drain[5*p] = quad && joined[5*p] && !quad_live[p] && !drop[5*p] && avail[5*p] && !consume[5*p];
    end
  end

  // Oldest head block first over two output positions
  // A port ranks ahead of another when its head block is older, or as old
  // and nearer the turn. The ranking takes registers only, so the late
  // requests pass through one level of selection.
  logic [3:0][1:0] turn_distance;
  logic [3:0][3:0] ahead;
  logic [3:0][1:0] rivals;
  logic [3:0]      first_grant;
  logic [3:0]      second_grant;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      turn_distance[p] = 2'(p) - turn;
    end
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        ahead[p][q] = (head_age[p] > head_age[q]) || (head_age[p] == head_age[q] && turn_distance[p] < turn_distance[q]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      rivals[p] = '0;
      for (int q = 0; q < 4; q++) begin
        rivals[p] = rivals[p] + 2'(request[q] && ahead[q][p]);
      end
      first_grant[p]  = request[p] && rivals[p] == 2'd0;
      second_grant[p] = request[p] && rivals[p] == 2'd1;
    end
  end

  assign first_found  = |first_grant;
  assign second_found = |second_grant;
  assign first_port   = {first_grant[3] | first_grant[2], first_grant[3] | first_grant[1]};
  assign second_port  = {second_grant[3] | second_grant[2], second_grant[3] | second_grant[1]};

  // A port goes live in a cycle in which it holds no complete block, so
  // that blocks stored while it locked leave without output rather than
  // late. The bank's available flag cannot decide this, because it also
  // waits for the window words.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rst || !quad || !joined[5*p] || drop[5*p]) begin
        quad_live[p] <= 1'b0;
      end else if (!held[5*p] && !consume[5*p] && settle[5*p] == 4'd0) begin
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

  // Arbitration wait of each port's blocks
  // A port's head block is timed from the cycle in which it became
  // complete, and the block behind it from the cycle in which deep rose. The
  // second count carries the cycle after a hand-out, in which the window
  // moves and the next block cannot request, into the next block's wait.
  logic [3:0][2:0] behind_age;
  logic [3:0]      head_complete;
  logic [3:0][1:0] grant_wait;

  function automatic logic [2:0] age_step(input logic [2:0] age);
    age_step = (age == 3'd7) ? age : age + 3'd1;
  endfunction

  // The counts clear a cycle after a drop, when the slot has left the
  // joined state, to keep the late drop off them. A dropped port requests
  // nothing in between.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rst || !quad || !joined[5*p]) begin
        head_complete[p] <= 1'b0;
        head_age[p] <= '0;
        behind_age[p] <= '0;
      end else if (consume[5*p]) begin
        head_complete[p] <= deep[5*p];
        head_age[p] <= deep[5*p] ? age_step(behind_age[p]) : 3'd0;
        behind_age[p] <= '0;
      end else begin
        head_complete[p] <= head_complete[p] || avail[5*p];
        head_age[p] <= (head_complete[p] || avail[5*p]) ? age_step(head_age[p]) : 3'd0;
        behind_age[p] <= deep[5*p] ? age_step(behind_age[p]) : 3'd0;
      end
    end
  end

  // Taken beside the grant and picked by the selects in the next stage
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      grant_wait[p] <= (head_age[p] > 3'(QUAD_WAIT_MAX)) ? 2'(QUAD_WAIT_MAX) : head_age[p][1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int p = 0; p < 4; p++) begin
        assert (!(request[p] && ((first_found && first_port == 2'(p)) || (second_found && second_port == 2'(p)))
                  && head_age[p] > 3'(QUAD_WAIT_MAX)))
          else $error("reorder: port %0d handed out after %0d cycles of arbitration", p, head_age[p]);
      end
    end
  end

  // ==========================================================================
  // Selection stage 1: slot selects and merge
  // ==========================================================================

  logic [19:0]      select_low;
  logic [19:0]      select_high;
  logic [1:0]       select_valid;
  logic [1:0]       select_check;

  // select_valid holds the round's output permission and select_check the
  // monitor's, which covers every round from alignment on. Whether a joined
  // slot carries the position's lane is taken from the selects one stage
  // later, which keeps the 20-slot reduction off the round start path.

  logic [9:0]       select_lane;
  logic             select_marker;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_low <= '0;
      select_high <= '0;
      select_valid <= '0;
      select_check <= '0;
      consume <= '0;
      select_marker <= 1'b0;
    end else if (quad) begin
      select_low <= first_found ? 20'(1) << (5*first_port) : '0;
      select_high <= second_found ? 20'(1) << (5*second_port) : '0;
      select_valid <= 2'b11;
      select_check <= 2'b11;
      consume <= (first_found ? 20'(1) << (5*first_port) : '0) | (second_found ? 20'(1) << (5*second_port) : '0) | skip | drain;
      select_marker <= 1'b0;
    end else begin
      select_low <= running_next ? pair_low & joined_next : '0;
      select_high <= running_next ? pair_high & joined_next : '0;
      select_valid <= {2{running_next && (start ? full_port && caught_up : round_up && ~|(joined & drop))}};
      select_check <= {2{running_next}};
      consume <= (running_next ? (pair_low | pair_high) & joined_next : '0) | skip;
      select_marker <= start ? (start_phase == 16'd0) : round_marker;
    end
  end

  always_ff @(posedge clk) begin
    if (quad) begin
      select_lane <= {3'd0, second_port, 3'd0, first_port};
    end else begin
      select_lane <= {position_next, 1'b1, position_next, 1'b0};
    end
  end

  // Both output positions merge all 20 slots in one stage and move the
  // window by whole bytes of the offset. The bit shift follows in the
  // second stage, so that the third register holds only the two blocks.
  localparam int NEAR_BITS = 73;

  logic [1:0][STAGE_BITS-1:0] merge;
  logic [1:0][NEAR_BITS-1:0]  byte_aligned;
  logic [1:0][NEAR_BITS+2:0]  picked;
  logic [1:0]                 picked_valid;
  logic [1:0]                 picked_check;
  logic [9:0]                 picked_lane;
  logic                       picked_marker;

  always_comb begin
    merge = '0;
    for (int s = 0; s < 20; s++) begin
      merge[0] = merge[0] | ({STAGE_BITS{select_low[s]}}  & {offset[6*s +: 6], window[WINDOW_BITS*s +: WINDOW_BITS]});
      merge[1] = merge[1] | ({STAGE_BITS{select_high[s]}} & {offset[6*s +: 6], window[WINDOW_BITS*s +: WINDOW_BITS]});
    end
    for (int k = 0; k < 2; k++) begin
      byte_aligned[k] = NEAR_BITS'(merge[k][WINDOW_BITS-1:0] >> {merge[k][STAGE_BITS-1:WINDOW_BITS+3], 3'b000});
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      picked[k] <= {merge[k][WINDOW_BITS+2:WINDOW_BITS], byte_aligned[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      picked_valid <= '0;
      picked_check <= '0;
      picked_marker <= 1'b0;
    end else begin
      picked_valid <= select_valid & {|select_high, |select_low};
      picked_check <= select_check & {|select_high, |select_low};
      picked_marker <= select_marker;
    end
  end

  logic [3:0]                 picked_waited;

  always_ff @(posedge clk) begin
    picked_lane <= select_lane;
    picked_waited <= '0;
    for (int p = 0; p < 4; p++) begin
      if (select_low[5*p]) begin
        picked_waited[1:0] <= grant_wait[p];
      end
      if (select_high[5*p]) begin
        picked_waited[3:2] <= grant_wait[p];
      end
    end
  end

  // ==========================================================================
  // Selection stage 2: bit alignment to block boundaries
  // ==========================================================================

  logic [1:0][65:0] realigned;
  logic [1:0][65:0] chosen;
  logic [1:0]       chosen_valid;
  logic [1:0]       chosen_check;
  logic [9:0]       chosen_lane;
  logic             chosen_marker;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      realigned[k] = 66'(picked[k][NEAR_BITS-1:0] >> picked[k][NEAR_BITS+2:NEAR_BITS]);
    end
  end

  logic [3:0]       chosen_waited;

  always_ff @(posedge clk) begin
    chosen <= realigned;
    chosen_lane <= picked_lane;
    chosen_waited <= picked_waited;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chosen_valid <= '0;
      chosen_check <= '0;
      chosen_marker <= 1'b0;
    end else begin
      chosen_valid <= picked_valid;
      chosen_check <= picked_check;
      chosen_marker <= picked_marker;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    block <= {chosen[1], chosen[0]};
    lane <= chosen_lane;
    waited <= chosen_waited;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      check <= '0;
      marker <= '0;
    end else begin
      valid <= chosen_valid;
      check <= chosen_check;
      marker <= chosen_check & {2{chosen_marker}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(valid[1] && !valid[0]))
        else $error("reorder: second output block without the first");
    end
  end

  // ==========================================================================
  // Late blocks
  // ==========================================================================

  // A single-lane block is late when it leaves more than its wait w after it
  // became complete, because rate matching makes up only D - w. The head
  // counts can fall short of the true wait, since they follow the window and
  // time a third waiting block only from the consume that makes it second,
  // so the true wait is taken from the fill history instead. A round is late
  // when every active slot held its block in the cycle before the start, as
  // only the round spacing can then have held it. Rounds without output and
  // the marker round count nothing.
  logic [3:0][3:0] held_history;
  logic [3:0][3:0] deep_history;
  logic [3:0][3:0] third_history;
  logic [3:0][3:0] consume_history;
  logic [3:0][1:0] wait_now;
  logic [3:0][1:0] consumed_since;
  logic [3:0]      late_now;
  logic [3:0]      wait_over;
  logic            round_complete;
  logic            round_late;
  logic            start_late;
  logic [1:0]      picked_late;
  logic [1:0]      chosen_late;
  logic [1:0][1:0] chosen_port;

  // Fill and consumes of the wide slots, one to four cycles back
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      held_history[p]    <= {held_history[p][2:0], held[5*p]};
      deep_history[p]    <= {deep_history[p][2:0], deep[5*p]};
      third_history[p]   <= {third_history[p][2:0], third_complete[5*p]};
      consume_history[p] <= {consume_history[p][2:0], consume[5*p]};
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      wait_now[p] = (head_age[p] > 3'(QUAD_WAIT_MAX)) ? 2'(QUAD_WAIT_MAX) : head_age[p][1:0];
      consumed_since[p] = '0;
      for (int j = 0; j < 4; j++) begin
        if (2'(j) <= wait_now[p]) begin
          consumed_since[p] = consumed_since[p] + 2'(consume_history[p][j]);
        end
      end
      case (consumed_since[p])
        2'd0:    late_now[p] = held_history[p][wait_now[p]];
        2'd1:    late_now[p] = deep_history[p][wait_now[p]];
        default: late_now[p] = third_history[p][wait_now[p]];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    wait_over <= late_now;
    round_complete <= &(complete_before | ~active_slot);
  end

  // The first select of a round follows its start by one cycle
  assign start_late = (running && position == 4'd0) ? round_complete : round_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      round_late <= 1'b0;
    end else begin
      round_late <= start_late;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      picked_late <= '0;
    end else if (quad) begin
      picked_late <= '0;
      for (int p = 0; p < 4; p++) begin
        if (select_low[5*p]) begin
          picked_late[0] <= wait_over[p];
        end
        if (select_high[5*p]) begin
          picked_late[1] <= wait_over[p];
        end
      end
    end else begin
      picked_late <= {2{start_late && !select_marker}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chosen_late <= '0;
    end else begin
      chosen_late <= picked_late;
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      chosen_port[k] = quad ? chosen_lane[5*k +: 2] : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slip <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        slip[2*p +: 2] <= 2'(chosen_valid[0] && chosen_late[0] && chosen_port[0] == 2'(p))
                        + 2'(chosen_valid[1] && chosen_late[1] && chosen_port[1] == 2'(p));
      end
    end
  end

  // ==========================================================================
  // Port status
  // ==========================================================================

  // Logical lanes whose slots are joined, for the monitor's lane checks
  always_ff @(posedge clk) begin
    for (int l = 0; l < 20; l++) begin
      logic present;
      present = 1'b0;
      for (int s = 0; s < 20; s++) begin
        present = present || (lane_hot[s][l] && joined[s]);
      end
      lane_joined[l] <= present;
    end
  end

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
