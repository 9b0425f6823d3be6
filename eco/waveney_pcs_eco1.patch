diff --git a/rtl/deskew_bank.sv b/rtl/deskew_bank.sv
index ab43a6f..4fc6aaa 100644
--- a/rtl/deskew_bank.sv
+++ b/rtl/deskew_bank.sv
@@ -27,6 +27,8 @@ module deskew_bank
   output logic [515:0] window,
   output logic [23:0]  offset,
   output logic [3:0]   avail,
+  output logic [3:0]   complete_before,
+  output logic [3:0]   third_complete,
   output logic [3:0]   held,
   output logic [3:0]   deep,
   output logic [3:0]   overflow,
@@ -44,6 +46,7 @@ module deskew_bank
   localparam logic [12:0] DEEP_100G    = 13'd1320;
   localparam logic [12:0] DEEP_40G     = 13'd2640;
   localparam logic [12:0] DEEP_QUAD    = 13'd131;
+  localparam logic [12:0] THIRD_QUAD   = 13'd197;
   localparam logic [6:0]  SPAN_100G    = 7'd32;
   localparam logic [6:0]  SPAN_SINGLE  = 7'd126;
 
@@ -400,6 +403,37 @@ module deskew_bank
       end
     end
 
+    // Head block complete before this cycle's write
+    // The reorder compares a round start with the cycle before it. The flag
+    // leaves the step out of the fill, so that after a consume it tells
+    // whether the next block was already complete in the consume cycle.
+    logic complete_prior;
+
+    always_ff @(posedge bank_clk) begin
+      if (rst) begin
+        complete_prior <= 1'b0;
+      end else begin
+        complete_prior <= fill_above(fill_base, 6'd0, BLOCK - 13'd1) && !fill_wraps;
+      end
+    end
+
+    // Third block complete, for the reorder's wait of single-lane blocks
+    if (EXTENDED) begin : third_flag
+      logic third;
+
+      always_ff @(posedge bank_clk) begin
+        if (rst) begin
+          third <= 1'b0;
+        end else begin
+          third <= !fill_wraps && fill_above(fill_base, step[i], THIRD_QUAD);
+        end
+      end
+
+      assign third_complete[i] = third;
+    end else begin : third_unused
+      assign third_complete[i] = 1'b0;
+    end
+
     // Macro read request, lowest missing word first
     always_comb begin
       wanted = {EXTENDED || start == 6'd63, 2'b11};
@@ -425,6 +459,7 @@ module deskew_bank
     assign offset[6*i +: 6]     = start;
     assign avail[i]             = complete && !lost && (!EXTENDED || !quad || ready);
     assign held[i]              = complete;
+    assign complete_before[i]   = complete_prior;
     assign deep[i]              = deep_flag;
     assign overflow[i]          = lost;
   end
diff --git a/rtl/pcs_group.sv b/rtl/pcs_group.sv
index 738ac7d..0c46b40 100644
--- a/rtl/pcs_group.sv
+++ b/rtl/pcs_group.sv
@@ -35,7 +35,8 @@ module pcs_group
   output logic [19:0]   block_lock,
   output logic [19:0]   am_lock,
   output logic [99:0]   slot_lane,
-  output logic [3:0]    port_up
+  output logic [3:0]    port_up,
+  output logic [7:0]    latency_slip
 );
 
   // ==========================================================================
@@ -89,6 +90,8 @@ module pcs_group
   logic [2579:0]   window;
   logic [119:0]    offset;
   logic [19:0]     avail;
+  logic [19:0]     complete_before;
+  logic [19:0]     third_complete;
   logic [19:0]     held;
   logic [19:0]     deep;
   logic [19:0]     overflow;
