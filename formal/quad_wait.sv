// ----------------------------------------------------------------------------
// quad_wait.sv
// Quad-mode arbitration wait bound and its lane conditions
// ----------------------------------------------------------------------------

module quad_wait #(
  parameter int PATTERN       = 0,
  parameter int WINDOW_CYCLES = 5,
  parameter int WINDOW_WORDS  = 4,
  parameter int RATE_MIN      = 0,
  parameter int RATE_MAX      = 76,
  parameter int SYNC_SPREAD   = 1,
  parameter int WAIT_LIMIT    = 3,
  parameter int DROPS         = 1,
  parameter int START         = 1,
  parameter int COUNT_CHECK   = 0,
  parameter int FOCUS         = -1,
  parameter int LOSS_CHECK    = 0,
  parameter int REFERENCE     = 1,
  parameter int LOCK_BEHIND   = 264,
  parameter int LANE_FAST     = 4'b1111,
  parameter int SPAN_BURST    = 1,
  parameter int SLIP_COVER    = 0,
  parameter int HELPERS       = 0
) (
  input  logic        clk,
  input  logic [3:0]  lane_valid,
  input  logic [3:0]  lock_pulse,
  input  logic [51:0] lock_offset,
  input  logic [3:0]  drop_request,
  input  logic [27:0] word_step,
  input  logic [3:0]  sync_late
);

  localparam int PATTERN_FREE   = 0;
  localparam int PATTERN_WINDOW = 1;
  localparam int PATTERN_FIFO   = 2;
  localparam int PATTERN_SPANS  = 3;

  logic             rst;
  logic [3:0]       port_locked;
  logic [3:0]       requested;
  logic [3:0]       granted;
  logic [3:0][2:0]  head_age;
  logic [3:0]       live;
  logic [3:0]       complete;
  logic [3:0][12:0] fill;
  logic [3:0]       moved;
  logic [3:0]       loaded;
  logic [3:0][12:0] stream_count;
  logic [3:0][1:0]  counted;

  quad_wait_model u_model (
    .clk          (clk),
    .lane_valid   (lane_valid),
    .lock_pulse   (lock_pulse),
    .lock_offset  (lock_offset),
    .drop_request (drop_request),
    .rst          (rst),
    .port_locked  (port_locked),
    .requested    (requested),
    .granted      (granted),
    .head_age     (head_age),
    .live         (live),
    .complete     (complete),
    .fill         (fill),
    .moved        (moved),
    .loaded       (loaded),
    .stream_count (stream_count),
    .counted      (counted)
  );

  // ==========================================================================
  // Lock reports and drops
  // ==========================================================================

  // An engine reports an unlocked slot only, with the start of a block whose
  // first 58 bits it has seen, so 58 to LOCK_BEHIND bits behind the writer.
  // The block was written since reset, which leaves out reports in the first
  // bits after each wrap of the 13-bit address.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (lock_pulse[p]) begin
        assume (lock_offset[13*p +: 13] >= 13'd58);
        assume (lock_offset[13*p +: 13] < 13'(LOCK_BEHIND));
        assume (lock_offset[13*p +: 13] <= stream_count[p]);
        assume (!port_locked[p]);
      end
      if (DROPS == 0) begin
        assume (!drop_request[p]);
      end
    end
  end

  // ==========================================================================
  // Lane valid pattern
  // ==========================================================================

  // At most WINDOW_WORDS valid words in any WINDOW_CYCLES consecutive cycles
  // of each lane
  logic [3:0][WINDOW_CYCLES-2:0] valid_history;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      valid_history[p] <= (WINDOW_CYCLES-1)'({valid_history[p], lane_valid[p]});
    end
  end

  always_comb begin
    if (PATTERN == PATTERN_WINDOW) begin
      for (int p = 0; p < 4; p++) begin
        assume ($countones({valid_history[p], lane_valid[p]}) <= WINDOW_WORDS);
      end
    end
  end

  // Two-clock FIFO: the lane's word clock writes a word on each wrap of a
  // phase that advances by RATE_MIN/128 to RATE_MAX/128 per cycle. From 0
  // to 76 that covers the 75/128 of a 25.78125 Gb/s lane and the 30/128 of
  // a 10.3125 Gb/s lane with their offsets. The read side sees a write at
  // most SYNC_SPREAD cycles late and takes one word in every cycle that has
  // one.
  logic [3:0][6:0] word_phase;
  logic [3:0][7:0] phase_sum;
  logic [3:0]      written;
  logic [3:0][1:0] late_words;
  logic [3:0][2:0] visible;
  logic [3:0][2:0] arriving;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      phase_sum[p] = {1'b0, word_phase[p]} + {1'b0, word_step[7*p +: 7]};
      written[p]   = phase_sum[p][7];
      arriving[p]  = visible[p] + 3'(written[p] && !sync_late[p]) + 3'(late_words[p]);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      word_phase[p] <= phase_sum[p][6:0];
      late_words[p] <= 2'(written[p] && sync_late[p]);
      visible[p]    <= arriving[p] - 3'(arriving[p] != 3'd0);
    end
  end

  always_comb begin
    if (PATTERN == PATTERN_FIFO) begin
      for (int p = 0; p < 4; p++) begin
        assume (word_step[7*p +: 7] >= 7'(RATE_MIN));
        assume (word_step[7*p +: 7] <= 7'(RATE_MAX));
        assume (SYNC_SPREAD != 0 || !sync_late[p]);
        assume (lane_valid[p] == (arriving[p] != 3'd0));
        assume (visible[p] <= 3'd2);
      end
    end
  end

  // Word spans of the interface specification (section 3.1), with the
  // values of its table in thousandths of a cycle. Word k+m comes at least
  // ceil(m P) - 1 cycles after word k, which bounds short runs, and at
  // least ceil(m T - S) - 1, which bounds the average rate (SKEW_SLACK is
  // S + 1 cycles). A larger SPAN_BURST widens the first span to
  // ceil(m P) - SPAN_BURST. A second pair of bounds at the stated values
  // only marks lanes that leave the pattern.
  localparam int SCALE       = 1000;
  localparam int FAST_SHORT  = 1697;
  localparam int FAST_LONG   = 1706;
  localparam int SLOW_SHORT  = 4244;
  localparam int SLOW_LONG   = 4265;
  localparam int SKEW_SLACK  = 5400;

  logic [3:0] short_outside;
  logic [3:0] long_outside;
  logic [3:0] lane_outside;

  for (genvar p = 0; p < 4; p++) begin : g_spans
    localparam int SHORT = LANE_FAST[p] ? FAST_SHORT : SLOW_SHORT;
    localparam int LONG  = LANE_FAST[p] ? FAST_LONG : SLOW_LONG;

    if (PATTERN == PATTERN_SPANS) begin : assumed
      lane_spans #(
        .PERIOD  (SHORT),
        .SCALE   (SCALE),
        .SLACK   (SPAN_BURST * SCALE),
        .ASSUMED (1'b1)
      ) u_short (
        .clk    (clk),
        .valid  (lane_valid[p]),
        .legal  (),
        .broken ()
      );

      lane_spans #(
        .PERIOD  (LONG),
        .SCALE   (SCALE),
        .SLACK   (SKEW_SLACK),
        .ASSUMED (1'b1)
      ) u_long (
        .clk    (clk),
        .valid  (lane_valid[p]),
        .legal  (),
        .broken ()
      );
    end

    lane_spans #(
      .PERIOD  (SHORT),
      .SCALE   (SCALE),
      .SLACK   (SCALE),
      .ASSUMED (1'b0)
    ) u_short_stated (
      .clk    (clk),
      .valid  (lane_valid[p]),
      .legal  (),
      .broken (short_outside[p])
    );

    lane_spans #(
      .PERIOD  (LONG),
      .SCALE   (SCALE),
      .SLACK   (SKEW_SLACK),
      .ASSUMED (1'b0)
    ) u_long_stated (
      .clk    (clk),
      .valid  (lane_valid[p]),
      .legal  (),
      .broken (long_outside[p])
    );
  end

  assign lane_outside = short_outside | long_outside;

  // ==========================================================================
  // Port start
  // ==========================================================================

  // A port goes live after a cycle without an available block. That can be
  // a cycle in which its window words are not ready, or the cycle after a
  // drain, while blocks stored during lock are already complete. Those are
  // timed from their completion before the port went live. A port counts
  // as started once it has been live in a cycle with no complete block, so
  // that every block it then hands out completed while it was live.
  logic [3:0] started;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rst || !live[p]) begin
        started[p] <= 1'b0;
      end else if (!complete[p]) begin
        started[p] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Reference wait
  // ==========================================================================

  // The age of each complete block of a port, from the bits written past
  // the read pointer, up to four blocks. A consume moves the pointer by one
  // block in the next cycle. A block moved up from beyond the fourth takes
  // the largest age.
  localparam logic [12:0] BLOCK = 13'd66;

  logic [3:0][2:0]      blocks;
  logic [3:0][2:0]      blocks_before;
  logic [3:0]           moved_before;
  logic [3:0][3:0][3:0] age;
  logic [3:0][3:0][3:0] age_before;

  function automatic logic [3:0] older(input logic [3:0] value);
    older = (value == 4'd15) ? value : value + 4'd1;
  endfunction

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      blocks[p] = 3'(fill[p] >= BLOCK) + 3'(fill[p] >= 2*BLOCK) + 3'(fill[p] >= 3*BLOCK) + 3'(fill[p] >= 4*BLOCK);
      for (int k = 0; k < 4; k++) begin
        if (3'(k) >= blocks[p]) begin
          age[p][k] = 4'd0;
        end else if (k == 3 && moved_before[p]) begin
          age[p][k] = 4'd15;
        end else if (3'(k) + 3'(moved_before[p]) < blocks_before[p]) begin
          age[p][k] = older(age_before[p][k + (moved_before[p] ? 1 : 0)]);
        end else begin
          age[p][k] = 4'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rst || loaded[p]) begin
        blocks_before[p] <= 3'd0;
        moved_before[p]  <= 1'b0;
      end else begin
        blocks_before[p] <= blocks[p];
        moved_before[p]  <= moved[p];
      end
      age_before[p] <= age[p];
    end
  end

  // ==========================================================================
  // Wait bound
  // ==========================================================================

  // With FOCUS set, the script cuts the banks of the other three ports, so
  // that their available and deep flags are free in every cycle, and only
  // the port in focus is checked. Cover runs leave the bound out.
  always_comb begin
    if (!rst && SLIP_COVER == 0) begin
      for (int p = 0; p < 4; p++) begin
        if ((FOCUS < 0 || FOCUS == p) && (START != 0 || started[p])) begin
          assert (!(granted[p] && head_age[p] > 3'(WAIT_LIMIT)));
          if (REFERENCE != 0) begin
            assert (!(granted[p] && age[p][0] > 4'(WAIT_LIMIT)));
          end
          if (COUNT_CHECK != 0) begin
            assert (!(granted[p] && 4'(head_age[p]) != age[p][0]));
          end
        end
      end
    end
  end

  // ==========================================================================
  // Strengthening for the proof
  // ==========================================================================

  // Properties of every cycle of a live port that imply the bound at its
  // grants, given to the proof engine as extra assertions to help it find
  // an inductive invariant
  always_comb begin
    if (!rst && HELPERS != 0) begin
      for (int p = 0; p < 4; p++) begin
        if (live[p]) begin
          assert (head_age[p] <= 3'(WAIT_LIMIT));
          assert (age[p][0] <= 4'(WAIT_LIMIT));
          assert (blocks[p] <= 3'(HELPERS));
        end
      end
    end
  end

  // ==========================================================================
  // Counted slips
  // ==========================================================================

  // The reorder's late-block count per port, which feeds LATENCY_SLIPS a few
  // cycles after the hand-out. Runs that check every block also hold it at
  // 0. Cover runs reach a count once a lane has left the stated pattern.
  always_comb begin
    if (!rst && SLIP_COVER == 0 && START != 0) begin
      for (int p = 0; p < 4; p++) begin
        if (FOCUS < 0 || FOCUS == p) begin
          assert (counted[p] == 2'd0);
        end
      end
    end
    if (!rst && SLIP_COVER != 0) begin
      cover (counted != '0 && lane_outside != '0);
    end
  end

  // ==========================================================================
  // Arbitration loss
  // ==========================================================================

  // A port that requests and loses is granted in the next cycle if it still
  // requests, because the two ports that won cannot request then. The second
  // form claims that a port never requests again after a loss, which must
  // fail, so that the first is seen to hold on reachable losses. The third
  // holds that no port loses to a port whose head block is younger.
  logic [3:0] lost_before;

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_before <= '0;
    end else begin
      lost_before <= requested & ~granted;
    end
  end

  always_comb begin
    if (!rst && LOSS_CHECK == 1) begin
      for (int p = 0; p < 4; p++) begin
        assert (!(lost_before[p] && requested[p] && !granted[p]));
      end
    end
    if (!rst && LOSS_CHECK == 2) begin
      for (int p = 0; p < 4; p++) begin
        assert (!(lost_before[p] && requested[p]));
      end
    end
    if (!rst && LOSS_CHECK == 3) begin
      for (int p = 0; p < 4; p++) begin
        for (int q = 0; q < 4; q++) begin
          assert (!(requested[p] && !granted[p] && granted[q] && head_age[p] > head_age[q]));
        end
      end
    end
  end

endmodule
