// ----------------------------------------------------------------------------
// reg_file.sv
// Registers, counters, resets and core side of the ring
// ----------------------------------------------------------------------------

module reg_file (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // crossing from the ring node
  input  logic         req_toggle,
  input  logic         req_op,
  input  logic [9:0]   req_addr,
  input  logic [31:0]  req_data,
  output logic         ack_toggle,
  output logic [31:0]  rsp_data,
  output logic         rsp_error,

  // reset handshake with the ring node
  output logic         core_in_reset,
  input  logic         core_reset_ack,
  input  logic         ring_in_reset,
  output logic         ring_reset_ack,
  input  logic         ring_ready,

  // events, per group
  input  logic [1:0]   sh_error,
  input  logic [1:0]   marker_error,
  input  logic [39:0]  bip_error,
  input  logic [1:0]   deskew_overflow,
  input  logic [7:0]   rm_overflow,
  input  logic [7:0]   idle_inserted,
  input  logic [7:0]   idle_deleted,
  input  logic [15:0]  latency_slip,

  // status, per group
  input  logic [39:0]  block_lock,
  input  logic [39:0]  am_lock,
  input  logic [199:0] slot_lane,
  input  logic [7:0]   port_up,

  // resets and configuration
  output logic         rst,
  output logic [1:0]   group_rst,
  output logic [3:0]   mode,
  output logic [7:0]   port_10g,
  output logic [23:0]  xbar_sel,
  output logic [15:0]  marker_interval
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] ID_VALUE        = 32'h57504353;
  localparam logic [15:0] MARKER_RESET    = 16'd16384;
  localparam logic [15:0] MARKER_MINIMUM  = 16'd128;
  localparam logic [11:0] XBAR_RESET [2]  = '{12'o3210, 12'o7654};   // one octal digit per group lane

  localparam logic [5:0]  ADDR_ID         = 6'h00;
  localparam logic [5:0]  ADDR_MARKER     = 6'h01;
  localparam logic [5:0]  ADDR_SCRATCH    = 6'h02;

  localparam logic [5:0]  ADDR_CTRL       = 6'h00;
  localparam logic [5:0]  ADDR_XBAR       = 6'h01;
  localparam logic [5:0]  ADDR_STATUS     = 6'h02;
  localparam logic [5:0]  ADDR_BLOCK_LOCK = 6'h03;
  localparam logic [5:0]  ADDR_AM_LOCK    = 6'h04;
  localparam logic [5:0]  ADDR_COUNTERS   = 6'h05;
  localparam logic [5:0]  ADDR_SLOT_LANE  = 6'h28;
  localparam logic [5:0]  ADDR_LANE_LAST  = 6'h3B;
  localparam logic [5:0]  ADDR_SLIPS      = 6'h3C;

  localparam int          COUNTERS        = 35;
  localparam logic [4:0]  RESTART_CYCLES  = 5'd16;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic       sync_reset;

  reset_sync u_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (sync_reset)
  );

  always_ff @(posedge core_clk) begin
    rst <= sync_reset;
  end

  // ==========================================================================
  // Reset handshake
  // ==========================================================================

  logic       core_reset_acked;
  logic       ring_reset_seen;
  logic [1:0] ring_reset_tail;
  logic       ring_hold;
  logic       ring_ready_seen;
  logic       link_hold;
  logic       busy;

  sync_cell u_core_reset_ack_sync (
    .clk (core_clk),
    .d   (core_reset_ack),
    .q   (core_reset_acked)
  );

  sync_cell u_ring_reset_sync (
    .clk (core_clk),
    .d   (ring_in_reset),
    .q   (ring_reset_seen)
  );

  sync_cell u_ring_ready_sync (
    .clk (core_clk),
    .d   (ring_ready),
    .q   (ring_ready_seen)
  );

  // held until the ring node has seen the core reset
  always_ff @(posedge core_clk) begin
    if (sync_reset) begin
      core_in_reset <= 1'b1;
    end else if (core_reset_acked) begin
      core_in_reset <= 1'b0;
    end
  end

  // The ring node clears its request toggle in the cycle in which
  // ring_in_reset falls, and that change can pass its synchronizer one cycle
  // after the level, so the hold lasts two cycles beyond the level.
  always_ff @(posedge core_clk) begin
    ring_reset_tail <= {ring_reset_tail[0], ring_reset_seen};
  end

  assign ring_hold = ring_reset_seen | (ring_reset_tail != 2'b00);
  // The answer to ring_in_reset follows ring_hold alone, since the node's
  // handshake waits for it; requests also wait for the node's ready level.
  assign link_hold = core_in_reset | ring_hold | ~ring_ready_seen;

  // Given once no access is in the pipeline. A core reset clears it in the
  // same cycles in which core_in_reset is high, so that the ring node can tell
  // a cleared level from an answer.
  always_ff @(posedge core_clk) begin
    if (sync_reset) begin
      ring_reset_ack <= 1'b0;
    end else begin
      ring_reset_ack <= ring_hold & ~busy;
    end
  end

  // ==========================================================================
  // Request capture
  // ==========================================================================

  logic        request_sync;
  logic        request_seen;
  logic        take;
  logic        capture_valid;
  logic        execute_valid;
  logic        reply_valid;
  logic        capture_write;
  logic [9:0]  capture_addr;
  logic [31:0] capture_data;

  sync_cell u_request_sync (
    .clk (core_clk),
    .d   (req_toggle),
    .q   (request_sync)
  );

  assign request_seen = request_sync != ack_toggle;
  assign busy         = capture_valid | execute_valid | reply_valid;
  assign take         = request_seen & ~busy & ~link_hold;

  // Held request is qualified by the synchronized toggle. The captured
  // request stays until the next take, so the stages below read it freely.
  always_ff @(posedge core_clk) begin
    if (take) begin
      capture_write <= req_op;
      capture_addr  <= req_addr;
      capture_data  <= req_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      execute_valid <= 1'b0;
      reply_valid   <= 1'b0;
    end else begin
      capture_valid <= take;
      execute_valid <= capture_valid;
      reply_valid   <= execute_valid;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic [5:0] offset;
  logic       global_hit;
  logic [1:0] group_hit;
  logic       global_mapped;
  logic       global_readonly;
  logic       group_readonly;
  logic       access_error;
  logic       error_q;

  assign offset        = capture_addr[5:0];
  assign global_hit    = capture_addr[9:6] == 4'd0;
  assign group_hit[0]  = capture_addr[9:6] == 4'd1;
  assign group_hit[1]  = capture_addr[9:6] == 4'd2;

  // Every group offset is mapped, LATENCY_SLIPS taking the last four
  assign global_mapped   = offset <= ADDR_SCRATCH;
  assign global_readonly = offset == ADDR_ID;
  assign group_readonly  = (offset >= ADDR_STATUS && offset <= ADDR_AM_LOCK) || (offset >= ADDR_SLOT_LANE && offset <= ADDR_LANE_LAST);

  always_comb begin
    access_error = 1'b1;
    if (global_hit) begin
      access_error = ~global_mapped | (capture_write & global_readonly);
    end else if (group_hit != 2'b00) begin
      access_error = capture_write & group_readonly;
    end
  end

  // decode registered a cycle ahead of the writes
  always_ff @(posedge core_clk) begin
    error_q <= access_error;
  end

  // ==========================================================================
  // Global registers
  // ==========================================================================

  logic        marker_hit_q;
  logic        scratch_hit_q;
  logic        write_marker;
  logic        write_scratch;
  logic [31:0] scratch;

  // Only writable offsets are decoded, so a refused write matches none.
  always_ff @(posedge core_clk) begin
    marker_hit_q  <= capture_write & global_hit & (offset == ADDR_MARKER);
    scratch_hit_q <= capture_write & global_hit & (offset == ADDR_SCRATCH);
  end

  assign write_marker  = execute_valid & marker_hit_q;
  assign write_scratch = execute_valid & scratch_hit_q;

  // values under the minimum are stored as the minimum
  always_ff @(posedge core_clk) begin
    if (rst) begin
      marker_interval <= MARKER_RESET;
    end else if (write_marker) begin
      if (capture_data[15:0] < MARKER_MINIMUM) begin
        marker_interval <= MARKER_MINIMUM;
      end else begin
        marker_interval <= capture_data[15:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      scratch <= '0;
    end else if (write_scratch) begin
      scratch <= capture_data;
    end
  end

  // ==========================================================================
  // Group registers, counters and restarts
  // ==========================================================================

  logic [1:0][19:0] group_read;
  logic [1:0][15:0] slips_read;

  for (genvar g = 0; g < 2; g++) begin : g_group
    logic                      ctrl_hit_q;
    logic                      xbar_hit_q;
    logic [COUNTERS-1:0]       counter_hit_q;
    logic                      write_ctrl;
    logic                      write_xbar;
    logic [1:0]                group_mode;
    logic [3:0]                group_port_10g;
    logic [3:0][2:0]           group_xbar;
    logic [14:0]               event_in;
    logic [COUNTERS-1:0]       event_q;
    logic [COUNTERS-1:0]       counter_clear;
    logic [COUNTERS-1:0][15:0] counter;
    logic [4:0]                restart_count;
    logic [4:0]                restart_next;
    logic [63:0][19:0]         word;
    logic [3:0]                slip_hit_q;
    logic [3:0][1:0]           slip_q;
    logic [3:0]                slip_clear;
    logic [3:0][15:0]          slips;

    always_ff @(posedge core_clk) begin
      ctrl_hit_q <= capture_write & group_hit[g] & (offset == ADDR_CTRL);
      xbar_hit_q <= capture_write & group_hit[g] & (offset == ADDR_XBAR);
      for (int k = 0; k < COUNTERS; k++) begin
        counter_hit_q[k] <= capture_write & group_hit[g] & (offset == ADDR_COUNTERS + 6'(k));
      end
    end

    assign write_ctrl = execute_valid & ctrl_hit_q;
    assign write_xbar = execute_valid & xbar_hit_q;

    // CTRL
    always_ff @(posedge core_clk) begin
      if (rst) begin
        group_mode     <= 2'd0;
        group_port_10g <= 4'd0;
      end else if (write_ctrl) begin
        group_mode     <= capture_data[1:0];
        group_port_10g <= capture_data[7:4];
      end
    end

    // XBAR
    always_ff @(posedge core_clk) begin
      if (rst) begin
        group_xbar <= XBAR_RESET[g];
      end else if (write_xbar) begin
        for (int p = 0; p < 4; p++) begin
          group_xbar[p] <= capture_data[4*p +: 3];
        end
      end
    end

    assign mode[2*g +: 2]       = group_mode;
    assign port_10g[4*g +: 4]   = group_port_10g;
    assign xbar_sel[12*g +: 12] = group_xbar;

    // Events are registered on entry, because they come from units across
    // the die and the counter increment leaves little of the cycle.
    assign event_in = {idle_deleted[4*g +: 4], idle_inserted[4*g +: 4], rm_overflow[4*g +: 4],
                       deskew_overflow[g], marker_error[g], sh_error[g]};

    always_ff @(posedge core_clk) begin
      if (rst) begin
        event_q <= '0;
      end else begin
        event_q <= {bip_error[20*g +: 20], event_in};
      end
    end

    // Saturating counters, cleared by any write. An event in the clearing
    // cycle counts after the clear.
    for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
      assign counter_clear[k] = execute_valid & counter_hit_q[k];

      always_ff @(posedge core_clk) begin
        if (rst) begin
          counter[k] <= '0;
        end else if (counter_clear[k]) begin
          counter[k] <= {15'd0, event_q[k]};
        end else if (event_q[k] && counter[k] != 16'hFFFF) begin
          counter[k] <= counter[k] + 16'd1;
        end
      end
    end

    // Late blocks per port, up to two in a cycle
    always_ff @(posedge core_clk) begin
      for (int p = 0; p < 4; p++) begin
        slip_hit_q[p] <= capture_write & group_hit[g] & (offset == ADDR_SLIPS + 6'(p));
      end
    end

    always_ff @(posedge core_clk) begin
      if (rst) begin
        slip_q <= '0;
      end else begin
        slip_q <= latency_slip[8*g +: 8];
      end
    end

    // Saturating like the others, and both blocks of a cycle count at once.
    // The overflow test looks at the count alone, beside the adder rather
    // than behind its carry.
    for (genvar p = 0; p < 4; p++) begin : g_slips
      logic [15:0] slip_sum;
      logic        slip_full;

      assign slip_clear[p] = execute_valid & slip_hit_q[p];
      assign slip_sum      = slips[p] + 16'(slip_q[p]);
      assign slip_full     = (&slips[p][15:1]) & (slips[p][0] | slip_q[p][1]);

      always_ff @(posedge core_clk) begin
        if (rst) begin
          slips[p] <= '0;
        end else if (slip_clear[p]) begin
          slips[p] <= 16'(slip_q[p]);
        end else if (slip_full) begin
          slips[p] <= 16'hFFFF;
        end else begin
          slips[p] <= slip_sum;
        end
      end
    end

    // LATENCY_SLIPS has its own read register, so that the read words of
    // the other offsets keep their multiplexer
    always_ff @(posedge core_clk) begin
      if (execute_valid) begin
        slips_read[g] <= (offset >= ADDR_SLIPS) ? slips[offset[1:0]] : '0;
      end
    end

    // restart on a mode, crossbar or marker interval write
    always_comb begin
      restart_next = restart_count;
      if (write_ctrl || write_xbar || write_marker) begin
        restart_next = RESTART_CYCLES;
      end else if (restart_count != 5'd0) begin
        restart_next = restart_count - 5'd1;
      end
    end

    always_ff @(posedge core_clk) begin
      if (rst) begin
        restart_count <= 5'd0;
      end else begin
        restart_count <= restart_next;
      end
    end

    always_ff @(posedge core_clk) begin
      group_rst[g] <= sync_reset | (restart_next != 5'd0);
    end

    // read words by offset, 20 bits wide at most
    always_comb begin
      word                  = '0;
      word[ADDR_CTRL]       = {12'd0, group_port_10g, 2'd0, group_mode};
      word[ADDR_XBAR]       = {4'd0, 1'b0, group_xbar[3], 1'b0, group_xbar[2],
                               1'b0, group_xbar[1], 1'b0, group_xbar[0]};
      word[ADDR_STATUS]     = {15'd0, restart_count != 5'd0, port_up[4*g +: 4]};
      word[ADDR_BLOCK_LOCK] = block_lock[20*g +: 20];
      word[ADDR_AM_LOCK]    = am_lock[20*g +: 20];
      for (int k = 0; k < COUNTERS; k++) begin
        word[ADDR_COUNTERS + 6'(k)] = {4'd0, counter[k]};
      end
      // A slot keeps its lane number from its last lock, without reset
      for (int s = 0; s < 20; s++) begin
        word[ADDR_SLOT_LANE + 6'(s)] = {11'd0, am_lock[20*g + s], 3'd0, slot_lane[100*g + 5*s +: 5] & {5{am_lock[20*g + s]}}};
      end
    end

    always_ff @(posedge core_clk) begin
      if (execute_valid) begin
        group_read[g] <= word[offset];
      end
    end
  end

  // ==========================================================================
  // Read and reply
  // ==========================================================================

  logic [31:0] global_read;
  logic [31:0] read_data;

  always_ff @(posedge core_clk) begin
    if (execute_valid) begin
      case (offset)
        ADDR_ID:      global_read <= ID_VALUE;
        ADDR_MARKER:  global_read <= {16'd0, marker_interval};
        ADDR_SCRATCH: global_read <= scratch;
        default:      global_read <= '0;
      endcase
    end
  end

  always_comb begin
    read_data = '0;
    if (global_hit) begin
      read_data = global_read;
    end
    if (group_hit[0]) begin
      read_data = {12'd0, group_read[0]} | {16'd0, slips_read[0]};
    end
    if (group_hit[1]) begin
      read_data = {12'd0, group_read[1]} | {16'd0, slips_read[1]};
    end
  end

  // While the crossing is held every new toggle is acknowledged with an error
  // and the request is dropped. Reply data changes only with the toggle, so
  // it is stable while the acknowledge crosses.
  always_ff @(posedge core_clk) begin
    if (rst || (link_hold && !busy)) begin
      ack_toggle <= request_sync;
      if (request_sync != ack_toggle) begin
        rsp_error <= 1'b1;
        rsp_data  <= '0;
      end
    end else if (reply_valid) begin
      ack_toggle <= ~ack_toggle;
      rsp_error  <= error_q;
      if (error_q) begin
        rsp_data <= '0;
      end else if (capture_write) begin
        rsp_data <= capture_data;
      end else begin
        rsp_data <= read_data;
      end
    end
  end

endmodule
