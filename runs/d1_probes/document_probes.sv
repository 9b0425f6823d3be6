// ----------------------------------------------------------------------------
// document_probes.sv
// Pacer, quad hand-out, lock engine and reset probes
// ----------------------------------------------------------------------------

// Bound into a copy of the testbench by d1_probes.sh, never by sign-off, because it looks inside
// the design. Each probe prints PROBE lines at the end of the run.

// Pacer of one rate-match port. Every granted slot is queued with its cycle, and every block sent
// takes the oldest, so that its lateness is the send cycle less the slot's cycle. A slot that is
// still owed at the end of its cycle is marked with its cause.
module pacer_probe #(parameter int G = 0, parameter int P = 0) (
  input logic       clk,
  input logic       rst,
  input logic       quad,
  input logic       load_ok,
  input logic       up,
  input logic [1:0] slots,
  input logic [3:0] debt,
  input logic [3:0] debt_next,
  input logic [4:0] count,
  input logic [2:0] present_items,
  input logic       refill,
  input logic       refill_next,
  input logic       leave_discard,
  input logic [1:0] sent,
  input logic [1:0] skip_use,
  input logic       gap_use,
  input logic [1:0] usable,
  input logic [1:0] want,
  input logic [4:0] skip,
  input logic [4:0] skip_next,
  input logic       gap_pending,
  input logic [2:0] wanting
);
  localparam int ORIGINS = 7;
  localparam int LATE = 12;
  string origin_name [ORIGINS] = '{"stall", "empty", "gap_end", "gap", "arbitration", "count", "other"};
  longint stamp [$];
  int     origin [$];
  longint late_hist [ORIGINS][LATE];
  longint empty_repaid, empty_restart, restart_down, restart_overflow, gap_ends, gap_split, mismatch, many_want;
  longint episode_late, episode_hist [32];
  int     in_episode;
  longint cycle;
  longint last_stall;

  always @(posedge clk) begin
    int used;
    int o;
    int need;
    logic empty_now;
    cycle++;
    if (!load_ok) last_stall = cycle;
    if (rst) begin
      stamp.delete(); origin.delete(); in_episode = 0;
    end else begin
      if (stamp.size() != int'(debt)) mismatch++;
      // slots granted this cycle
      for (int k = 0; k < int'(slots); k++) begin stamp.push_back(cycle); origin.push_back(-1); end
      empty_now = !refill && count == 0 && (slots != 0 || debt != 0) && !gap_pending && skip == 0;
      if (up && empty_now && present_items != 0) begin
        empty_repaid++;
        if (in_episode == 0) begin in_episode = 1; episode_late = 0; end
      end
      if (refill_next && !refill) begin
        if (leave_discard) restart_overflow++;
        else if (!up) restart_down++;
        else empty_restart++;
      end
      if (skip_use != 0 && skip_next == 0) begin
        gap_ends++;
        if (skip_use == 1 && usable == 2) gap_split++;
      end
      if (quad && wanting >= 3 && want != 0) many_want++;
      // skip and gap slots first, then sent blocks
      used = int'(skip_use) + int'(gap_use);
      for (int k = 0; k < used && stamp.size() > 0; k++) begin void'(stamp.pop_front()); void'(origin.pop_front()); end
      for (int k = 0; k < int'(sent) && stamp.size() > 0; k++) begin
        longint late;
        late = cycle - stamp.pop_front();
        o = origin.pop_front();
        if (o < 0) o = 0;
        if (late > 0 && o == 0) o = ORIGINS - 1;
        if (up && cycle - last_stall > 30 || o == 0)
          late_hist[o][(late < LATE) ? int'(late) : LATE - 1]++;
        if (in_episode != 0 && late > 0) episode_late++;
      end
      // owed entries of this cycle get their cause
      for (int k = 0; k < stamp.size(); k++)
        if (origin[k] < 0) begin
          if (!load_ok) origin[k] = 0;
          else if (count == 0) origin[k] = 1;
          else if (skip_use != 0 && skip_next == 0) origin[k] = 2;
          else if (gap_use || gap_pending) origin[k] = 3;
          else if (quad && want > 0 && sent < want) origin[k] = 4;
          else if (want < usable) origin[k] = 5;
          else origin[k] = 6;
        end
      // dropped or capped
      need = int'(debt_next);
      while (stamp.size() > need) begin void'(stamp.pop_front()); void'(origin.pop_front()); end
      if (in_episode != 0 && stamp.size() == 0) begin
        in_episode = 0;
        episode_hist[(episode_late < 31) ? int'(episode_late) : 31]++;
      end
    end
  end

  final begin
    string line;
    if (empty_repaid + empty_restart + restart_down + restart_overflow + gap_ends != 0 || late_hist[0][0] != 0)
    $display("PROBE pacer g%0d p%0d: empty-due repaid %0d, restarts while up %0d, down %0d, overflow %0d, gap ends %0d split %0d, quad cycles with 3+ wanting %0d, fifo mismatch %0d",
             G, P, empty_repaid, empty_restart, restart_down, restart_overflow, gap_ends, gap_split, many_want, mismatch);
    for (int o = 0; o < ORIGINS; o++) begin
      longint total;
      total = 0;
      for (int l = 0; l < LATE; l++) total += late_hist[o][l];
      if (total == 0) continue;
      line = "";
      for (int l = 0; l < LATE; l++) if (late_hist[o][l] != 0) line = {line, $sformatf(" %0d:%0d", l, late_hist[o][l])};
      $display("PROBE pacer g%0d p%0d lateness by origin %s (ready high 30+ cycles):%s", G, P, origin_name[o], line);
    end
    line = "";
    for (int l = 0; l < 32; l++) if (episode_hist[l] != 0) line = {line, $sformatf(" %0d:%0d", l, episode_hist[l])};
    if (line != "") $display("PROBE pacer g%0d p%0d late blocks per empty-due episode:%s", G, P, line);
  end
endmodule

// Quad hand-out: cycles from a hand-out to the port's next request, when the next block is
// complete two cycles after the hand-out, by the slot's word distance at that cycle
module handout_probe #(parameter int G = 0, parameter int P = 0) (
  input logic       clk,
  input logic       quad,
  input logic       request,
  input logic       granted,
  input logic       held,
  input logic       deep,
  input logic [6:0] distance
);
  longint hist [4][10];
  longint cycle, granted_at, grants_deep, cycles_deep;
  int     pending, cls;
  always @(posedge clk) begin
    cycle++;
    if (quad) begin
      if (deep) cycles_deep++;
      if (pending != 0 && request) begin
        longint s;
        s = cycle - granted_at;
        hist[cls][(s < 10) ? int'(s) : 9]++;
        pending = 0;
      end
      if (pending != 0 && cycle == granted_at + 2) begin
        if (!held) pending = 0;
        else cls = (distance <= 1) ? 0 : (distance == 2) ? 1 : (distance == 3) ? 2 : 3;
      end
      if (pending != 0 && cycle > granted_at + 12) pending = 0;
      if (granted) begin
        granted_at = cycle;
        pending = 1;
        if (deep) grants_deep++;
      end
    end
  end
  final begin
    string line;
    static string names [4] = '{"distance<=1", "distance=2", "distance=3", "distance>=4"};
    for (int c = 0; c < 4; c++) begin
      line = "";
      for (int s = 0; s < 10; s++) if (hist[c][s] != 0) line = {line, $sformatf(" %0d:%0d", s, hist[c][s])};
      if (line != "") $display("PROBE handout g%0d p%0d hand-out to next request, next block complete, %s at hand-out+2:%s", G, P, names[c], line);
    end
    if (cycles_deep != 0)
      $display("PROBE handout g%0d p%0d %0d hand-outs in %0d cycles with two blocks complete (%0.3f per cycle)", G, P, grants_deep, cycles_deep,
               real'(grants_deep) / real'(cycles_deep));
  end
endmodule

// Lock engine of slots 4 and 5: blocks counted on each slot before it leaves
module engine_probe #(parameter int G = 0) (
  input logic       clk,
  input logic [1:0] state,
  input logic [1:0] current,
  input logic       fresh,
  input logic       search_timeout,
  input logic       marker_timeout,
  input logic       lock_valid
);
  longint cycle, started, blocks_block, blocks_marker;
  logic [1:0] last_state;
  int lines;
  always @(posedge clk) begin
    cycle++;
    if (fresh && state == 2) blocks_block++;
    if (fresh && state == 3) blocks_marker++;
    if (state == 1 && last_state != 1) begin started = cycle; blocks_block = 0; blocks_marker = 0; end
    if (state == 0 && last_state != 0 && lines < 12) begin
      lines++;
      $display("PROBE engine g%0d slots 4-5: left slot %0d at cycle %0d after %0d cycles, %0d blocks before block lock, %0d after, %s",
               G, 4 + current, cycle, cycle - started, blocks_block, blocks_marker,
               lock_valid ? "locked" : "gave up or left");
    end
    last_state = state;
  end
  final $display("PROBE engine g%0d slots 4-5: state %0d on slot %0d at the end, cycle %0d, %0d cycles on it, %0d blocks before block lock",
                 G, state, 4 + current, cycle, cycle - started, blocks_block);
endmodule

// Probes of both groups
module document_probes;
  `define RM(g) waveney_pcs_tb.dut.g_group[g].u_group.u_rate_match
  `define RO(g) waveney_pcs_tb.dut.g_group[g].u_group.u_reorder
  for (genvar g = 0; g < 2; g++) begin : grp
    logic [2:0] wanting;
    assign wanting = 3'(`RM(g).want[0] != 0) + 3'(`RM(g).want[1] != 0) + 3'(`RM(g).want[2] != 0) + 3'(`RM(g).want[3] != 0);
    for (genvar p = 0; p < 4; p++) begin : port
      pacer_probe #(.G(g), .P(p)) u (
        .clk (waveney_pcs_tb.core_clk), .rst (`RM(g).rst), .quad (`RM(g).quad), .load_ok (`RM(g).load_ok),
        .up (`RM(g).quad ? `RM(g).port_up[p] : `RM(g).port_up[0]),
        .slots (`RM(g).port_logic[p].slots), .debt (`RM(g).port_logic[p].debt), .debt_next (`RM(g).port_logic[p].debt_next),
        .count (`RM(g).port_logic[p].count), .present_items (`RM(g).port_logic[p].present_items),
        .refill (`RM(g).port_logic[p].refill), .refill_next (`RM(g).port_logic[p].refill_next),
        .leave_discard (`RM(g).port_logic[p].leave_discard), .sent (`RM(g).port_logic[p].sent),
        .skip_use (`RM(g).port_logic[p].skip_use), .gap_use (`RM(g).port_logic[p].gap_use),
        .usable (`RM(g).port_logic[p].usable), .want (`RM(g).want[p]), .skip (`RM(g).port_logic[p].skip),
        .skip_next (`RM(g).port_logic[p].skip_next), .gap_pending (`RM(g).port_logic[p].gap_pending), .wanting (wanting));
      handout_probe #(.G(g), .P(p)) h (
        .clk (waveney_pcs_tb.core_clk), .quad (`RO(g).quad), .request (`RO(g).request[p]),
        .granted (`RO(g).request[p] && (`RO(g).first_grant[p] || `RO(g).second_grant[p])),
        .held (`RO(g).held[5*p]), .deep (`RO(g).deep[5*p]),
        .distance (waveney_pcs_tb.dut.g_group[g].u_group.g_bank[p].u_bank.slots[p].distance));
    end
    engine_probe #(.G(g)) e (
      .clk (waveney_pcs_tb.core_clk), .state (waveney_pcs_tb.dut.g_group[g].u_group.g_engine[2].u_engine.state),
      .current (waveney_pcs_tb.dut.g_group[g].u_group.g_engine[2].u_engine.current),
      .fresh (waveney_pcs_tb.dut.g_group[g].u_group.g_engine[2].u_engine.fresh),
      .search_timeout (waveney_pcs_tb.dut.g_group[g].u_group.g_engine[2].u_engine.search_timeout),
      .marker_timeout (waveney_pcs_tb.dut.g_group[g].u_group.g_engine[2].u_engine.marker_timeout),
      .lock_valid (waveney_pcs_tb.dut.g_group[g].u_group.g_engine[2].u_engine.lock_valid));
  end

  // Core reset: rising core_clk edges from the fall of core_rst_n to the edge whose sampled
  // group reset clears blk*_valid, and valids seen high after that edge while in reset
  longint edges;
  int     armed;
  int     cleared;
  longint reset_hist [12];
  longint high_after;
  longint falls;
  always @(negedge waveney_pcs_tb.core_rst_n) begin armed = 1; edges = 0; cleared = 0; falls++; end
  always @(posedge waveney_pcs_tb.core_rst_n) begin armed = 0; cleared = 0; end
  always @(posedge waveney_pcs_tb.core_clk) begin
    if (armed != 0 && cleared == 0) begin
      edges++;
      if (waveney_pcs_tb.dut.g_group[0].u_group.u_out.rst && waveney_pcs_tb.dut.g_group[1].u_group.u_out.rst) begin
        reset_hist[(edges < 12) ? int'(edges) : 11]++;
        cleared = 1;
      end
    end
  end
  always @(negedge waveney_pcs_tb.core_clk)
    if (cleared != 0 && (waveney_pcs_tb.blk0_valid != 0 || waveney_pcs_tb.blk1_valid != 0)) high_after++;
  final begin
    $display("PROBE reset: %0d falls of core_rst_n, %0d negedges with a valid high after the clearing edge", falls, high_after);
    for (int k = 0; k < 12; k++)
      if (reset_hist[k] != 0)
        $display("PROBE reset: both groups' output stage in reset at rising edge %0d after core_rst_n fell, %0d times", k, reset_hist[k]);
  end
endmodule

bind waveney_pcs_tb document_probes probes ();
