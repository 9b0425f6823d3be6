// ----------------------------------------------------------------------------
// latency_entry_check.sv
// Queue entry at the observation point against the specification
// ----------------------------------------------------------------------------

// Bound into the testbench by the project's own check, never by sign-off, because it looks
// inside the design at the rate-match queue.
//
// The comparison with LATENCY_SLIPS was seen to fail on a bad input: a copy of reg_file.sv
// with the counter's event tied to 0 gave LATENCY_SLIPS[0] = 0 against 5 late entries in
// group 0 of run slips and LATENCY_SLIPS[3] = 0 against 5 in group 1, while run quad, which
// keeps to the lane pattern, still passed.
//
// LATENCY_SLIPS counts a late block where the reorder hands it to the queue, so a block that
// an overflow discards or that rate matching deletes is timed where the queue is offered it,
// as if it had been written, and counted with the entries.
module latency_entry_check;

  // Constants of the specification and of the testbench's line model
  localparam longint ENTRY_CYCLES = 12;
  localparam longint QUAD_WAIT    = 3;
  localparam int     MODE_QUAD    = 2;
  localparam longint EXPECT_DEPTH = 4096;
  localparam longint ROUND_DEPTH  = 256;
  localparam int     HISTOGRAM    = 8;

  longint compared;
  longint unwritten;
  longint late     [HISTOGRAM];
  longint early;
  longint failures;
  longint mismatches;

  // Late entries per port since the last core reset or write of the port's LATENCY_SLIPS
  longint slipped  [2][4];

  // Presence of one block in a queue of group g at cycle now
  function automatic void compare(input int g, input logic [65:0] block, input int p, input longint now);
    int     tx;
    int     port;
    int     slot;
    int     lane;
    int     place;
    int     ring;
    longint seq;
    longint index;
    longint completed;
    longint expected;
    longint difference;
    tx = waveney_pcs_tb.check_source_tx[g][p];
    port = waveney_pcs_tb.check_source_port[g][p];
    if (block[1:0] == 2'b10)
      seq = longint'(block[33:2]);
    else if (block[1:0] == 2'b01 && block[9:2] == 8'h78)
      seq = longint'(block[41:10]);
    else
      return;
    slot = int'(seq % EXPECT_DEPTH);
    if (waveney_pcs_tb.expect_seq[tx][port][slot] != seq || waveney_pcs_tb.expect_block[tx][port][slot] != block)
      return;
    lane = waveney_pcs_tb.expect_lane[tx][port][slot];
    index = waveney_pcs_tb.expect_index[tx][port][slot];
    ring = int'(index % ROUND_DEPTH);

    // the word that completes the round, and the block's place in it
    completed = -1;
    place = 0;
    if (waveney_pcs_tb.group_mode[g] == MODE_QUAD) begin
      if (waveney_pcs_tb.line_tag[tx][lane][ring] != index)
        return;
      completed = waveney_pcs_tb.line_lastbit[tx][lane][ring];
    end else begin
      place = lane;
      for (int other = 0; other < waveney_pcs_tb.tx_lanes[tx]; other++) begin
        if (waveney_pcs_tb.line_tag[tx][other][ring] != index || waveney_pcs_tb.line_lastbit[tx][other][ring] < 0)
          return;
        if (waveney_pcs_tb.line_lastbit[tx][other][ring] > completed)
          completed = waveney_pcs_tb.line_lastbit[tx][other][ring];
      end
    end
    if (completed < 0)
      return;

    // A single-lane port's block is present after the largest arbitration wait
    expected = completed + ENTRY_CYCLES + longint'(place / 2);
    if (waveney_pcs_tb.group_mode[g] == MODE_QUAD)
      expected = expected + QUAD_WAIT;
    difference = now - expected;
    compared = compared + 1;
    if (difference < 0)
      early = early + 1;
    else
      late[(difference < HISTOGRAM) ? int'(difference) : HISTOGRAM - 1] += 1;

    // A late block is the design's to count; an early one breaks the specification
    if (difference > 0)
      slipped[g][p] = slipped[g][p] + 1;
    if (difference < 0) begin
      failures = failures + 1;
      if (failures <= 10)
        $display("ENTRY cycle %0d group %0d port %0d lane %0d round %0d: entered %0d cycles before the specification's entry",
                 now, g, p, lane, index, -difference);
    end
  endfunction

  // Entries written into each port's queue, oldest first, in the order in which they become
  // present. Bit 66 marks an inserted idle or an error block. A block is recorded as it was
  // received from the descrambler two cycles before its write, so that a block that half-block
  // alignment re-encodes is known by the later of its two received blocks.
  logic [66:0]  written  [2][4][$];
  logic [131:0] received [2][2];

  // Items 0 and 1 are received blocks; constants and completed terminates are not compared
  task automatic write(input int g, input int p, input logic [1:0] count, input logic [3:0][2:0] items,
                       input logic [131:0] blocks);
    for (int j = 0; j < int'(count); j++)
      if (items[j] > 3'd1)
        written[g][p].push_back({1'b1, 66'd0});
      else
        written[g][p].push_back({1'b0, blocks[66 * int'(items[j][0]) +: 66]});
  endtask

  task automatic present(input int g, input int p, input logic [2:0] count);
    logic [66:0] entry;
    for (int j = 0; j < int'(count); j++) begin
      if (written[g][p].size() == 0) begin
        failures = failures + 1;
        $display("ENTRY cycle %0d group %0d port %0d: an entry became present that was never written",
                 waveney_pcs_tb.cycle, g, p);
        return;
      end
      entry = written[g][p].pop_front();
      if (!entry[66] && waveney_pcs_tb.latency_enable[g] != 0)
        compare(g, entry[65:0], (waveney_pcs_tb.group_mode[g] == MODE_QUAD) ? p : 0, waveney_pcs_tb.cycle);
    end
  endtask

  // Blocks offered to port p that its write plan leaves out: discarded after an overflow or
  // deleted by rate matching. Each would have become present after the port's delay.
  task automatic offer(input int g, input int p, input logic [1:0] valid, input logic [1:0] ports [2],
                       input logic [1:0] count, input logic [3:0][2:0] items, input logic [1:0] delay,
                       input logic [131:0] blocks);
    logic [1:0] kept;
    longint     counted;
    kept = 2'b00;
    for (int j = 0; j < int'(count); j++)
      if (items[j] <= 3'd1)
        kept[items[j][0]] = 1'b1;
    for (int i = 0; i < 2; i++)
      if (valid[i] && int'(ports[i]) == p && !kept[i] && waveney_pcs_tb.latency_enable[g] != 0) begin
        counted = compared;
        compare(g, blocks[66 * i +: 66], (waveney_pcs_tb.group_mode[g] == MODE_QUAD) ? p : 0,
                waveney_pcs_tb.cycle + longint'(delay));
        unwritten = unwritten + compared - counted;
      end
  endtask

  initial begin
    compared = 0;
    unwritten = 0;
    early = 0;
    failures = 0;
    mismatches = 0;
    for (int g = 0; g < 2; g++)
      for (int p = 0; p < 4; p++)
        slipped[g][p] = 0;
    for (int n = 0; n < HISTOGRAM; n++)
      late[n] = 0;
  end

  // Writes before presence, because an entry can become present in the cycle of its write
  `define ENTRY_PORT(G, P) \
    offer(G, P, waveney_pcs_tb.dut.g_group[G].u_group.u_rate_match.stage_valid, \
          waveney_pcs_tb.dut.g_group[G].u_group.u_rate_match.stage_port, \
          waveney_pcs_tb.dut.g_group[G].u_group.u_rate_match.plan_count[P], \
          waveney_pcs_tb.dut.g_group[G].u_group.u_rate_match.plan_items[P], \
          waveney_pcs_tb.dut.g_group[G].u_group.u_rate_match.port_logic[P].delay, \
          received[G][1]); \
    write(G, P, waveney_pcs_tb.dut.g_group[G].u_group.u_rate_match.plan_count[P], \
          waveney_pcs_tb.dut.g_group[G].u_group.u_rate_match.plan_items[P], \
          received[G][1]); \
    present(G, P, waveney_pcs_tb.dut.g_group[G].u_group.u_rate_match.port_logic[P].present_items);

  // Counts restart where the counters do: at a core reset and at a write of the port's register
  `define SLIP_CLEAR(G) \
    for (int p = 0; p < 4; p++) \
      if (waveney_pcs_tb.dut.u_reg_file.g_group[G].slip_clear[p]) \
        slipped[G][p] = 0;

  always @(negedge waveney_pcs_tb.core_clk) begin
    if (waveney_pcs_tb.core_rst_n == 1'b0)
      for (int g = 0; g < 2; g++)
        for (int p = 0; p < 4; p++)
          slipped[g][p] = 0;
    `SLIP_CLEAR(0)
    `SLIP_CLEAR(1)
  end

  `undef SLIP_CLEAR

  always @(negedge waveney_pcs_tb.core_clk) begin
    if (waveney_pcs_tb.dut.g_group[0].u_group.rst)
      for (int p = 0; p < 4; p++)
        written[0][p].delete();
    else begin
      `ENTRY_PORT(0, 0)
      `ENTRY_PORT(0, 1)
      `ENTRY_PORT(0, 2)
      `ENTRY_PORT(0, 3)
    end
    if (waveney_pcs_tb.dut.g_group[1].u_group.rst)
      for (int p = 0; p < 4; p++)
        written[1][p].delete();
    else begin
      `ENTRY_PORT(1, 0)
      `ENTRY_PORT(1, 1)
      `ENTRY_PORT(1, 2)
      `ENTRY_PORT(1, 3)
    end
    for (int g = 0; g < 2; g++)
      received[g][1] = received[g][0];
    received[0][0] = waveney_pcs_tb.dut.g_group[0].u_group.u_rate_match.in_block;
    received[1][0] = waveney_pcs_tb.dut.g_group[1].u_group.u_rate_match.in_block;
  end

  `undef ENTRY_PORT

  // Each LATENCY_SLIPS[p] against the late entries counted here
  function automatic longint counter_value(input int g, input int p);
    if (g == 0)
      return longint'(waveney_pcs_tb.dut.u_reg_file.g_group[0].slips[p]);
    return longint'(waveney_pcs_tb.dut.u_reg_file.g_group[1].slips[p]);
  endfunction

  final begin
    $display("ENTRY %0d blocks compared (%0d discarded or deleted), %0d early, 0 to 3 cycles late: %0d %0d %0d %0d, later %0d",
             compared, unwritten, early, late[0], late[1], late[2], late[3], late[4] + late[5] + late[6] + late[7]);
    for (int g = 0; g < 2; g++)
      for (int p = 0; p < 4; p++) begin
        if (slipped[g][p] != 0 || counter_value(g, p) != 0)
          $display("ENTRY group %0d port %0d: %0d late entries, LATENCY_SLIPS %0d", g, p, slipped[g][p],
                   counter_value(g, p));
        if (slipped[g][p] != counter_value(g, p)) begin
          mismatches = mismatches + 1;
          $display("ENTRY CHECK FAIL group %0d LATENCY_SLIPS[%0d] = %0d, %0d late entries", g, p, counter_value(g, p),
                   slipped[g][p]);
        end
      end
    if (compared == 0)
      $display("ENTRY CHECK FAIL no block compared");
    else if (failures != 0)
      $display("ENTRY CHECK FAIL %0d blocks before the specification's entry", failures);
    else if (mismatches != 0)
      $display("ENTRY CHECK FAIL %0d counters differ from the late entries", mismatches);
    else
      $display("ENTRY CHECK PASS");
  end

endmodule

bind waveney_pcs_tb latency_entry_check entry_check ();