@@ -102,25 +105,27 @@ module pcs_group
     deskew_bank #(
       .BANK_INDEX (bank)
     ) u_bank (
-      .clk         (group_clk),
-      .rst         (rst),
-      .test_enable (test_enable),
-      .mode        (mode),
-      .in_valid    (slot_valid[4*bank +: 4]),
-      .in_data     (slot_data[160*bank +: 160]),
-      .tap_valid   (tap_valid[4*bank +: 4]),
-      .tap_data    (tap_data[160*bank +: 160]),
-      .tap_wide    (slot_wide[4*bank +: 4]),
-      .tap_addr    (slot_addr[52*bank +: 52]),
-      .load        (load[4*bank +: 4]),
-      .load_addr   (load_addr[52*bank +: 52]),
-      .consume     (consume[4*bank +: 4]),
-      .window      (window[516*bank +: 516]),
-      .offset      (offset[24*bank +: 24]),
-      .avail       (avail[4*bank +: 4]),
-      .held        (held[4*bank +: 4]),
-      .deep        (deep[4*bank +: 4]),
-      .overflow    (overflow[4*bank +: 4])
+      .clk             (group_clk),
+      .rst             (rst),
+      .test_enable     (test_enable),
+      .mode            (mode),
+      .in_valid        (slot_valid[4*bank +: 4]),
+      .in_data         (slot_data[160*bank +: 160]),
+      .tap_valid       (tap_valid[4*bank +: 4]),
+      .tap_data        (tap_data[160*bank +: 160]),
+      .tap_wide        (slot_wide[4*bank +: 4]),
+      .tap_addr        (slot_addr[52*bank +: 52]),
+      .load            (load[4*bank +: 4]),
+      .load_addr       (load_addr[52*bank +: 52]),
+      .consume         (consume[4*bank +: 4]),
+      .window          (window[516*bank +: 516]),
+      .offset          (offset[24*bank +: 24]),
+      .avail           (avail[4*bank +: 4]),
+      .complete_before (complete_before[4*bank +: 4]),
+      .third_complete  (third_complete[4*bank +: 4]),
+      .held            (held[4*bank +: 4]),
+      .deep            (deep[4*bank +: 4]),
+      .overflow        (overflow[4*bank +: 4])
     );
   end
 
@@ -210,6 +215,8 @@ module pcs_group
     .window          (window),
     .offset          (offset),
     .avail           (avail),
+    .complete_before (complete_before),
+    .third_complete  (third_complete),
     .held            (held),
     .deep            (deep),
     .overflow        (overflow),
@@ -226,7 +233,8 @@ module pcs_group
     .block_lock      (block_lock),
     .am_lock         (am_lock),
     .slot_lane       (slot_lane),
