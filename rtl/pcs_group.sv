// ----------------------------------------------------------------------------
// pcs_group.sv
// One lane group from slots to output blocks
// ----------------------------------------------------------------------------

module pcs_group
  import waveney_pkg::*;
#(
  parameter int ENGINES = 10
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_enable,

  input  logic [1:0]    mode,
  input  logic [3:0]    port_10g,
  input  logic [15:0]   marker_interval,

  input  logic [159:0]  lane_data,
  input  logic [3:0]    lane_valid,

  output logic [131:0]  blk_data,
  output logic [1:0]    blk_valid,
  output logic [3:0]    blk_port,
  input  logic          blk_ready,

  output logic          sh_error,
  output logic          marker_error,
  output logic [19:0]   bip_error,
  output logic          deskew_overflow,
  output logic [3:0]    rm_overflow,
  output logic [3:0]    idle_inserted,
  output logic [3:0]    idle_deleted,

  output logic [19:0]   block_lock,
  output logic [19:0]   am_lock,
  output logic [99:0]   slot_lane,
  output logic [3:0]    port_up,
  output logic [7:0]    latency_slip
);

  // ==========================================================================
  // Group clock gate
  // ==========================================================================

  logic group_clk;
  logic hundred;
  logic group_on;

  assign hundred  = (mode == MODE_100G);
  assign group_on = (mode != MODE_OFF);

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_on | rst),
    .test_enable (test_enable),
    .gated_clk   (group_clk)
  );

  // ==========================================================================
  // Slot demultiplexers
  // ==========================================================================

  logic [19:0]  slot_valid;
  logic [799:0] slot_data;
  logic [19:0]  slot_active;

  for (genvar lane = 0; lane < 4; lane++) begin : g_demux
    slot_demux u_demux (
      .clk       (group_clk),
      .rst       (rst),
      .hundred   (hundred),
      .in_valid  (lane_valid[lane]),
      .in_data   (lane_data[40*lane +: 40]),
      .out_valid (slot_valid[5*lane +: 5]),
      .out_data  (slot_data[200*lane +: 200])
    );
  end

  for (genvar slot = 0; slot < 20; slot++) begin : g_active
    assign slot_active[slot] = group_on & (hundred | (slot % 5 == 0));
  end

  // ==========================================================================
  // Deskew banks
  // ==========================================================================

  logic [19:0]     slot_wide;
  logic [259:0]    slot_addr;
  logic [2579:0]   window;
  logic [119:0]    offset;
  logic [19:0]     avail;
  logic [19:0]     complete_before;
  logic [19:0]     third_complete;
  logic [19:0]     held;
  logic [19:0]     deep;
  logic [19:0]     overflow;
  logic [19:0]     load;
  logic [259:0]    load_addr;
  logic [19:0]     consume;
  logic [19:0]     tap_valid;
  logic [799:0]    tap_data;

  for (genvar bank = 0; bank < 5; bank++) begin : g_bank
    deskew_bank #(
      .BANK_INDEX (bank)
    ) u_bank (
      .clk             (group_clk),
      .rst             (rst),
      .test_enable     (test_enable),
      .mode            (mode),
      .in_valid        (slot_valid[4*bank +: 4]),
      .in_data         (slot_data[160*bank +: 160]),
      .tap_valid       (tap_valid[4*bank +: 4]),
      .tap_data        (tap_data[160*bank +: 160]),
      .tap_wide        (slot_wide[4*bank +: 4]),
      .tap_addr        (slot_addr[52*bank +: 52]),
      .load            (load[4*bank +: 4]),
      .load_addr       (load_addr[52*bank +: 52]),
      .consume         (consume[4*bank +: 4]),
      .window          (window[516*bank +: 516]),
      .offset          (offset[24*bank +: 24]),
      .avail           (avail[4*bank +: 4]),
      .complete_before (complete_before[4*bank +: 4]),
      .third_complete  (third_complete[4*bank +: 4]),
      .held            (held[4*bank +: 4]),
      .deep            (deep[4*bank +: 4]),
      .overflow        (overflow[4*bank +: 4])
    );
  end

  // ==========================================================================
  // Lock engines
  // ==========================================================================

  logic [19:0]  slot_locked;
  logic [19:0]  lock_report;
  logic [259:0] lock_addr;
  logic [99:0]  lock_lane;
  logic [19:0]  block_report;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    localparam int FIRST = (20 * engine) / ENGINES;
    localparam int LAST  = (20 * (engine + 1)) / ENGINES - 1;
    localparam int COUNT = LAST - FIRST + 1;

    logic       engine_clk;
    logic       busy;
    logic       report;
    logic [4:0] report_slot;
    logic [12:0] report_addr;
    logic [4:0] report_lane;
    logic       block_valid;
    logic [4:0] block_slot;

    clock_gate u_engine_gate (
      .clk         (group_clk),
      .enable      (busy | rst),
      .test_enable (test_enable),
      .gated_clk   (engine_clk)
    );

    lock_engine #(
      .FIRST_SLOT (FIRST),
      .SLOT_COUNT (COUNT)
    ) u_engine (
      .clk             (engine_clk),
      .rst             (rst),
      .mode            (mode),
      .marker_interval (marker_interval),
      .slot_valid      (tap_valid[FIRST +: COUNT]),
      .slot_data       (tap_data[40*FIRST +: 40*COUNT]),
      .slot_wide       (slot_wide[FIRST +: COUNT]),
      .slot_addr       (slot_addr[13*FIRST +: 13*COUNT]),
      .slot_active     (slot_active[FIRST +: COUNT]),
      .slot_locked     (slot_locked[FIRST +: COUNT]),
      .block_lock_valid(block_valid),
      .block_lock_slot (block_slot),
      .lock_valid      (report),
      .lock_slot       (report_slot),
      .lock_addr       (report_addr),
      .lock_lane       (report_lane),
      .busy            (busy)
    );

    for (genvar slot = FIRST; slot <= LAST; slot++) begin : g_report
      assign lock_report[slot]           = report & (report_slot == 5'(slot));
      assign block_report[slot]          = block_valid & (block_slot == 5'(slot));
      assign lock_addr[13*slot +: 13]    = report_addr;
      assign lock_lane[5*slot +: 5]      = report_lane;
    end
  end

  // ==========================================================================
  // Reorder and realignment
  // ==========================================================================

  logic [1:0]   order_valid;
  logic [1:0]   order_check;
  logic [131:0] order_block;
  logic [9:0]   order_lane;
  logic [3:0]   order_waited;
  logic [1:0]   order_marker;
  logic [19:0]  lane_drop;
  logic [19:0]  lane_joined;

  reorder u_reorder (
    .clk             (group_clk),
    .rst             (rst),
    .mode            (mode),
    .marker_interval (marker_interval),
    .lock_report     (lock_report),
    .lock_addr       (lock_addr),
    .lock_lane       (lock_lane),
    .block_report    (block_report),
    .slot_locked     (slot_locked),
    .window          (window),
    .offset          (offset),
    .avail           (avail),
    .complete_before (complete_before),
    .third_complete  (third_complete),
    .held            (held),
    .deep            (deep),
    .overflow        (overflow),
    .load            (load),
    .load_addr       (load_addr),
    .consume         (consume),
    .lane_drop       (lane_drop),
    .valid           (order_valid),
    .check           (order_check),
    .block           (order_block),
    .lane            (order_lane),
    .waited          (order_waited),
    .marker          (order_marker),
    .port_up         (port_up),
    .lane_joined     (lane_joined),
    .block_lock      (block_lock),
    .am_lock         (am_lock),
    .slot_lane       (slot_lane),
    .deskew_overflow (deskew_overflow),
    .slip            (latency_slip)
  );

  // ==========================================================================
  // Lane monitor, descrambler, rate match, output
  // ==========================================================================

  logic [1:0]   monitor_valid;
  logic [131:0] monitor_block;
  logic [3:0]   monitor_port;
  logic [3:0]   monitor_waited;
  logic         monitor_gap;

  lane_monitor u_monitor (
    .clk             (group_clk),
    .rst             (rst),
    .mode            (mode),
    .in_valid        (order_valid),
    .in_check        (order_check),
    .in_block        (order_block),
    .in_lane         (order_lane),
    .in_waited       (order_waited),
    .in_marker       (order_marker),
    .port_up         (port_up),
    .lane_joined     (lane_joined),
    .out_valid       (monitor_valid),
    .out_block       (monitor_block),
    .out_port        (monitor_port),
    .out_waited      (monitor_waited),
    .out_gap         (monitor_gap),
    .lane_drop       (lane_drop),
    .sh_error        (sh_error),
    .marker_error    (marker_error),
    .bip_error       (bip_error)
  );

  logic [1:0]   plain_valid;
  logic [131:0] plain_block;
  logic [3:0]   plain_port;
  logic [3:0]   plain_waited;
  logic         plain_gap;

  descrambler u_descrambler (
    .clk        (group_clk),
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

  logic         load_ok;
  logic [1:0]   match_valid;
  logic [131:0] match_data;
  logic [3:0]   match_port;

  rate_match u_rate_match (
    .clk           (group_clk),
    .rst           (rst),
    .test_enable   (test_enable),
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
    .clk       (group_clk),
    .rst       (rst),
    .in_valid  (match_valid),
    .in_data   (match_data),
    .in_port   (match_port),
    .load_ok   (load_ok),
    .blk_data  (blk_data),
    .blk_valid (blk_valid),
    .blk_port  (blk_port),
    .blk_ready (blk_ready)
  );

endmodule
