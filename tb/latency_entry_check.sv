// ----------------------------------------------------------------------------
// latency_entry_check.sv
// Queue entry at the observation point against the specification
// ----------------------------------------------------------------------------

// Bound into the testbench by the project's own check, never by sign-off, because it looks
// inside the design at the rate-match queue.
module latency_entry_check;

  // Constants of the specification and of the testbench's line model
  localparam longint ENTRY_CYCLES = 12;
  localparam longint QUAD_WAIT    = 3;
  localparam int     MODE_QUAD    = 2;
  localparam longint EXPECT_DEPTH = 4096;
  localparam longint ROUND_DEPTH  = 256;
  localparam int     HISTOGRAM    = 8;

  longint compared;
  longint late     [HISTOGRAM];
  longint early;
  longint failures;

  // Presence of one block in a queue of group g
  function automatic void compare(input int g, input logic [65:0] block, input int p);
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
    difference = waveney_pcs_tb.cycle - expected;
    compared = compared + 1;
    if (difference < 0)
      early = early + 1;
    else
      late[(difference < HISTOGRAM) ? int'(difference) : HISTOGRAM - 1] += 1;
    if (difference != 0) begin
      failures = failures + 1;
      if (failures <= 10)
        $display("ENTRY cycle %0d group %0d port %0d lane %0d round %0d: entered %0d cycles after the specification's entry",
                 waveney_pcs_tb.cycle, g, p, lane, index, difference);
    end
  endfunction

  // Entries written into each port's queue, oldest first, in the order in which they become
  // present. Bit 66 marks an inserted idle or an error block. A block is recorded as it was
  // received from the descrambler two cycles before its write, so that a block that half-block
  // alignment re-encodes is known by the later of its two received blocks.
  logic [66:0]  written  [2][4][$];
  logic [131:0] received [2][2];

  task automatic write(input int g, input int p, input logic [1:0] count, input logic [3:0][1:0] items,
                       input logic [131:0] blocks);
    for (int j = 0; j < int'(count); j++)
      if (items[j][1])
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
        compare(g, entry[65:0], (waveney_pcs_tb.group_mode[g] == MODE_QUAD) ? p : 0);
    end
  endtask

  initial begin
    compared = 0;
    early = 0;
    failures = 0;
    for (int n = 0; n < HISTOGRAM; n++)
      late[n] = 0;
  end

  // Writes before presence, because an entry can become present in the cycle of its write
  `define ENTRY_PORT(G, P) \
    write(G, P, waveney_pcs_tb.dut.g_group[G].u_group.u_rate_match.plan_count[P], \
          waveney_pcs_tb.dut.g_group[G].u_group.u_rate_match.plan_items[P], \
          received[G][1]); \
    present(G, P, waveney_pcs_tb.dut.g_group[G].u_group.u_rate_match.port_logic[P].present_items);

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

  final begin
    $display("ENTRY %0d blocks compared, %0d early, 0 to 3 cycles late: %0d %0d %0d %0d, later %0d",
             compared, early, late[0], late[1], late[2], late[3], late[4] + late[5] + late[6] + late[7]);
    if (compared == 0)
      $display("ENTRY CHECK FAIL no block compared");
    else if (failures != 0)
      $display("ENTRY CHECK FAIL %0d blocks outside the specification's entry", failures);
    else
      $display("ENTRY CHECK PASS");
  end

endmodule

bind waveney_pcs_tb latency_entry_check entry_check ();
