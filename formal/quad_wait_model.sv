// ----------------------------------------------------------------------------
// quad_wait_model.sv
// Banks and reorder of one group in quad mode
// ----------------------------------------------------------------------------

module quad_wait_model
  import waveney_pkg::*;
(
  input  logic             clk,
  input  logic [3:0]       lane_valid,
  input  logic [3:0]       lock_pulse,
  input  logic [51:0]      lock_offset,
  input  logic [3:0]       drop_request,
  output logic             rst,
  output logic [3:0]       port_locked,
  output logic [3:0]       requested,
  output logic [3:0]       granted,
  output logic [3:0][2:0]  head_age,
  output logic [3:0]       live,
  output logic [3:0]       complete,
  output logic [3:0][12:0] fill,
  output logic [3:0]       moved,
  output logic [3:0]       loaded,
  output logic [3:0][12:0] stream_count,
  output logic [3:0][1:0]  counted
);

  // ==========================================================================
  // Reset for the first two cycles
  // ==========================================================================

  logic [1:0] reset_left = 2'd2;

  always_ff @(posedge clk) begin
    if (reset_left != 2'd0) begin
      reset_left <= reset_left - 2'd1;
    end
  end

  assign rst = (reset_left != 2'd0);

  // ==========================================================================
  // Slot demultiplexers
  // ==========================================================================

  logic [1:0]   mode;
  logic [19:0]  slot_valid;
  logic [799:0] slot_data;

  assign mode = MODE_QUAD;

  // Lane data reaches no control signal of the banks or the reorder
  for (genvar lane = 0; lane < 4; lane++) begin : g_demux
    slot_demux u_demux (
      .clk       (clk),
      .rst       (rst),
      .hundred   (1'b0),
      .in_valid  (lane_valid[lane]),
      .in_data   (40'd0),
      .out_valid (slot_valid[5*lane +: 5]),
      .out_data  (slot_data[200*lane +: 200])
    );
  end

  // ==========================================================================
  // Deskew banks 0 to 3
  // ==========================================================================

  // Bank 4 holds slots 16 to 19, which are idle in quad mode, and its clock
  // is gated off. Its outputs are tied low.
  logic [2579:0] window;
  logic [119:0]  offset;
  logic [19:0]   avail;
  logic [19:0]   complete_before;
  logic [19:0]   third_complete;
  logic [19:0]   held;
  logic [19:0]   deep;
  logic [19:0]   overflow;
  logic [19:0]   load;
  logic [259:0]  load_addr;
  logic [19:0]   consume;
  logic [19:0]   tap_valid;
  logic [799:0]  tap_data;
  logic [19:0]   tap_wide;
  logic [259:0]  tap_addr;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    deskew_bank #(
      .BANK_INDEX (bank)
    ) u_bank (
      .clk             (clk),
      .rst             (rst),
      .test_enable     (1'b0),
      .mode            (mode),
      .in_valid        (slot_valid[4*bank +: 4]),
      .in_data         (slot_data[160*bank +: 160]),
      .tap_valid       (tap_valid[4*bank +: 4]),
      .tap_data        (tap_data[160*bank +: 160]),
      .tap_wide        (tap_wide[4*bank +: 4]),
      .tap_addr        (tap_addr[52*bank +: 52]),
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

  assign window[2579:2064]      = '0;
  assign offset[119:96]         = '0;
  assign avail[19:16]           = '0;
  assign complete_before[19:16] = '0;
  assign third_complete[19:16]  = '0;
  assign held[19:16]            = '0;
  assign deep[19:16]            = '0;
  assign overflow[19:16]        = '0;
  assign tap_addr[259:208]      = '0;

  // ==========================================================================
  // Lock reports
  // ==========================================================================

  // An engine reports a quad slot at block lock with the start address of
  // the block it has just checked, lock_offset bits behind the slot writer
  logic [19:0]  lock_report;
  logic [259:0] lock_addr;
  logic [19:0]  slot_locked;

  always_comb begin
    lock_report = '0;
    lock_addr   = '0;
    for (int p = 0; p < 4; p++) begin
      lock_report[5*p]          = lock_pulse[p];
      lock_addr[13*(5*p) +: 13] = tap_addr[13*(5*p) +: 13] - lock_offset[13*p +: 13];
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_locked[p] = slot_locked[5*p];
    end
  end

  // ==========================================================================
  // Port drops from the lane monitor
  // ==========================================================================

  logic [19:0] lane_drop;

  assign lane_drop = {16'd0, drop_request};

  // ==========================================================================
  // Reorder
  // ==========================================================================

  logic [1:0]   order_valid;
  logic [1:0]   order_check;
  logic [19:0]  lane_joined;
  logic [131:0] order_block;
  logic [9:0]   order_lane;
  logic [3:0]   order_waited;
  logic [1:0]   order_marker;
  logic [3:0]   port_up;
  logic [19:0]  block_lock;
  logic [19:0]  am_lock;
  logic [99:0]  slot_lane;
  logic         deskew_overflow;

  reorder u_reorder (
    .clk             (clk),
    .rst             (rst),
    .mode            (mode),
    .marker_interval (16'd16384),
    .lock_report     (lock_report),
    .lock_addr       (lock_addr),
    .lock_lane       (100'd0),
    .block_report    (lock_report),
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
    .slip            (counted)
  );

  // ==========================================================================
  // Grants and wait counts
  // ==========================================================================

  // Read through the hierarchy, as the reorder's own assertion reads them
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      requested[p] = u_reorder.request[p];
      granted[p]   = u_reorder.request[p]
                  && ((u_reorder.first_found && u_reorder.first_port == 2'(p))
                   || (u_reorder.second_found && u_reorder.second_port == 2'(p)));
      head_age[p]  = u_reorder.head_age[p];
      live[p]      = u_reorder.quad_live[p];
      moved[p]     = consume[5*p];
      loaded[p]    = load[5*p];
    end
  end

  // Head block of each port complete in its bank, whether or not its
  // window words are ready, and the bits written past the read pointer
  for (genvar p = 0; p < 4; p++) begin : g_complete
    assign complete[p]     = g_bank[p].u_bank.slots[p].complete;
    assign fill[p]         = g_bank[p].u_bank.count[p] - g_bank[p].u_bank.slots[p].pointer;
    assign stream_count[p] = g_bank[p].u_bank.count[p];
  end

endmodule
