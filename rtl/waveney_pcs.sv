// ----------------------------------------------------------------------------
// waveney_pcs.sv
// Receive PCS retimer core, two lane groups
// ----------------------------------------------------------------------------

module waveney_pcs
  import waveney_pkg::*;
#(
  parameter int LOCK_ENGINES = 20
) (
  input  logic          core_clk,
  input  logic          ring_clk,
  input  logic          core_rst_n,
  input  logic          ring_rst_n,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  input  logic [319:0]  lane_data,
  input  logic [7:0]    lane_valid,

  output logic [131:0]  blk0_data,
  output logic [1:0]    blk0_valid,
  output logic [3:0]    blk0_port,
  input  logic          blk0_ready,

  output logic [131:0]  blk1_data,
  output logic [1:0]    blk1_valid,
  output logic [3:0]    blk1_port,
  input  logic          blk1_ready,

  input  logic          ring_in_valid,
  input  logic [47:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [47:0]   ring_out_data
);

  // Chains are stitched by the layout flow
  assign scan_out = '0;

  // ==========================================================================
  // Register ring node and register file
  // ==========================================================================

  logic         core_in_reset;
  logic         core_reset_ack;
  logic         ring_in_reset;
  logic         ring_reset_ack;
  logic         ring_ready;
  logic         req_toggle;
  logic         req_op;
  logic [9:0]   req_addr;
  logic [31:0]  req_data;
  logic         ack_toggle;
  logic [31:0]  rsp_data;
  logic         rsp_error;

  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_in_reset  (core_in_reset),
    .core_reset_ack (core_reset_ack),
    .ring_in_reset  (ring_in_reset),
    .ring_reset_ack (ring_reset_ack),
    .ring_ready     (ring_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req_toggle     (req_toggle),
    .req_op         (req_op),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .ack_toggle     (ack_toggle),
    .rsp_data       (rsp_data),
    .rsp_error      (rsp_error)
  );

  logic         rst;
  logic [1:0]   group_rst;
  logic [3:0]   mode;
  logic [7:0]   port_10g;
  logic [23:0]  xbar_sel;
  logic [15:0]  marker_interval;

  logic [1:0]   sh_error;
  logic [1:0]   marker_error;
  logic [39:0]  bip_error;
  logic [1:0]   deskew_overflow;
  logic [7:0]   rm_overflow;
  logic [7:0]   idle_inserted;
  logic [7:0]   idle_deleted;
  logic [39:0]  block_lock;
  logic [39:0]  am_lock;
  logic [199:0] slot_lane;
  logic [7:0]   port_up;
  logic [15:0]  latency_slip;

  reg_file u_reg_file (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_in_reset   (core_in_reset),
    .core_reset_ack  (core_reset_ack),
    .ring_in_reset   (ring_in_reset),
    .ring_reset_ack  (ring_reset_ack),
    .ring_ready      (ring_ready),
    .req_toggle      (req_toggle),
    .req_op          (req_op),
    .req_addr        (req_addr),
    .req_data        (req_data),
    .ack_toggle      (ack_toggle),
    .rsp_data        (rsp_data),
    .rsp_error       (rsp_error),
    .rst             (rst),
    .group_rst       (group_rst),
    .mode            (mode),
    .port_10g        (port_10g),
    .xbar_sel        (xbar_sel),
    .marker_interval (marker_interval),
    .sh_error        (sh_error),
    .marker_error    (marker_error),
    .bip_error       (bip_error),
    .deskew_overflow (deskew_overflow),
    .rm_overflow     (rm_overflow),
    .idle_inserted   (idle_inserted),
    .idle_deleted    (idle_deleted),
    .block_lock      (block_lock),
    .am_lock         (am_lock),
    .slot_lane       (slot_lane),
    .port_up         (port_up),
    .latency_slip    (latency_slip)
  );

  // ==========================================================================
  // Lane input registers and crossbar
  // ==========================================================================

  logic [319:0] xbar_data;
  logic [7:0]   xbar_valid;

  lane_xbar u_lane_xbar (
    .clk        (core_clk),
    .rst        (rst),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .sel        (xbar_sel),
    .xbar_data  (xbar_data),
    .xbar_valid (xbar_valid)
  );

  // ==========================================================================
  // Lane groups
  // ==========================================================================

  logic [263:0] blk_data;
  logic [3:0]   blk_valid;
  logic [7:0]   blk_port;
  logic [1:0]   blk_ready;

  assign blk_ready = {blk1_ready, blk0_ready};

  for (genvar group = 0; group < 2; group++) begin : g_group
    pcs_group #(
      .ENGINES (LOCK_ENGINES / 2)
    ) u_group (
      .clk             (core_clk),
      .rst             (group_rst[group]),
      .test_enable     (scan_en),
      .mode            (mode[2*group +: 2]),
      .port_10g        (port_10g[4*group +: 4]),
      .marker_interval (marker_interval),
      .lane_data       (xbar_data[160*group +: 160]),
      .lane_valid      (xbar_valid[4*group +: 4]),
      .blk_data        (blk_data[132*group +: 132]),
      .blk_valid       (blk_valid[2*group +: 2]),
      .blk_port        (blk_port[4*group +: 4]),
      .blk_ready       (blk_ready[group]),
      .sh_error        (sh_error[group]),
      .marker_error    (marker_error[group]),
      .bip_error       (bip_error[20*group +: 20]),
      .deskew_overflow (deskew_overflow[group]),
      .rm_overflow     (rm_overflow[4*group +: 4]),
      .idle_inserted   (idle_inserted[4*group +: 4]),
      .idle_deleted    (idle_deleted[4*group +: 4]),
      .block_lock      (block_lock[20*group +: 20]),
      .am_lock         (am_lock[20*group +: 20]),
      .slot_lane       (slot_lane[100*group +: 100]),
      .port_up         (port_up[4*group +: 4]),
      .latency_slip    (latency_slip[8*group +: 8])
    );
  end

  assign blk0_data  = blk_data[131:0];
  assign blk0_valid = blk_valid[1:0];
  assign blk0_port  = blk_port[3:0];
  assign blk1_data  = blk_data[263:132];
  assign blk1_valid = blk_valid[3:2];
  assign blk1_port  = blk_port[7:4];

endmodule
