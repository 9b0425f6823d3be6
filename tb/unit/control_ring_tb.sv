// ----------------------------------------------------------------------------
// control_ring_tb.sv
// Unit bench of the ring node and its crossing
// ----------------------------------------------------------------------------

module control_ring_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  localparam real CORE_HALF_NS = 0.4545;
  localparam int  TIMEOUT      = 60;

  localparam logic [1:0] OP_READ  = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_OK    = 2'b10;
  localparam logic [1:0] OP_ERROR = 2'b11;

  real          ring_half_ns = 5.0;

  logic         core_clk   = 1'b0;
  logic         ring_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data  = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;

  logic         req_toggle;
  logic         req_op;
  logic [9:0]   req_addr;
  logic [31:0]  req_data;
  logic         ack_toggle;
  logic [31:0]  rsp_data;
  logic         rsp_error;
  logic         core_in_reset;
  logic         rst;
  logic [1:0]   group_rst;
  logic [3:0]   mode;
  logic [7:0]   port_10g;
  logic [23:0]  xbar_sel;
  logic [15:0]  marker_interval;

  int unsigned  ring_cycle;
  int           errors;

  initial begin
    real ring_period_ns;
    if ($value$plusargs("ring_period_ns=%f", ring_period_ns)) begin
      ring_half_ns = ring_period_ns / 2.0;
    end
  end

  bit           core_clock_on = 1'b1;

  always #(CORE_HALF_NS) core_clk = core_clock_on ? ~core_clk : 1'b0;

  initial begin
    #0.1;
    forever #(ring_half_ns) ring_clk = ~ring_clk;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_in_reset  (core_in_reset),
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

  reg_file u_reg (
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
    .sh_error        (2'b00),
    .marker_error    (2'b00),
    .bip_error       (40'd0),
    .deskew_overflow (2'b00),
    .rm_overflow     (8'd0),
    .idle_inserted   (8'd0),
    .idle_deleted    (8'd0),
    .block_lock      (40'd0),
    .am_lock         (40'd0),
    .slot_lane       (200'd0),
    .port_up         (8'd0),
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

  typedef struct {
    int unsigned edge_number;
    logic [47:0] word;
  } ring_word_t;

  typedef struct {
    logic        write;
    logic [9:0]  addr;
    logic [31:0] data;
  } execution_t;

  ring_word_t out_log [$];
  execution_t executed [$];
  bit         checking_x;

  // words leaving the node, stamped with the edge that registered them
  always @(negedge ring_clk) begin
    if (checking_x && $isunknown(ring_out_valid)) begin
      fail("ring_out_valid unknown");
    end
    if (ring_out_valid === 1'b1) begin
      out_log.push_back('{ring_cycle, ring_out_data});
    end
  end

  // accesses executed by the core; in reset every register's reset wins
  always @(posedge core_clk) begin
    if (u_reg.execute_valid === 1'b1 && u_reg.rst === 1'b0) begin
      executed.push_back('{u_reg.capture_write, u_reg.capture_addr, u_reg.capture_data});
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic fail(input string message);
    $display("BENCH FAIL %0t ns: %s", $time, message);
    errors++;
  endtask

  function automatic logic [47:0] ring_word(input logic [1:0] op, input logic [3:0] hop,
                                            input logic [9:0] addr, input logic [31:0] data);
    return {op, hop, addr, data};
  endfunction

  // presents a word now, to the next rising edge
  task automatic present(input logic valid, input logic [47:0] word, output int unsigned edge_number);
    ring_in_valid = valid;
    ring_in_data  = word;
    edge_number   = ring_cycle + 1;
  endtask

  // presents a word at the next falling edge
  task automatic drive(input logic valid, input logic [47:0] word, output int unsigned edge_number);
    @(negedge ring_clk);
    present(valid, word, edge_number);
  endtask

  // waits for the falling edge just before a given rising edge
  task automatic before_edge(input int unsigned edge_number);
    do begin
      @(negedge ring_clk);
    end while (ring_cycle + 1 < edge_number);
    if (ring_cycle + 1 != edge_number) begin
      fail("bench timing");
    end
  endtask

  task automatic idle(input int cycles);
    int unsigned edge_number;
    repeat (cycles) begin
      drive(1'b0, 48'd0, edge_number);
    end
  endtask

  function automatic logic [9:0] group_address(input int g);
    return 10'(64 * (g + 1));
  endfunction

  function automatic int executions_of(input logic write, input logic [9:0] addr, input logic [31:0] data);
    int count = 0;
    foreach (executed[i]) begin
      if (executed[i].write == write && executed[i].addr == addr && executed[i].data == data) begin
        count++;
      end
    end
    return count;
  endfunction

  // one request, exactly one reply
  task automatic ring_access(input logic [1:0] op, input logic [9:0] addr, input logic [31:0] data,
                             output logic [47:0] reply);
    int unsigned edge_number;
    int          guard;
    out_log.delete();
    drive(1'b1, ring_word(op, 4'd0, addr, data), edge_number);
    idle(1);
    guard = 0;
    while (out_log.size() == 0 && guard < TIMEOUT) begin
      idle(1);
      guard++;
    end
    idle(3);
    if (out_log.size() != 1) begin
      fail($sformatf("%0d words for one access to 0x%03x", out_log.size(), addr));
      reply = '0;
    end else begin
      reply = out_log[0].word;
      if (reply[45:32] !== {4'd0, addr}) begin
        fail($sformatf("reply 0x%012x does not keep hop 0 and address 0x%03x", reply, addr));
      end
    end
  endtask

  task automatic read_expect(input logic [9:0] addr, input logic [31:0] expected);
    logic [47:0] reply;
    ring_access(OP_READ, addr, 32'd0, reply);
    if (reply[47:46] !== OP_OK || reply[31:0] !== expected) begin
      fail($sformatf("read 0x%03x: reply 0x%012x, want data 0x%08x", addr, reply, expected));
    end
  endtask

  task automatic write_expect(input logic [9:0] addr, input logic [31:0] data);
    logic [47:0] reply;
    ring_access(OP_WRITE, addr, data, reply);
    if (reply[47:46] !== OP_OK || reply[31:0] !== data) begin
      fail($sformatf("write 0x%03x: reply 0x%012x", addr, reply));
    end
  endtask

  task automatic refused(input logic [1:0] op, input logic [9:0] addr);
    logic [47:0] reply;
    ring_access(op, addr, 32'h1234_5678, reply);
    if (reply !== ring_word(OP_ERROR, 4'd0, addr, 32'd0)) begin
      fail($sformatf("access 0x%03x: reply 0x%012x, want an error reply", addr, reply));
    end
  endtask

  // ring_rst_n low from the next edge; returns at the falling edge before
  // k, the first edge that samples it high
  task automatic ring_reset(input int low_cycles, output int unsigned first_high_edge);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (low_cycles) @(negedge ring_clk);
    ring_rst_n      = 1'b1;
    first_high_edge = ring_cycle + 1;
  endtask

  // accesses so far, odd or even
  task automatic set_parity(input bit odd);
    if (req_toggle !== odd) begin
      read_expect(10'h000, 32'h5750_4353);
    end
    if (req_toggle !== odd) begin
      fail("request toggle parity");
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_power_up();
    $display("test power_up");
    repeat (6) @(negedge ring_clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait (rst == 1'b0);
    repeat (6) @(negedge ring_clk);
    checking_x = 1'b1;
    if ($isunknown({req_toggle, ack_toggle}) || req_toggle !== ack_toggle) begin
      fail($sformatf("toggles after power-up: request %b acknowledge %b", req_toggle, ack_toggle));
    end
    if (executed.size() != 0) begin
      fail("core executed an access at power-up");
    end
  endtask

  task automatic test_read_write();
    $display("test read_write");
    read_expect(10'h000, 32'h5750_4353);
    read_expect(10'h001, 32'd16384);
    write_expect(10'h002, 32'h89AB_CDEF);
    read_expect(10'h002, 32'h89AB_CDEF);
    write_expect(10'h045, 32'h0000_0045);
  endtask

  task automatic test_forwarding();
    int unsigned edges [$];
    logic [47:0] words [$];
    logic [47:0] expected;
    int unsigned edge_number;
    int          executed_before;
    $display("test forwarding");
    executed_before = executed.size();
    out_log.delete();

    // back to back: requests for later nodes and replies of any hop
    for (int i = 0; i < 24; i++) begin
      logic [47:0] word;
      word = ring_word(2'(i % 4), 4'(1 + (i * 5) % 15), 10'(i * 37), 32'($urandom));
      if (i % 4 >= 2) begin
        word[45:42] = 4'(i % 16);
      end
      drive(1'b1, word, edge_number);
      words.push_back(word);
      edges.push_back(edge_number);
    end
    idle(4);

    if (out_log.size() != words.size()) begin
      fail($sformatf("%0d words forwarded of %0d", out_log.size(), words.size()));
    end else begin
      foreach (words[i]) begin
        expected = words[i];
        if (!expected[47]) begin
          expected[45:42] = expected[45:42] - 4'd1;
        end
        if (out_log[i].word !== expected || out_log[i].edge_number != edges[i]) begin
          fail($sformatf("word %0d: 0x%012x at edge %0d, want 0x%012x at edge %0d", i,
                         out_log[i].word, out_log[i].edge_number, expected, edges[i]));
        end
      end
    end
    if (executed.size() != executed_before) begin
      fail("a forwarded word reached the core");
    end
  endtask

  task automatic test_errors();
    $display("test errors");
    refused(OP_READ, 10'h003);
    refused(OP_READ, 10'h3FF);
    refused(OP_WRITE, 10'h0FF);
    refused(OP_WRITE, 10'h000);
    refused(OP_WRITE, 10'h043);
    read_expect(10'h000, 32'h5750_4353);
  endtask

  task automatic test_busy();
    int unsigned read_edge;
    int unsigned write_edge;
    int unsigned edge_number;
    logic [47:0] stream [$];
    $display("test busy");
    write_expect(10'h002, 32'h0000_1111);

    // second request while the first waits: refused at once
    out_log.delete();
    drive(1'b1, ring_word(OP_READ, 4'd0, 10'h002, 32'd0), read_edge);
    drive(1'b1, ring_word(OP_WRITE, 4'd0, 10'h002, 32'h0000_2222), write_edge);
    idle(TIMEOUT / 2);
    if (out_log.size() != 2) begin
      fail($sformatf("%0d words for two requests", out_log.size()));
    end else begin
      if (out_log[0].word !== ring_word(OP_ERROR, 4'd0, 10'h002, 32'd0) || out_log[0].edge_number != write_edge) begin
        fail($sformatf("busy refusal 0x%012x at edge %0d, want edge %0d", out_log[0].word,
                       out_log[0].edge_number, write_edge));
      end
      if (out_log[1].word !== ring_word(OP_OK, 4'd0, 10'h002, 32'h0000_1111)) begin
        fail($sformatf("read reply 0x%012x", out_log[1].word));
      end
    end
    if (executions_of(1'b1, 10'h002, 32'h0000_2222) != 0) begin
      fail("refused write executed");
    end

    // reply held while words pass, sent in the first free cycle
    out_log.delete();
    drive(1'b1, ring_word(OP_READ, 4'd0, 10'h002, 32'd0), read_edge);
    for (int i = 0; i < 12; i++) begin
      logic [47:0] word;
      word = ring_word(OP_OK, 4'd7, 10'(i), 32'(i));
      drive(1'b1, word, edge_number);
      stream.push_back(word);
    end
    idle(1);
    idle(TIMEOUT / 2);
    if (out_log.size() != 13) begin
      fail($sformatf("%0d words, want 12 passing and one reply", out_log.size()));
    end else begin
      foreach (stream[i]) begin
        if (out_log[i].word !== stream[i] || out_log[i].edge_number != read_edge + 1 + i) begin
          fail($sformatf("passing word %0d delayed or changed", i));
        end
      end
      if (out_log[12].word !== ring_word(OP_OK, 4'd0, 10'h002, 32'h0000_1111) ||
          out_log[12].edge_number != edge_number + 1) begin
        fail($sformatf("held reply 0x%012x at edge %0d, want edge %0d", out_log[12].word,
                       out_log[12].edge_number, edge_number + 1));
      end
    end
  endtask

  // The node's reset takes three edges to act, so ring_rst_n falls at a
  // chosen edge around the request to catch the node in each state.
  task automatic test_ring_reset_mid_access();
    int unsigned request_edge;
    int unsigned first_high_edge;
    int unsigned edge_number;
    logic [31:0] value;
    logic [47:0] reply;
    int          executed_before;
    $display("test ring_reset_mid_access");
    write_expect(group_address(0), 32'd1);

    for (int parity = 0; parity < 2; parity++) begin
      for (int phase = -3; phase <= 2; phase++) begin
        set_parity(parity[0]);
        value           = 32'hA000_0000 + 32'(16 * parity + phase + 3);
        executed_before = executed.size();
        out_log.delete();

        // ring_rst_n first sampled low at request_edge + phase
        request_edge = ring_cycle + 6;
        fork
          begin
            before_edge(request_edge);
            present(1'b1, ring_word(OP_WRITE, 4'd0, 10'h002, value), edge_number);
            idle(1);
          end
          begin
            before_edge(request_edge + phase - 1);
            ring_reset(3, first_high_edge);
          end
        join

        // first request on the first accepting edge
        before_edge(first_high_edge + 3);
        present(1'b1, ring_word(OP_WRITE, 4'd0, 10'h002, value ^ 32'h0F00_0000), edge_number);
        idle(TIMEOUT / 2);

        $display("ring reset phase %0d, %0s accesses: %0d replies for the cut access, %0d executions",
                 phase, parity != 0 ? "odd" : "even", out_log.size() - 1, executions_of(1'b1, 10'h002, value));

        // at most one reply for the access cut by the reset, one for the next
        if (out_log.size() == 2 && (out_log[0].word !== ring_word(OP_OK, 4'd0, 10'h002, value) ||
                                    executions_of(1'b1, 10'h002, value) != 1)) begin
          fail($sformatf("parity %0d phase %0d: reply 0x%012x for the access cut by the reset",
                         parity, phase, out_log[0].word));
        end
        if (out_log.size() < 1 || out_log.size() > 2 ||
            out_log[out_log.size() - 1].word !== ring_word(OP_OK, 4'd0, 10'h002, value ^ 32'h0F00_0000) ||
            out_log[out_log.size() - 1].edge_number <= first_high_edge + 3) begin
          fail($sformatf("parity %0d phase %0d: first access after ring reset not answered", parity, phase));
        end

        // no replay, no phantom
        if (executions_of(1'b1, 10'h002, value) > 1) begin
          fail($sformatf("parity %0d phase %0d: write replayed", parity, phase));
        end
        if (executions_of(1'b1, 10'h002, value ^ 32'h0F00_0000) != 1) begin
          fail($sformatf("parity %0d phase %0d: write after reset executed %0d times", parity, phase,
                         executions_of(1'b1, 10'h002, value ^ 32'h0F00_0000)));
        end
        if (executed.size() - executed_before != 1 + executions_of(1'b1, 10'h002, value)) begin
          fail($sformatf("parity %0d phase %0d: phantom access", parity, phase));
        end
        read_expect(10'h002, value ^ 32'h0F00_0000);
      end
    end

    // core kept its configuration
    read_expect(group_address(0), 32'd1);
    if (group_rst !== 2'b00) begin
      fail("group reset during a ring reset");
    end
    write_expect(group_address(0), 32'd0);
  endtask

  // Core reset at a range of times around the request: the reply is an
  // error unless the access finished first, and nothing runs after reset.
  task automatic test_core_reset_mid_access();
    int unsigned request_edge;
    logic [31:0] value;
    int          executed_at_reset;
    int          error_replies;
    int          ok_replies;
    int          guard;
    $display("test core_reset_mid_access");

    error_replies = 0;
    ok_replies    = 0;
    for (int offset_ps = -4000; offset_ps <= 7000; offset_ps += 500) begin
      if (ring_half_ns + offset_ps / 1000.0 < 0.5) begin
        continue;
      end
      value = 32'hC000_0000 + 32'(offset_ps + 4000);
      write_expect(10'h002, 32'h1234);
      out_log.delete();
      fork
        begin
          drive(1'b1, ring_word(OP_WRITE, 4'd0, 10'h002, value), request_edge);
          idle(1);
        end
        begin
          @(negedge ring_clk);
          #(ring_half_ns + offset_ps / 1000.0);
          core_rst_n = 1'b0;
          #(4 * CORE_HALF_NS);
          core_rst_n = 1'b1;
        end
        begin
          wait (core_rst_n == 1'b0);
          wait (rst == 1'b1);
          executed_at_reset = executed.size();
        end
      join
      idle(1);
      guard = 0;
      while (out_log.size() == 0 && guard < TIMEOUT) begin
        idle(1);
        guard++;
      end
      if (out_log.size() != 1) begin
        fail($sformatf("offset %0d ps: %0d replies", offset_ps, out_log.size()));
      end else if (out_log[0].word[47:46] == OP_ERROR) begin
        error_replies++;
        if (out_log[0].word !== ring_word(OP_ERROR, 4'd0, 10'h002, 32'd0)) begin
          fail("error reply fields");
        end
      end else if (out_log[0].word !== ring_word(OP_OK, 4'd0, 10'h002, value)) begin
        fail($sformatf("offset %0d ps: reply 0x%012x", offset_ps, out_log[0].word));
      end else begin
        ok_replies++;
      end

      // access on the first edge at which the node sees the core out of reset
      wait (rst == 1'b0);
      while (u_node.core_reset_seen !== 1'b0) begin
        idle(1);
      end
      out_log.delete();
      present(1'b1, ring_word(OP_READ, 4'd0, 10'h002, 32'd0), request_edge);
      idle(TIMEOUT / 2);
      if (out_log.size() != 1 || out_log[0].word !== ring_word(OP_OK, 4'd0, 10'h002, 32'd0)) begin
        fail($sformatf("offset %0d ps: first access after the core reset", offset_ps));
      end
      for (int i = executed_at_reset; i < executed.size(); i++) begin
        if (executed[i].data == value) begin
          fail($sformatf("offset %0d ps: write executed after the core reset", offset_ps));
        end
      end
    end
    $display("core reset around an access: %0d error replies, %0d OK replies", error_replies, ok_replies);
    if (error_replies == 0 || ok_replies == 0) begin
      fail("core reset times do not cover both outcomes");
    end
  endtask

  // Requests every other cycle across a two-cycle core reset pulse: the node
  // refuses them while it sees the reset, and every request gets one reply.
  task automatic test_short_core_reset();
    int unsigned edges [$];
    bit          seen_at [$];
    int unsigned edge_number;
    int          seen_cycles;
    logic        toggle_before;
    int          ok_replies;
    int          executed_before;
    $display("test short_core_reset");
    write_expect(10'h002, 32'h5678);

    executed_before = executed.size();
    seen_cycles     = 0;
    out_log.delete();
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (2) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        for (int i = 0; i < 12; i++) begin
          drive(1'b1, ring_word(OP_READ, 4'd0, 10'h000, 32'd0), edge_number);
          edges.push_back(edge_number);
          seen_at.push_back(u_node.core_reset_seen);
          toggle_before = req_toggle;
          idle(1);
          if (seen_at[i] && req_toggle !== toggle_before) begin
            fail("request passed to the core while the core reset was seen");
          end
          seen_cycles += int'(seen_at[i]);
        end
        idle(TIMEOUT / 2);
      end
    join

    if (seen_cycles == 0) begin
      fail("two-cycle core reset not seen by the ring");
    end
    if (out_log.size() != edges.size()) begin
      fail($sformatf("%0d replies for %0d requests", out_log.size(), edges.size()));
    end
    ok_replies = 0;
    foreach (out_log[i]) begin
      if (out_log[i].word[47:46] == OP_OK) begin
        ok_replies++;
      end
    end
    foreach (edges[i]) begin
      bit answered = 1'b0;
      foreach (out_log[j]) begin
        if (out_log[j].edge_number == edges[i]) begin
          answered = out_log[j].word[47:46] == OP_ERROR;
        end
      end
      if (seen_at[i] && !answered) begin
        fail($sformatf("request at edge %0d not refused at once while the core reset was seen", edges[i]));
      end
    end
    if (ok_replies == 0 || executed.size() - executed_before != ok_replies) begin
      fail($sformatf("%0d OK replies, %0d executions", ok_replies, executed.size() - executed_before));
    end
    read_expect(10'h002, 32'd0);
    $display("%0d of %0d requests met the core reset", seen_cycles, edges.size());
  endtask

  // The core clock is held so that the acknowledge is still outstanding
  // when a ring reset ends: the node must refuse until it arrives.
  task automatic test_ring_reset_slow_core();
    int unsigned first_high_edge;
    int unsigned edge_number;
    $display("test ring_reset_slow_core");
    write_expect(10'h002, 32'h0000_5EED);

    out_log.delete();
    drive(1'b1, ring_word(OP_WRITE, 4'd0, 10'h002, 32'h5105_0001), edge_number);
    core_clock_on = 1'b0;
    idle(1);
    ring_reset(3, first_high_edge);
    before_edge(first_high_edge + 3);
    present(1'b1, ring_word(OP_WRITE, 4'd0, 10'h002, 32'h5105_0002), edge_number);
    idle(4);
    core_clock_on = 1'b1;
    idle(TIMEOUT / 2);

    if (out_log.size() != 1 || out_log[0].word !== ring_word(OP_ERROR, 4'd0, 10'h002, 32'd0) ||
        out_log[0].edge_number != first_high_edge + 3) begin
      fail("request while the acknowledge is outstanding not refused at once");
    end
    if (executions_of(1'b1, 10'h002, 32'h5105_0001) != 1 || executions_of(1'b1, 10'h002, 32'h5105_0002) != 0) begin
      fail("slow acknowledge: wrong executions");
    end
    read_expect(10'h002, 32'h5105_0001);
  endtask

  // A short core reset inside a ring reset, after an odd number of accesses:
  // the node clears its toggle, and the core must see that before its
  // extended reset ends, or it would run the held request again.
  task automatic test_core_pulse_in_ring_reset();
    int unsigned first_high_edge;
    int          executed_before;
    $display("test core_pulse_in_ring_reset");
    write_expect(10'h002, 32'h0DD0_0DD0);
    set_parity(1'b1);

    executed_before = executed.size();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (2) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait (rst == 1'b1);
    wait (rst == 1'b0);
    repeat (6) @(negedge ring_clk);
    ring_reset(1, first_high_edge);
    idle(4);

    if (executed.size() != executed_before) begin
      fail($sformatf("%0d accesses run by a core reset inside a ring reset", executed.size() - executed_before));
    end
    if (req_toggle !== 1'b0 || ack_toggle !== 1'b0) begin
      fail("toggles not cleared by the joint reset");
    end
    read_expect(10'h002, 32'd0);
  endtask

  // Edges k, k+1 and k+2 after ring_rst_n rises discard, k+3 takes.
  task automatic test_first_word();
    int unsigned first_high_edge;
    int unsigned edge_number;
    int          executed_before;
    $display("test first_word");

    // passing words
    out_log.delete();
    ring_reset(4, first_high_edge);
    present(1'b1, ring_word(OP_OK, 4'd1, 10'd0, 32'd0), edge_number);
    drive(1'b1, ring_word(OP_WRITE, 4'd2, 10'd1, 32'd1), edge_number);
    drive(1'b1, ring_word(OP_OK, 4'd1, 10'd2, 32'd2), edge_number);
    if (edge_number != first_high_edge + 2) begin
      fail("bench timing of the discarded words");
    end
    drive(1'b1, ring_word(OP_OK, 4'd1, 10'd3, 32'd3), edge_number);
    idle(4);
    if (out_log.size() != 1 || out_log[0].word !== ring_word(OP_OK, 4'd1, 10'd3, 32'd3) ||
        out_log[0].edge_number != first_high_edge + 3) begin
      fail($sformatf("%0d words after ring reset, first at edge %0d, want one at edge %0d",
                     out_log.size(), out_log.size() > 0 ? out_log[0].edge_number : 0, first_high_edge + 3));
    end

    // request on the third edge: discarded without a reply
    executed_before = executed.size();
    out_log.delete();
    ring_reset(4, first_high_edge);
    before_edge(first_high_edge + 2);
    present(1'b1, ring_word(OP_WRITE, 4'd0, 10'h002, 32'hDDDD_0002), edge_number);
    if (edge_number != first_high_edge + 2) begin
      fail("bench timing of the discarded request");
    end
    idle(TIMEOUT / 2);
    if (out_log.size() != 0 || executed.size() != executed_before) begin
      fail("request before the first accepting edge was answered or executed");
    end

    // request on the fourth edge: taken
    out_log.delete();
    ring_reset(4, first_high_edge);
    before_edge(first_high_edge + 3);
    present(1'b1, ring_word(OP_WRITE, 4'd0, 10'h002, 32'hDDDD_0003), edge_number);
    if (edge_number != first_high_edge + 3) begin
      fail("bench timing of the first request");
    end
    idle(TIMEOUT / 2);
    if (out_log.size() != 1 || out_log[0].word !== ring_word(OP_OK, 4'd0, 10'h002, 32'hDDDD_0003)) begin
      fail("request on the first accepting edge not answered");
    end
    read_expect(10'h002, 32'hDDDD_0003);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    test_power_up();
    test_read_write();
    test_forwarding();
    test_errors();
    test_busy();
    test_ring_reset_mid_access();
    test_ring_reset_slow_core();
    test_core_reset_mid_access();
    test_short_core_reset();
    test_core_pulse_in_ring_reset();
    test_first_word();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
