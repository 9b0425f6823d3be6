// ----------------------------------------------------------------------------
// control_reg_file_tb.sv
// Unit bench of the register file on core_clk
// ----------------------------------------------------------------------------

module control_reg_file_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Clock, reset and ports
  // ==========================================================================

  localparam real CORE_HALF_NS = 0.4545;
  localparam int  TIMEOUT      = 100;

  logic         core_clk   = 1'b0;
  logic         core_rst_n = 1'b0;

  logic         req_toggle = 1'b0;
  logic         req_op     = 1'b0;
  logic [9:0]   req_addr   = '0;
  logic [31:0]  req_data   = '0;
  logic         ack_toggle;
  logic [31:0]  rsp_data;
  logic         rsp_error;

  logic [1:0]   sh_error        = '0;
  logic [1:0]   marker_error    = '0;
  logic [39:0]  bip_error       = '0;
  logic [1:0]   deskew_overflow = '0;
  logic [7:0]   rm_overflow     = '0;
  logic [7:0]   idle_inserted   = '0;
  logic [7:0]   idle_deleted    = '0;
  logic [15:0]  latency_slip    = '0;

  logic [39:0]  block_lock = '0;
  logic [39:0]  am_lock    = '0;
  logic [199:0] slot_lane  = '0;
  logic [7:0]   port_up    = '0;

  logic         core_in_reset;
  logic         rst;
  logic [1:0]   group_rst;
  logic [3:0]   mode;
  logic [7:0]   port_10g;
  logic [23:0]  xbar_sel;
  logic [15:0]  marker_interval;

  int unsigned  cycle;
  int           errors;

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ring node stand-in: acknowledges the core reset three cycles later
  logic [2:0] node_seen = '0;

  always @(posedge core_clk) begin
    node_seen <= {node_seen[1:0], core_in_reset};
  end

  reg_file dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .req_toggle      (req_toggle),
    .req_op          (req_op),
    .req_addr        (req_addr),
    .req_data        (req_data),
    .ack_toggle      (ack_toggle),
    .rsp_data        (rsp_data),
    .rsp_error       (rsp_error),
    .core_in_reset   (core_in_reset),
    .core_reset_ack  (node_seen[2]),
    .ring_in_reset   (1'b0),
    .ring_reset_ack  (),
    .ring_ready      (1'b1),
    .sh_error        (sh_error),
    .marker_error    (marker_error),
    .bip_error       (bip_error),
    .deskew_overflow (deskew_overflow),
    .rm_overflow     (rm_overflow),
    .idle_inserted   (idle_inserted),
    .idle_deleted    (idle_deleted),
    .latency_slip    (latency_slip),
    .block_lock      (block_lock),
    .am_lock         (am_lock),
    .slot_lane       (slot_lane),
    .port_up         (port_up),
    .rst             (rst),
    .group_rst       (group_rst),
    .mode            (mode),
    .port_10g        (port_10g),
    .xbar_sel        (xbar_sel),
    .marker_interval (marker_interval)
  );

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // group reset pulses, by length
  int run_length [2];
  int last_run   [2];
  int runs       [2];

  always @(negedge core_clk) begin
    for (int g = 0; g < 2; g++) begin
      if (group_rst[g]) begin
        run_length[g]++;
      end else if (run_length[g] != 0) begin
        last_run[g]   = run_length[g];
        runs[g]++;
        run_length[g] = 0;
      end
    end
  end

  // executed SCRATCH writes
  int scratch_writes;

  always @(posedge core_clk) begin
    if (dut.write_scratch) begin
      scratch_writes++;
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic fail(input string message);
    $display("BENCH FAIL %0t ns: %s", $time, message);
    errors++;
  endtask

  function automatic logic [9:0] group_address(input int g, input int offset);
    return 10'(64 * (g + 1) + offset);
  endfunction

  function automatic logic [9:0] counter_address(input int g, input int k);
    return group_address(g, 5 + k);
  endfunction

  function automatic logic [9:0] slips_address(input int g, input int p);
    return group_address(g, 'h3C + p);
  endfunction

  task automatic access(input logic write, input logic [9:0] addr, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    int guard;
    @(negedge core_clk);
    req_op     = write;
    req_addr   = addr;
    req_data   = data;
    req_toggle = ~req_toggle;
    guard      = 0;
    do begin
      @(negedge core_clk);
      guard++;
    end while (ack_toggle != req_toggle && guard < TIMEOUT);
    if (guard >= TIMEOUT) begin
      fail($sformatf("no acknowledge for address 0x%03x", addr));
    end
    read_data = rsp_data;
    error     = rsp_error;
  endtask

  task automatic read_expect(input logic [9:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    logic        error;
    access(1'b0, addr, 32'd0, value, error);
    if (error || value !== expected) begin
      fail($sformatf("read 0x%03x: 0x%08x error %0b, want 0x%08x", addr, value, error, expected));
    end
  endtask

  task automatic write_expect(input logic [9:0] addr, input logic [31:0] data);
    logic [31:0] value;
    logic        error;
    access(1'b1, addr, data, value, error);
    if (error || value !== data) begin
      fail($sformatf("write 0x%03x: reply 0x%08x error %0b", addr, value, error));
    end
  endtask

  task automatic access_refused(input logic write, input logic [9:0] addr);
    logic [31:0] value;
    logic        error;
    access(write, addr, 32'hFFFF_FFFF, value, error);
    if (!error || value !== 32'd0) begin
      fail($sformatf("%s 0x%03x: error %0b data 0x%08x, want an error reply",
                     write ? "write" : "read", addr, error, value));
    end
  endtask

  // counter k of group g, in register order
  task automatic set_event(input int g, input int k, input logic value);
    if (k == 0) begin
      sh_error[g] = value;
    end else if (k == 1) begin
      marker_error[g] = value;
    end else if (k == 2) begin
      deskew_overflow[g] = value;
    end else if (k < 7) begin
      rm_overflow[4*g + k - 3] = value;
    end else if (k < 11) begin
      idle_inserted[4*g + k - 7] = value;
    end else if (k < 15) begin
      idle_deleted[4*g + k - 11] = value;
    end else begin
      bip_error[20*g + k - 15] = value;
    end
  endtask

  task automatic pulse_events(input int g, input int k, input int count);
    repeat (count) begin
      @(negedge core_clk);
      set_event(g, k, 1'b1);
    end
    @(negedge core_clk);
    set_event(g, k, 1'b0);
    repeat (3) @(negedge core_clk);
  endtask

  // late blocks of port p of group g, per_cycle in each of cycles cycles
  task automatic slip_events(input int g, input int p, input int per_cycle, input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      latency_slip[8*g + 2*p +: 2] = 2'(per_cycle);
    end
    @(negedge core_clk);
    latency_slip[8*g + 2*p +: 2] = 2'd0;
    repeat (3) @(negedge core_clk);
  endtask

  task automatic reset_core(input int low_cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (low_cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait (rst == 1'b0);
    @(negedge core_clk);
  endtask

  task automatic wait_restart_done();
    while (group_rst != 2'b00) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_reset_timing();
    int edges;
    $display("test reset_timing");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    if (rst !== 1'b1 || group_rst !== 2'b11 || core_in_reset !== 1'b1) begin
      fail("reset not asserted");
    end

    // rst falls after the 4th edge: 2 synchronizer, 1 fan-out, 1 output
    core_rst_n = 1'b1;
    edges      = 0;
    while (rst !== 1'b0 && edges < 200) begin
      @(negedge core_clk);
      edges++;
      if (group_rst !== {2{rst}}) begin
        fail("group resets differ from the core reset");
      end
    end
    if (edges != 4) begin
      fail($sformatf("core reset fell after %0d edges, want 4", edges));
    end

    // a two-cycle pulse gives two cycles of reset
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (2) @(negedge core_clk);
    core_rst_n = 1'b1;
    edges      = 0;
    while (rst !== 1'b1 && edges < 10) begin
      @(negedge core_clk);
      edges++;
    end
    edges = 0;
    while (rst !== 1'b0 && edges < 200) begin
      @(negedge core_clk);
      edges++;
    end
    if (edges < 2 || edges > 3) begin
      fail($sformatf("reset from a two-cycle pulse lasted %0d cycles", edges));
    end
  endtask

  task automatic test_reset_values();
    $display("test reset_values");
    block_lock = {20'h5A5A5, 20'hA5A5A};
    am_lock    = {20'h0F0F0, 20'hF0F0F};
    port_up    = 8'h9C;
    for (int i = 0; i < 40; i++) begin
      slot_lane[5*i +: 5] = 5'((7 * i + 3) % 20);
    end
    @(negedge core_clk);

    if (mode !== 4'd0 || port_10g !== 8'd0 || marker_interval !== 16'd16384) begin
      fail("configuration outputs after reset");
    end
    for (int n = 0; n < 8; n++) begin
      if (xbar_sel[3*n +: 3] !== 3'(n)) begin
        fail($sformatf("crossbar output %0d selects %0d after reset", n, xbar_sel[3*n +: 3]));
      end
    end

    read_expect(10'h000, 32'h5750_4353);
    read_expect(10'h001, 32'd16384);
    read_expect(10'h002, 32'd0);
    for (int g = 0; g < 2; g++) begin
      read_expect(group_address(g, 0), 32'd0);
      read_expect(group_address(g, 1), g == 0 ? 32'h3210 : 32'h7654);
      read_expect(group_address(g, 2), {28'd0, port_up[4*g +: 4]});
      read_expect(group_address(g, 3), {12'd0, block_lock[20*g +: 20]});
      read_expect(group_address(g, 4), {12'd0, am_lock[20*g +: 20]});
      for (int k = 0; k < 35; k++) begin
        read_expect(counter_address(g, k), 32'd0);
      end
      for (int s = 0; s < 20; s++) begin
        read_expect(group_address(g, 40 + s), {23'd0, am_lock[20*g + s], 3'd0, slot_lane[100*g + 5*s +: 5]});
      end
      for (int p = 0; p < 4; p++) begin
        read_expect(slips_address(g, p), 32'd0);
      end
    end
  endtask

  task automatic test_read_write();
    $display("test read_write");
    write_expect(10'h002, 32'hDEAD_BEEF);
    read_expect(10'h002, 32'hDEAD_BEEF);
    write_expect(10'h002, 32'h0123_4567);
    read_expect(10'h002, 32'h0123_4567);

    // marker interval: 16 bits, at least 128
    write_expect(10'h001, 32'h0001_2345);
    read_expect(10'h001, 32'h0000_2345);
    if (marker_interval !== 16'h2345) begin
      fail("marker_interval output");
    end
    write_expect(10'h001, 32'd5);
    read_expect(10'h001, 32'd128);
    write_expect(10'h001, 32'd128);
    read_expect(10'h001, 32'd128);
    write_expect(10'h001, 32'd129);
    read_expect(10'h001, 32'd129);
    write_expect(10'h001, 32'd16384);

    // CTRL and XBAR keep their defined bits
    write_expect(group_address(0, 0), 32'hFFFF_FFFF);
    read_expect(group_address(0, 0), 32'h0000_00F3);
    write_expect(group_address(1, 0), 32'h0000_00A2);
    read_expect(group_address(1, 0), 32'h0000_00A2);
    if (mode !== 4'b1011 || port_10g !== 8'hAF) begin
      fail($sformatf("mode %b port_10g %02x", mode, port_10g));
    end
    write_expect(group_address(0, 1), 32'hFFFF_FFFF);
    read_expect(group_address(0, 1), 32'h0000_7777);
    write_expect(group_address(1, 1), 32'h0000_0516);
    read_expect(group_address(1, 1), 32'h0000_0516);
    if (xbar_sel !== {3'd0, 3'd5, 3'd1, 3'd6, 3'd7, 3'd7, 3'd7, 3'd7}) begin
      fail($sformatf("xbar_sel %06x", xbar_sel));
    end
    write_expect(group_address(0, 0), 32'd0);
    write_expect(group_address(1, 0), 32'd0);
    write_expect(group_address(0, 1), 32'h3210);
    write_expect(group_address(1, 1), 32'h7654);
    wait_restart_done();
  endtask

  task automatic test_errors();
    int runs_before [2];
    $display("test errors");
    runs_before = runs;
    write_expect(10'h002, 32'h5555_AAAA);

    // unmapped
    access_refused(1'b0, 10'h003);
    access_refused(1'b0, 10'h03F);
    access_refused(1'b0, 10'h020);
    access_refused(1'b0, 10'h03E);
    access_refused(1'b0, 10'h0C0);
    access_refused(1'b0, 10'h3FF);
    access_refused(1'b1, 10'h003);
    access_refused(1'b1, 10'h010);
    access_refused(1'b1, 10'h0C1);
    access_refused(1'b1, 10'h3C2);

    // read-only
    access_refused(1'b1, 10'h000);
    for (int g = 0; g < 2; g++) begin
      access_refused(1'b1, group_address(g, 2));
      access_refused(1'b1, group_address(g, 3));
      access_refused(1'b1, group_address(g, 4));
      access_refused(1'b1, group_address(g, 40));
      access_refused(1'b1, group_address(g, 59));
    end

    // nothing changed, no restart
    read_expect(10'h000, 32'h5750_4353);
    read_expect(10'h002, 32'h5555_AAAA);
    read_expect(10'h001, 32'd16384);
    if (runs != runs_before) begin
      fail("a refused write restarted a group");
    end
  endtask

  task automatic test_counters();
    $display("test counters");

    // each counter its own count
    for (int g = 0; g < 2; g++) begin
      for (int k = 0; k < 35; k++) begin
        pulse_events(g, k, 1 + k + 40 * g);
      end
    end
    for (int g = 0; g < 2; g++) begin
      for (int k = 0; k < 35; k++) begin
        read_expect(counter_address(g, k), 32'(1 + k + 40 * g));
      end
    end

    // any write clears, and echoes its data
    for (int g = 0; g < 2; g++) begin
      for (int k = 0; k < 35; k++) begin
        write_expect(counter_address(g, k), 32'(k * 3 + 1));
        read_expect(counter_address(g, k), 32'd0);
      end
    end

    // saturation
    pulse_events(1, 34, 65540);
    read_expect(counter_address(1, 34), 32'h0000_FFFF);
    pulse_events(1, 34, 3);
    read_expect(counter_address(1, 34), 32'h0000_FFFF);
    read_expect(counter_address(1, 33), 32'd0);
    read_expect(counter_address(0, 34), 32'd0);
    write_expect(counter_address(1, 34), 32'd0);
    read_expect(counter_address(1, 34), 32'd0);
    pulse_events(1, 34, 1);
    read_expect(counter_address(1, 34), 32'd1);
  endtask

  // The clearing write and group_rst are made in the same stage, so the
  // restart latency of a CTRL write gives the cycle of the clear.
  task automatic test_clear_same_cycle();
    int unsigned start;
    int          latency;
    logic [31:0] value;
    logic        error;
    $display("test clear_same_cycle");

    @(negedge core_clk);
    req_op     = 1'b1;
    req_addr   = group_address(0, 0);
    req_data   = 32'd0;
    req_toggle = ~req_toggle;
    start      = cycle;
    while (group_rst[0] !== 1'b1) begin
      @(negedge core_clk);
    end
    latency = int'(cycle - start);
    wait (ack_toggle == req_toggle);
    wait_restart_done();

    for (int d = 0; d <= latency + 1; d++) begin
      pulse_events(0, 0, 3);
      @(negedge core_clk);
      req_op     = 1'b1;
      req_addr   = counter_address(0, 0);
      req_data   = 32'd0;
      req_toggle = ~req_toggle;
      start      = cycle;
      while (cycle != start + d) begin
        @(negedge core_clk);
      end
      set_event(0, 0, 1'b1);
      @(negedge core_clk);
      set_event(0, 0, 1'b0);
      wait (ack_toggle == req_toggle);
      repeat (4) @(negedge core_clk);
      access(1'b0, counter_address(0, 0), 32'd0, value, error);
      if (error || value !== ((d >= latency - 2) ? 32'd1 : 32'd0)) begin
        fail($sformatf("event %0d cycles after the clearing toggle: counter %0d", d, value));
      end
    end
  endtask

  // LATENCY_SLIPS[p] takes up to two late blocks in a cycle. The clearing cycle is found from
  // the counter's own clear, and an event counts after the clear when it reaches the counter in
  // that cycle or later.
  // Seen to fail on a copy of reg_file.sv whose clear drops the events of its own cycle:
  // "two events 3 cycles after the clearing request: counter 0".
  int unsigned slip_clear_cycle;
  int unsigned slip_event_cycle;

  always @(posedge core_clk) begin
    if (dut.g_group[0].slip_clear[0]) begin
      slip_clear_cycle <= cycle;
    end
    if (dut.g_group[0].slip_q[0] != 2'd0) begin
      slip_event_cycle <= cycle;
    end
  end

  task automatic test_slips();
    int          same_cycle;
    logic [31:0] value;
    logic        error;
    $display("test slips");

    // each port its own count, one and two in a cycle
    for (int g = 0; g < 2; g++) begin
      for (int p = 0; p < 4; p++) begin
        slip_events(g, p, 1, 1 + p + 4 * g);
        slip_events(g, p, 2, 3);
      end
    end
    for (int g = 0; g < 2; g++) begin
      for (int p = 0; p < 4; p++) begin
        read_expect(slips_address(g, p), 32'(7 + p + 4 * g));
      end
    end

    // a group restart keeps the counts, any write clears one port
    write_expect(group_address(1, 0), 32'd0);
    wait_restart_done();
    read_expect(slips_address(1, 2), 32'd13);
    for (int g = 0; g < 2; g++) begin
      for (int p = 0; p < 4; p++) begin
        write_expect(slips_address(g, p), 32'hFFFF);
        read_expect(slips_address(g, p), 32'd0);
        if (p < 3) begin
          read_expect(slips_address(g, p + 1), 32'(8 + p + 4 * g));
        end
      end
    end

    // two events at each cycle around the clear
    same_cycle = 0;
    for (int d = 0; d < 12; d++) begin
      slip_events(0, 0, 1, 3);
      @(negedge core_clk);
      req_op     = 1'b1;
      req_addr   = slips_address(0, 0);
      req_data   = 32'd0;
      req_toggle = ~req_toggle;
      repeat (d) @(negedge core_clk);
      latency_slip[1:0] = 2'd2;
      @(negedge core_clk);
      latency_slip[1:0] = 2'd0;
      wait (ack_toggle == req_toggle);
      repeat (4) @(negedge core_clk);
      access(1'b0, slips_address(0, 0), 32'd0, value, error);
      if (slip_event_cycle == slip_clear_cycle) begin
        same_cycle++;
      end
      if (error || value !== ((slip_event_cycle >= slip_clear_cycle) ? 32'd2 : 32'd0)) begin
        fail($sformatf("two events %0d cycles after the clearing request: counter %0d", d, value));
      end
    end
    if (same_cycle == 0) begin
      fail("no event reached the counter in its clearing cycle");
    end

    // saturation, also when two events cross 0xFFFF
    write_expect(slips_address(1, 3), 32'd0);
    slip_events(1, 3, 2, 32766);
    read_expect(slips_address(1, 3), 32'h0000_FFFC);
    slip_events(1, 3, 1, 1);
    read_expect(slips_address(1, 3), 32'h0000_FFFD);
    slip_events(1, 3, 2, 1);
    read_expect(slips_address(1, 3), 32'h0000_FFFF);
    slip_events(1, 3, 2, 5);
    read_expect(slips_address(1, 3), 32'h0000_FFFF);
    write_expect(slips_address(1, 3), 32'd0);
    slip_events(1, 3, 2, 32767);
    read_expect(slips_address(1, 3), 32'h0000_FFFE);
    slip_events(1, 3, 2, 1);
    read_expect(slips_address(1, 3), 32'h0000_FFFF);
    read_expect(slips_address(1, 2), 32'd0);

    // a core reset clears them
    slip_events(0, 1, 2, 2);
    read_expect(slips_address(0, 1), 32'd4);
    reset_core(4);
    read_expect(slips_address(0, 1), 32'd0);
    read_expect(slips_address(1, 3), 32'd0);
  endtask

  task automatic test_restart();
    int runs_before [2];
    $display("test restart");

    // CTRL of group 0 alone
    runs_before = runs;
    write_expect(group_address(0, 0), 32'd2);
    read_expect(group_address(0, 2), {27'd0, 1'b1, port_up[3:0]});
    wait_restart_done();
    read_expect(group_address(0, 2), {27'd0, 1'b0, port_up[3:0]});
    if (runs[0] != runs_before[0] + 1 || last_run[0] != 16 || runs[1] != runs_before[1]) begin
      fail($sformatf("CTRL restart: runs %0d/%0d, length %0d", runs[0] - runs_before[0],
                     runs[1] - runs_before[1], last_run[0]));
    end

    // XBAR of group 1 alone
    runs_before = runs;
    write_expect(group_address(1, 1), 32'h7654);
    read_expect(group_address(1, 2), {27'd0, 1'b1, port_up[7:4]});
    read_expect(group_address(0, 2), {27'd0, 1'b0, port_up[3:0]});
    wait_restart_done();
    if (runs[1] != runs_before[1] + 1 || last_run[1] != 16 || runs[0] != runs_before[0]) begin
      fail("XBAR restart");
    end

    // marker interval restarts both
    runs_before = runs;
    write_expect(10'h001, 32'd16384);
    wait_restart_done();
    if (runs[0] != runs_before[0] + 1 || runs[1] != runs_before[1] + 1 ||
        last_run[0] != 16 || last_run[1] != 16) begin
      fail("marker interval restart");
    end

    // no restart from other writes
    runs_before = runs;
    write_expect(10'h002, 32'd1);
    write_expect(counter_address(0, 3), 32'd1);
    repeat (20) @(negedge core_clk);
    if (runs != runs_before || group_rst != 2'b00) begin
      fail("restart from a SCRATCH or counter write");
    end

    // a second write during the restart starts its 16 cycles again
    runs_before = runs;
    write_expect(group_address(0, 0), 32'd0);
    write_expect(group_address(0, 0), 32'd0);
    wait_restart_done();
    if (runs[0] != runs_before[0] + 1 || last_run[0] <= 16 || last_run[0] >= 32) begin
      fail($sformatf("restart during restart lasted %0d", last_run[0]));
    end
  endtask

  task automatic test_core_reset();
    int          writes_before;
    logic [31:0] value;
    logic        error;
    $display("test core_reset");

    // configuration and counters cleared
    write_expect(10'h002, 32'hCAFE_F00D);
    write_expect(10'h001, 32'd1000);
    write_expect(group_address(1, 0), 32'h31);
    write_expect(group_address(0, 1), 32'h0123);
    pulse_events(0, 5, 7);
    reset_core(4);
    read_expect(10'h002, 32'd0);
    read_expect(10'h001, 32'd16384);
    read_expect(group_address(1, 0), 32'd0);
    read_expect(group_address(0, 1), 32'h3210);
    read_expect(counter_address(0, 5), 32'd0);

    // a request in reset: error, never executed
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (10) @(negedge core_clk);
    writes_before = scratch_writes;
    access(1'b1, 10'h002, 32'h1111_2222, value, error);
    if (!error || value !== 32'd0) begin
      fail("request in reset not refused");
    end
    core_rst_n = 1'b1;
    wait (rst == 1'b0);

    // first cycle after reset
    write_expect(10'h002, 32'h3333_4444);
    read_expect(10'h002, 32'h3333_4444);
    if (scratch_writes != writes_before + 1) begin
      fail($sformatf("%0d SCRATCH writes, want 1", scratch_writes - writes_before));
    end

    // reset at each point of an access
    for (int d = 0; d < 10; d++) begin
      writes_before = scratch_writes;
      @(negedge core_clk);
      req_op     = 1'b1;
      req_addr   = 10'h002;
      req_data   = 32'h7000_0000 + 32'(d);
      req_toggle = ~req_toggle;
      repeat (d) @(negedge core_clk);
      core_rst_n = 1'b0;
      repeat (2) @(negedge core_clk);
      core_rst_n = 1'b1;
      wait (ack_toggle == req_toggle);
      error = rsp_error;
      value = rsp_data;
      wait (rst == 1'b1);
      wait (rst == 1'b0);
      repeat (20) @(negedge core_clk);
      if (scratch_writes > writes_before + 1) begin
        fail($sformatf("reset %0d cycles into an access: executed twice", d));
      end
      if (!error && (value !== 32'h7000_0000 + 32'(d) || scratch_writes != writes_before + 1)) begin
        fail($sformatf("reset %0d cycles into an access: OK reply without one execution", d));
      end
      if (error && value !== 32'd0) begin
        fail("error reply with data");
      end
      read_expect(10'h002, 32'd0);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (5) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait (rst == 1'b0);
    if (ack_toggle !== req_toggle) begin
      fail("acknowledge unknown after reset");
    end

    test_reset_timing();
    test_reset_values();
    test_read_write();
    test_errors();
    test_counters();
    test_clear_same_cycle();
    test_slips();
    test_restart();
    test_core_reset();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
