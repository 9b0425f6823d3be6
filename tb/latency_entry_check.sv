// ----------------------------------------------------------------------------
// latency_entry_check.sv
// Queue entry at the observation point against the specification
// ----------------------------------------------------------------------------

// Bound into the testbench by the project's own check, never by sign-off, because it looks
// inside the design at the descrambler's output.
module latency_entry_check;

  // Constants of the specification and of the testbench's line model
  localparam longint ENTRY_CYCLES = 10;
  localparam int     MODE_QUAD    = 2;
  localparam longint EXPECT_DEPTH = 4096;
  localparam longint ROUND_DEPTH  = 256;
  localparam int     HISTOGRAM    = 8;

  longint compared;
  longint late     [HISTOGRAM];
  longint early;
  longint failures;

  // Entry of one block taken from the descrambler of group g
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
    int     allowed;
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

    // A single-lane port may wait one cycle for an output position
    expected = completed + ENTRY_CYCLES + longint'(place / 2);
    difference = waveney_pcs_tb.cycle - expected;
    allowed = (waveney_pcs_tb.group_mode[g] == MODE_QUAD) ? 1 : 0;
    compared = compared + 1;
    if (difference < 0)
      early = early + 1;
    else
      late[(difference < HISTOGRAM) ? int'(difference) : HISTOGRAM - 1] += 1;
    if (difference < 0 || difference > longint'(allowed)) begin
      failures = failures + 1;
      if (failures <= 10)
        $display("ENTRY cycle %0d group %0d port %0d lane %0d round %0d: entered %0d cycles after the specification's entry",
                 waveney_pcs_tb.cycle, g, p, lane, index, difference);
    end
  endfunction

  task automatic sample(input int g, input logic [1:0] valid, input logic [131:0] blocks, input logic [3:0] ports);
    if (waveney_pcs_tb.latency_enable[g] == 0)
      return;
    for (int b = 0; b < 2; b++)
      if (valid[b])
        compare(g, blocks[66 * b +: 66],
                (waveney_pcs_tb.group_mode[g] == MODE_QUAD) ? int'(ports[2 * b +: 2]) : 0);
  endtask

  initial begin
    compared = 0;
    early = 0;
    failures = 0;
    for (int n = 0; n < HISTOGRAM; n++)
      late[n] = 0;
  end

  always @(negedge waveney_pcs_tb.core_clk) begin
    sample(0, waveney_pcs_tb.dut.g_group[0].u_group.u_descrambler.out_valid,
           waveney_pcs_tb.dut.g_group[0].u_group.u_descrambler.out_block,
           waveney_pcs_tb.dut.g_group[0].u_group.u_descrambler.out_port);
    sample(1, waveney_pcs_tb.dut.g_group[1].u_group.u_descrambler.out_valid,
           waveney_pcs_tb.dut.g_group[1].u_group.u_descrambler.out_block,
           waveney_pcs_tb.dut.g_group[1].u_group.u_descrambler.out_port);
  end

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
