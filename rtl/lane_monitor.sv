// ----------------------------------------------------------------------------
// lane_monitor.sv
// Lane error checks and alignment marker removal
// ----------------------------------------------------------------------------

module lane_monitor
  import waveney_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   mode,
  input  logic [1:0]   in_valid,
  input  logic [1:0]   in_check,
  input  logic [131:0] in_block,
  input  logic [9:0]   in_lane,
  input  logic [3:0]   in_waited,
  input  logic [1:0]   in_marker,
  input  logic [3:0]   port_up,
  input  logic [19:0]  lane_joined,
  output logic [1:0]   out_valid,
  output logic [131:0] out_block,
  output logic [3:0]   out_port,
  output logic [3:0]   out_waited,
  output logic         out_gap,
  output logic [19:0]  lane_drop,
  output logic         sh_error,
  output logic         marker_error,
  output logic [19:0]  bip_error
);

  localparam int LANE_COUNT   = 20;
  localparam int WINDOW_LAST  = 63;
  localparam int INVALID_DROP = 16;
  localparam int MISS_LAST    = 3;
  localparam int BACKLOG_BITS = 7;

  // ==========================================================================
  // Functions
  // ==========================================================================

  function automatic logic [23:0] marker_pattern(input logic forty, input logic [4:0] lane_number);
    logic [23:0] pattern;
    pattern = 24'd0;
    if (forty) begin
      pattern = MARKER_40G[lane_number[1:0]];
    end else if (lane_number < 5'd20) begin
      pattern = MARKER_100G[lane_number];
    end
    return pattern;
  endfunction

  // BIP3 contribution of one block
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

  // ==========================================================================
  // Block decode
  // ==========================================================================

  logic        quad;
  logic        marker_mode;
  logic        forty;
  logic [65:0] block       [2];
  logic [4:0]  lane        [2];
  logic [1:0]  port        [2];
  logic [1:0]  active;
  logic [1:0]  passed;
  logic [1:0]  sync_bad;
  logic [1:0]  is_marker;
  logic [1:0]  marker_good;
  logic [7:0]  parity      [2];
  logic [1:0]  forward;
  logic        gap;

  assign quad        = (mode == MODE_QUAD);
  assign forty       = (mode == MODE_40G);
  assign marker_mode = (mode == MODE_100G) || forty;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [23:0] pattern;
      block[i]       = in_block[66 * i +: 66];
      lane[i]        = in_lane[5 * i +: 5];
      port[i]        = quad ? lane[i][1:0] : 2'd0;
      active[i]      = in_check[i] && (quad ? port_up[port[i]] : marker_mode);
      passed[i]      = in_valid[i] && port_up[port[i]] && (mode != MODE_OFF);
      sync_bad[i]    = (block[i][0] == block[i][1]);
      is_marker[i]   = in_marker[i] && marker_mode;
      pattern        = marker_pattern(forty, lane[i]);
      marker_good[i] = (block[i][25:2] == pattern) && (block[i][57:34] == ~pattern);
      parity[i]      = parity_of(block[i]);
      forward[i]     = passed[i] && !is_marker[i];
    end
  end

  // Gap token at the first marker of a round
  assign gap = (passed[0] && is_marker[0] && lane[0] == 5'd0) ||
               (passed[1] && is_marker[1] && lane[1] == 5'd0);

  // ==========================================================================
  // Per-lane state
  // ==========================================================================

  logic [5:0] window_count   [LANE_COUNT];
  logic [4:0] window_invalid [LANE_COUNT];
  logic [1:0] marker_misses  [LANE_COUNT];
  logic [7:0] bip_sum        [LANE_COUNT];
  logic       bip_armed      [LANE_COUNT];

  logic [5:0]  count_next     [LANE_COUNT];
  logic [4:0]  invalid_next   [LANE_COUNT];
  logic [1:0]  misses_next    [LANE_COUNT];
  logic [7:0]  sum_next       [LANE_COUNT];
  logic        armed_next     [LANE_COUNT];
  logic [19:0] drop_next;
  logic [19:0] bip_fail_next;

  // A logical lane is checked while its slot is joined to the rounds, also
  // in rounds without output, and a single-lane port while it is up
  always_comb begin
    for (int l = 0; l < LANE_COUNT; l++) begin
      logic lane_up;
      lane_up = quad ? (l < 4 && port_up[l % 4]) : (marker_mode && lane_joined[l]);

      count_next[l]    = window_count[l];
      invalid_next[l]  = window_invalid[l];
      misses_next[l]   = marker_misses[l];
      sum_next[l]      = bip_sum[l];
      armed_next[l]    = bip_armed[l];
      drop_next[l]     = 1'b0;
      bip_fail_next[l] = 1'b0;

      for (int i = 0; i < 2; i++) begin
        if (active[i] && lane[i] == l[4:0]) begin

          // Sync header window
          if (sync_bad[i]) begin
            invalid_next[l] = invalid_next[l] + 5'd1;
          end
          if (invalid_next[l] == INVALID_DROP[4:0]) begin
            drop_next[l]    = 1'b1;
            count_next[l]   = 6'd0;
            invalid_next[l] = 5'd0;
          end else if (count_next[l] == WINDOW_LAST[5:0]) begin
            count_next[l]   = 6'd0;
            invalid_next[l] = 5'd0;
          end else begin
            count_next[l] = count_next[l] + 6'd1;
          end

          // Marker compare and BIP3
          if (is_marker[i]) begin
            if (marker_good[i]) begin
              misses_next[l] = 2'd0;
            end else if (misses_next[l] == MISS_LAST[1:0]) begin
              drop_next[l]   = 1'b1;
              misses_next[l] = 2'd0;
            end else begin
              misses_next[l] = misses_next[l] + 2'd1;
            end
            if (armed_next[l] && sum_next[l] != block[i][33:26]) begin
              bip_fail_next[l] = 1'b1;
            end
            sum_next[l]   = parity[i];
            armed_next[l] = 1'b1;
          end else begin
            sum_next[l] = sum_next[l] ^ parity[i];
          end
        end
      end

      // A dropped lane starts over when it rejoins
      if (!lane_up || drop_next[l]) begin
        count_next[l]   = 6'd0;
        invalid_next[l] = 5'd0;
        misses_next[l]  = 2'd0;
        armed_next[l]   = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANE_COUNT; l++) begin
      if (rst) begin
        window_count[l]   <= 6'd0;
        window_invalid[l] <= 5'd0;
        marker_misses[l]  <= 2'd0;
        bip_armed[l]      <= 1'b0;
      end else begin
        window_count[l]   <= count_next[l];
        window_invalid[l] <= invalid_next[l];
        marker_misses[l]  <= misses_next[l];
        bip_armed[l]      <= armed_next[l];
      end
      bip_sum[l] <= sum_next[l];
    end
  end

  // ==========================================================================
  // Error events
  // ==========================================================================

  // Two errors in one cycle leave one pulse now and one in a later cycle,
  // so the counters stay exact with one event line each.
  logic [BACKLOG_BITS-1:0] sh_backlog;
  logic [BACKLOG_BITS-1:0] marker_backlog;
  logic [BACKLOG_BITS:0]   sh_total;
  logic [BACKLOG_BITS:0]   marker_total;
  logic [1:0]              sh_new;
  logic [1:0]              marker_new;

  always_comb begin
    sh_new     = 2'd0;
    marker_new = 2'd0;
    for (int i = 0; i < 2; i++) begin
      if (active[i] && sync_bad[i]) begin
        sh_new = sh_new + 2'd1;
      end
      if (active[i] && is_marker[i] && !marker_good[i]) begin
        marker_new = marker_new + 2'd1;
      end
    end
  end

  assign sh_total     = {1'b0, sh_backlog} + {{(BACKLOG_BITS - 1){1'b0}}, sh_new};
  assign marker_total = {1'b0, marker_backlog} + {{(BACKLOG_BITS - 1){1'b0}}, marker_new};

  function automatic logic [BACKLOG_BITS-1:0] drain(input logic [BACKLOG_BITS:0] total);
    logic [BACKLOG_BITS-1:0] left;
    if (total == 0) begin
      left = '0;
    end else if (total[BACKLOG_BITS]) begin
      left = '1;
    end else begin
      left = total[BACKLOG_BITS-1:0] - 1'b1;
    end
    return left;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      sh_backlog     <= '0;
      marker_backlog <= '0;
      sh_error       <= 1'b0;
      marker_error   <= 1'b0;
      lane_drop      <= 20'd0;
      bip_error      <= 20'd0;
    end else begin
      sh_backlog     <= drain(sh_total);
      marker_backlog <= drain(marker_total);
      sh_error       <= (sh_total != 0);
      marker_error   <= (marker_total != 0);
      lane_drop      <= drop_next;
      bip_error      <= bip_fail_next;
    end
  end

  // ==========================================================================
  // Output register, markers removed
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 2'b00;
      out_gap   <= 1'b0;
    end else begin
      out_valid <= {forward[0] && forward[1], forward[0] || forward[1]};
      out_gap   <= gap;
    end
  end

  always_ff @(posedge clk) begin
    out_block[65:0]   <= forward[0] ? block[0] : block[1];
    out_block[131:66] <= block[1];
    out_port[1:0]     <= forward[0] ? port[0] : port[1];
    out_port[3:2]     <= port[1];
    out_waited[1:0]   <= forward[0] ? in_waited[1:0] : in_waited[3:2];
    out_waited[3:2]   <= in_waited[3:2];
  end

endmodule