-    .deskew_overflow (deskew_overflow)
+    .deskew_overflow (deskew_overflow),
+    .slip            (latency_slip)
   );
 
   // ==========================================================================
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index b9e7b76..d3cc6f1 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -31,6 +31,7 @@ module reg_file (
   input  logic [7:0]   rm_overflow,
   input  logic [7:0]   idle_inserted,
   input  logic [7:0]   idle_deleted,
+  input  logic [15:0]  latency_slip,
 
   // status, per group
   input  logic [39:0]  block_lock,
@@ -67,7 +68,8 @@ module reg_file (
   localparam logic [5:0]  ADDR_AM_LOCK    = 6'h04;
   localparam logic [5:0]  ADDR_COUNTERS   = 6'h05;
   localparam logic [5:0]  ADDR_SLOT_LANE  = 6'h28;
-  localparam logic [5:0]  ADDR_GROUP_LAST = 6'h3B;
+  localparam logic [5:0]  ADDR_LANE_LAST  = 6'h3B;
+  localparam logic [5:0]  ADDR_SLIPS      = 6'h3C;
 
   localparam int          COUNTERS        = 35;
   localparam logic [4:0]  RESTART_CYCLES  = 5'd16;
@@ -204,7 +206,6 @@ module reg_file (
   logic       global_hit;
   logic [1:0] group_hit;
   logic       global_mapped;
-  logic       group_mapped;
   logic       global_readonly;
   logic       group_readonly;
   logic       access_error;
@@ -215,17 +216,17 @@ module reg_file (
   assign group_hit[0]  = capture_addr[9:6] == 4'd1;
   assign group_hit[1]  = capture_addr[9:6] == 4'd2;
 
+  // Every group offset is mapped, LATENCY_SLIPS taking the last four
   assign global_mapped   = offset <= ADDR_SCRATCH;
   assign global_readonly = offset == ADDR_ID;
-  assign group_mapped    = offset <= ADDR_GROUP_LAST;
-  assign group_readonly  = (offset >= ADDR_STATUS && offset <= ADDR_AM_LOCK) || offset >= ADDR_SLOT_LANE;
+  assign group_readonly  = (offset >= ADDR_STATUS && offset <= ADDR_AM_LOCK) || (offset >= ADDR_SLOT_LANE && offset <= ADDR_LANE_LAST);
 
   always_comb begin
     access_error = 1'b1;
     if (global_hit) begin
       access_error = ~global_mapped | (capture_write & global_readonly);
     end else if (group_hit != 2'b00) begin
-      access_error = ~group_mapped | (capture_write & group_readonly);
+      access_error = capture_write & group_readonly;
     end
   end
 
@@ -296,6 +297,10 @@ module reg_file (
     logic [4:0]                restart_count;
     logic [4:0]                restart_next;
     logic [63:0][19:0]         word;
+    logic [3:0]                slip_hit_q;
+    logic [3:0][1:0]           slip_q;
+    logic [3:0]                slip_clear;
+    logic [3:0][15:0]          slips;
 
     always_ff @(posedge core_clk) begin
       ctrl_hit_q <= capture_write & group_hit[g] & (offset == ADDR_CTRL);
@@ -363,6 +368,41 @@ module reg_file (
       end
     end
 
+    // Late blocks per port, up to two in a cycle
+    always_ff @(posedge core_clk) begin
+      for (int p = 0; p < 4; p++) begin
+        slip_hit_q[p] <= capture_write & group_hit[g] & (offset == ADDR_SLIPS + 6'(p));
+      end
+    end
+
+    always_ff @(posedge core_clk) begin
+      if (rst) begin
+        slip_q <= '0;
+      end else begin
+        slip_q <= latency_slip[8*g +: 8];
+      end
+    end
+
+    // Saturating like the others, and both blocks of a cycle count at once
+    for (genvar p = 0; p < 4; p++) begin : g_slips
+      logic [16:0] slip_sum;
+
+      assign slip_clear[p] = execute_valid & slip_hit_q[p];
+      assign slip_sum      = {1'b0, slips[p]} + 17'(slip_q[p]);
+
+      always_ff @(posedge core_clk) begin
+        if (rst) begin
+          slips[p] <= '0;
+        end else if (slip_clear[p]) begin
+          slips[p] <= 16'(slip_q[p]);
+        end else if (slip_sum[16]) begin
+          slips[p] <= 16'hFFFF;
+        end else begin
+          slips[p] <= slip_sum[15:0];
+        end
+      end
+    end
+
     // restart on a mode, crossbar or marker interval write
     always_comb begin
       restart_next = restart_count;
@@ -400,6 +440,9 @@ module reg_file (
       for (int s = 0; s < 20; s++) begin
         word[ADDR_SLOT_LANE + 6'(s)] = {11'd0, am_lock[20*g + s], 3'd0, slot_lane[100*g + 5*s +: 5]};
       end
+      for (int p = 0; p < 4; p++) begin
+        word[ADDR_SLIPS + 6'(p)] = {4'd0, slips[p]};
+      end
     end
 
     always_ff @(posedge core_clk) begin
diff --git a/rtl/reorder.sv b/rtl/reorder.sv
index 728d51f..c0095f0 100644
--- a/rtl/reorder.sv
+++ b/rtl/reorder.sv
@@ -22,6 +22,8 @@ module reorder
   input  logic [2579:0] window,
   input  logic [119:0]  offset,
   input  logic [19:0]   avail,
+  input  logic [19:0]   complete_before,
+  input  logic [19:0]   third_complete,
   input  logic [19:0]   held,
   input  logic [19:0]   deep,
   input  logic [19:0]   overflow,
@@ -42,7 +44,8 @@ module reorder
   output logic [19:0]   block_lock,
   output logic [19:0]   am_lock,
   output logic [99:0]   slot_lane,
-  output logic          deskew_overflow
+  output logic          deskew_overflow,
+  output logic [7:0]    slip
 );
 
   // ==========================================================================
@@ -830,6 +833,119 @@ module reorder
     end
   end
 
+  // ==========================================================================
+  // Late blocks
+  // ==========================================================================
+
+  // A single-lane block is late when it leaves more than its wait w after it
+  // became complete, because rate matching makes up only D - w. The head
+  // counts can fall short of the true wait, since they follow the window and
+  // time a third waiting block only from the consume that makes it second,
+  // so the true wait is taken from the fill history instead. A round is late
+  // when every active slot held its block in the cycle before the start, as
+  // only the round spacing can then have held it. Rounds without output and
+  // the marker round count nothing.
+  logic [3:0][3:0] held_history;
+  logic [3:0][3:0] deep_history;
+  logic [3:0][3:0] third_history;
+  logic [3:0][3:0] consume_history;
+  logic [3:0][1:0] wait_now;
+  logic [3:0][1:0] consumed_since;
+  logic [3:0]      late_now;
+  logic [3:0]      wait_over;
+  logic            round_complete;
+  logic            round_late;
+  logic            start_late;
+  logic [1:0]      picked_late;
+  logic [1:0]      chosen_late;
+  logic [1:0][1:0] chosen_port;
+
+  // Fill and consumes of the wide slots, one to four cycles back
+  always_ff @(posedge clk) begin
+    for (int p = 0; p < 4; p++) begin
+      held_history[p]    <= {held_history[p][2:0], held[5*p]};
+      deep_history[p]    <= {deep_history[p][2:0], deep[5*p]};
+      third_history[p]   <= {third_history[p][2:0], third_complete[5*p]};
+      consume_history[p] <= {consume_history[p][2:0], consume[5*p]};
+    end
+  end
+
+  always_comb begin
+    for (int p = 0; p < 4; p++) begin
+      wait_now[p] = (head_age[p] > 3'(QUAD_WAIT_MAX)) ? 2'(QUAD_WAIT_MAX) : head_age[p][1:0];
+      consumed_since[p] = '0;
+      for (int j = 0; j < 4; j++) begin
+        if (2'(j) <= wait_now[p]) begin
+          consumed_since[p] = consumed_since[p] + 2'(consume_history[p][j]);
+        end
+      end
+      case (consumed_since[p])
+        2'd0:    late_now[p] = held_history[p][wait_now[p]];
+        2'd1:    late_now[p] = deep_history[p][wait_now[p]];
+        default: late_now[p] = third_history[p][wait_now[p]];
+      endcase
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    wait_over <= late_now;
+    round_complete <= &(complete_before | ~active_slot);
+  end
+
+  // The first select of a round follows its start by one cycle
+  assign start_late = (running && position == 4'd0) ? round_complete : round_late;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      round_late <= 1'b0;
+    end else begin
+      round_late <= start_late;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      picked_late <= '0;
+    end else if (quad) begin
+      picked_late <= '0;
+      for (int p = 0; p < 4; p++) begin
+        if (select_low[5*p]) begin
+          picked_late[0] <= wait_over[p];
+        end
+        if (select_high[5*p]) begin
+          picked_late[1] <= wait_over[p];
+        end
+      end
+    end else begin
+      picked_late <= {2{start_late && !select_marker}};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      chosen_late <= '0;
+    end else begin
+      chosen_late <= picked_late;
+    end
+  end
+
+  always_comb begin
+    for (int k = 0; k < 2; k++) begin
+      chosen_port[k] = quad ? chosen_lane[5*k +: 2] : 2'd0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      slip <= '0;
+    end else begin
+      for (int p = 0; p < 4; p++) begin
+        slip[2*p +: 2] <= 2'(chosen_valid[0] && chosen_late[0] && chosen_port[0] == 2'(p))
+                        + 2'(chosen_valid[1] && chosen_late[1] && chosen_port[1] == 2'(p));
+      end
+    end
+  end
+
   // ==========================================================================
   // Port status
   // ==========================================================================
diff --git a/rtl/waveney_pcs.sv b/rtl/waveney_pcs.sv
index 1a33301..893fef4 100644
--- a/rtl/waveney_pcs.sv
+++ b/rtl/waveney_pcs.sv
@@ -94,6 +94,7 @@ module waveney_pcs
   logic [39:0]  am_lock;
   logic [199:0] slot_lane;
   logic [7:0]   port_up;
+  logic [15:0]  latency_slip;
 
   reg_file u_reg_file (
     .core_clk        (core_clk),
@@ -126,7 +127,8 @@ module waveney_pcs
     .block_lock      (block_lock),
     .am_lock         (am_lock),
     .slot_lane       (slot_lane),
-    .port_up         (port_up)
+    .port_up         (port_up),
+    .latency_slip    (latency_slip)
   );
 
   // ==========================================================================
@@ -183,7 +185,8 @@ module waveney_pcs
       .block_lock      (block_lock[20*group +: 20]),
       .am_lock         (am_lock[20*group +: 20]),
       .slot_lane       (slot_lane[100*group +: 100]),
-      .port_up         (port_up[4*group +: 4])
+      .port_up         (port_up[4*group +: 4]),
+      .latency_slip    (latency_slip[8*group +: 8])
     );
   end
 
