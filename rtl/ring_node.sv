// ----------------------------------------------------------------------------
// ring_node.sv
// Register ring node and ring side of the crossing
// ----------------------------------------------------------------------------

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // reset handshake with the core
  input  logic        core_in_reset,
  output logic        core_reset_ack,
  output logic        ring_in_reset,
  input  logic        ring_reset_ack,
  output logic        ring_ready,

  // ring
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  // crossing to the core
  output logic        req_toggle,
  output logic        req_op,
  output logic [9:0]  req_addr,
  output logic [31:0] req_data,
  input  logic        ack_toggle,
  input  logic [31:0] rsp_data,
  input  logic        rsp_error
);

  // ==========================================================================
  // Word fields
  // ==========================================================================

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_OK    = 2'b10;
  localparam logic [1:0] OP_ERROR = 2'b11;

  logic        rst;
  logic        core_reset_seen;
  logic        ring_reset_acked;
  logic        ring_reset_acked_q;
  logic        reset_pending;
  logic        handshake_start;
  logic        hold;
  logic        ack_sync;

  logic [1:0]  in_op;
  logic [3:0]  in_hop;
  logic [9:0]  in_addr;
  logic        in_request;
  logic        in_for_node;
  logic [47:0] in_forward_word;
  logic [47:0] in_error_word;

  logic        idle;
  logic        accept;
  logic        refuse;
  logic        reply_ready;

  logic        waiting;
  logic        reply_full;
  logic        reply_error;
  logic [31:0] reply_data;
  logic [47:0] reply_word;

  // ==========================================================================
  // Resets and synchronizers
  // ==========================================================================

  // words forwarded from the 4th edge with ring_rst_n high
  reset_sync u_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (rst)
  );

  sync_cell u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_in_reset),
    .q   (core_reset_seen)
  );

  sync_cell u_ring_reset_ack_sync (
    .clk (ring_clk),
    .d   (ring_reset_ack),
    .q   (ring_reset_acked)
  );

  sync_cell u_ack_sync (
    .clk (ring_clk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  // ==========================================================================
  // Reset handshake
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    core_reset_ack <= core_reset_seen;
  end

  // A handshake starts only once the node has seen, on this edge and the
  // one before, both the core out of reset and its acknowledge low. A core
  // reset forces that acknowledge low, so a low level seen during a core
  // reset is no answer (design review case R30). core_reset_ack is
  // core_reset_seen one edge later.
  assign handshake_start = (rst | reset_pending) & ~ring_reset_acked & ~ring_reset_acked_q &
                           ~core_reset_seen & ~core_reset_ack;

  // a reset waiting for its handshake
  always_ff @(posedge ring_clk) begin
    if (handshake_start || (ring_in_reset && ring_reset_acked)) begin
      reset_pending <= 1'b0;
    end else if (rst || (core_reset_seen && ring_in_reset)) begin
      reset_pending <= 1'b1;
    end
  end

  // A core reset drops ring_in_reset, and the handshake runs again after it.
  // This also sets a known level at power-up.
  always_ff @(posedge ring_clk) begin
    if (core_reset_seen) begin
      ring_in_reset <= 1'b0;
    end else if (handshake_start) begin
      ring_in_reset <= 1'b1;
    end else if (!rst && ring_reset_acked) begin
      ring_in_reset <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_acked_q <= ring_reset_acked;
  end

  // The node takes no request until the core has dropped its acknowledge,
  // and one cycle more for the acknowledge toggle that it sent before.
  assign hold = reset_pending | ring_in_reset | ring_reset_acked | ring_reset_acked_q;

  // Tells the core that the request toggle holds a level that the node has
  // kept since its last handshake. It falls with the node's reset and rises
  // one cycle after the hold ends, and the node takes a request only while it
  // is high, so the core sees it no later than the first toggle that follows.
  // Until then the core answers every toggle change with an error, which
  // covers a joint reset, where the toggle has no known level until the
  // handshake clears it (design review case R35).
  always_ff @(posedge ring_clk) begin
    ring_ready <= ~rst & ~hold;
  end

  // ==========================================================================
  // Input decode
  // ==========================================================================

  assign in_op      = ring_in_data[47:46];
  assign in_hop     = ring_in_data[45:42];
  assign in_addr    = ring_in_data[41:32];
  assign in_request = ~in_op[1];

  assign in_for_node = ring_in_valid & in_request & (in_hop == 4'd0);

  // requests one hop nearer, replies unchanged
  always_comb begin
    in_forward_word = ring_in_data;
    if (in_request) begin
      in_forward_word[45:42] = in_hop - 4'd1;
    end
  end

  assign in_error_word = {OP_ERROR, 4'd0, in_addr, 32'd0};

  // ==========================================================================
  // Access control
  // ==========================================================================

  // idle only when the core has answered the last toggle
  assign idle = (req_toggle == ack_sync) & ~waiting & ~reply_full;

  assign accept = in_for_node & idle & ~core_reset_seen & ~hold & ~rst & ring_ready;
  assign refuse = in_for_node & ~accept;

  // reply data is qualified by the synchronized acknowledge
  assign reply_ready = waiting & (req_toggle == ack_sync);

  // ==========================================================================
  // Request toggle and held request
  // ==========================================================================

  // Cleared only while the core holds its side, where it answers every
  // toggle change with an error and runs nothing
  always_ff @(posedge ring_clk) begin
    if (ring_in_reset && ring_reset_acked) begin
      req_toggle <= 1'b0;
    end else if (accept) begin
      req_toggle <= ~req_toggle;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      req_op   <= in_op == OP_WRITE;
      req_addr <= in_addr;
      req_data <= ring_in_data[31:0];
    end
  end

  // ==========================================================================
  // Reply register
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else if (accept) begin
      waiting <= 1'b1;
    end else if (reply_ready) begin
      waiting <= 1'b0;
    end
  end

  // a reply waits here for a cycle without an incoming word
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      reply_full <= 1'b0;
    end else if (reply_ready) begin
      reply_full <= 1'b1;
    end else if (!ring_in_valid) begin
      reply_full <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reply_ready) begin
      reply_error <= rsp_error;
      reply_data  <= rsp_data;
    end
  end

  // the held address stays until the reply has left
  assign reply_word = {reply_error ? OP_ERROR : OP_OK, 4'd0, req_addr, reply_data};

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= (ring_in_valid & ~accept) | reply_full;
    end
  end

  // passing word first, then the refusal in the request's place, then the reply
  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && !in_for_node) begin
      ring_out_data <= in_forward_word;
    end else if (refuse) begin
      ring_out_data <= in_error_word;
    end else if (reply_full) begin
      ring_out_data <= reply_word;
    end
  end

endmodule
