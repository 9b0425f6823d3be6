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

  localparam logic [9:0] ADDR_ID      = 10'h000;
  localparam logic [9:0] ADDR_SCRATCH = 10'h002;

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
  logic         core_reset_ack;
  logic         ring_in_reset;
  logic         ring_reset_ack;
  logic         ring_ready;
  logic         rst;
  logic [1:0]   group_rst;
  logic [3:0]   mode;
  logic [7:0]   port_10g;
  logic [23:0]  xbar_sel;
  logic [15:0]  marker_interval;

  int unsigned  ring_cycle;
  int           errors;
  real          ring_period_ns = 10.0;

  initial begin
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
    .core_reset_ack  (core_reset_ack),
    .ring_in_reset   (ring_in_reset),
    .ring_reset_ack  (ring_reset_ack),
    .ring_ready      (ring_ready),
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
  // Scoreboard
  // ==========================================================================

  // Every request for the node carries its own data word, so an execution
  // names the request that it belongs to.
  typedef struct {
    int unsigned edge_number;
    logic [47:0] word;
  } ring_word_t;

  int          accepted    [logic [31:0]];
  int          executions  [logic [31:0]];
  int          ok_replies  [logic [31:0]];
  int          err_replies [logic [31:0]];
  realtime     executed_at [logic [31:0]];
  realtime     last_core_reset_at = -1.0;
  logic [31:0] last_accepted;
  bit          accepted_any;
  ring_word_t  out_log [$];
  bit          checking_x;
  int          phantoms;
  int          replays;

  // accesses taken by the node, sampled before the edge that takes them
  always @(posedge ring_clk) begin
    if (u_node.accept === 1'b1) begin
      accepted[ring_in_data[31:0]] = accepted.exists(ring_in_data[31:0]) ? accepted[ring_in_data[31:0]] + 1 : 1;
      last_accepted = ring_in_data[31:0];
      accepted_any  = 1'b1;
    end
  end

  // replies from the node's reply register, and requests refused in place
  logic [47:0] reply_log   [$];
  logic [31:0] refused_log [$];

  always @(posedge ring_clk) begin
    if (u_node.rst === 1'b0 && u_node.reply_full === 1'b1 && ring_in_valid === 1'b0) begin
      reply_log.push_back(u_node.reply_word);
    end
    if (u_node.rst === 1'b0 && u_node.refuse === 1'b1) begin
      refused_log.push_back(ring_in_data[31:0]);
    end
  end

  // requests that the core answered with an error while the bench watches
  bit          watching_errors;
  bit          error_answered [logic [31:0]];

  always @(posedge ring_clk) begin
    if (watching_errors && u_node.reply_ready === 1'b1 && u_node.rsp_error === 1'b1) begin
      error_answered[u_node.req_data] = 1'b1;
    end
  end

  // set once the node has seen the last core reset
  bit          core_seen;

  always @(negedge core_rst_n) begin
    core_seen = 1'b0;
  end

  always @(posedge ring_clk) begin
    if (u_node.core_reset_seen === 1'b1) begin
      core_seen = 1'b1;
    end
  end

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
    if (u_reg.rst === 1'b1) begin
      last_core_reset_at = $realtime;
    end
    if (u_reg.execute_valid === 1'b1 && u_reg.rst === 1'b0) begin
      logic [31:0] data;
      data = u_reg.capture_data;
      if (!accepted.exists(data)) begin
        phantoms++;
        fail($sformatf("phantom access: 0x%03x data 0x%08x never taken by the node", u_reg.capture_addr, data));
      end else if (executions.exists(data)) begin
        replays++;
        fail($sformatf("access with data 0x%08x executed again", data));
      end
      executions[data]  = executions.exists(data) ? executions[data] + 1 : 1;
      executed_at[data] = $realtime;
    end
  end

  function automatic int count_of(ref int table_in [logic [31:0]], input logic [31:0] key);
    return table_in.exists(key) ? table_in[key] : 0;
  endfunction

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

  logic [31:0] tag_next = 32'h1000_0000;

  function automatic logic [31:0] new_tag();
    tag_next++;
    return tag_next;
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

  // waits until no reply is due and the node can take a request
  task automatic settle();
    int guard = 0;
    idle(2);
    while ((u_node.waiting || u_node.reply_full || u_node.hold || u_node.rst || u_node.core_reset_seen ||
            req_toggle !== u_node.ack_sync || u_reg.link_hold || u_reg.busy) && guard < 40 * TIMEOUT) begin
      idle(1);
      guard++;
    end
    idle(2);
    if (guard >= 40 * TIMEOUT) begin
      fail("crossing never returned to idle");
    end
  endtask

  // the reply to a word presented at edge_number, if any
  function automatic int reply_index(input logic [31:0] data, input logic [9:0] addr, input logic [1:0] op);
    foreach (out_log[i]) begin
      if (out_log[i].word[47] && out_log[i].word[45:42] == 4'd0 && out_log[i].word[41:32] == addr &&
          (out_log[i].word[47:46] == OP_ERROR || op == OP_READ || out_log[i].word[31:0] == data)) begin
        return i;
      end
    end
    return -1;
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
    ring_access(OP_READ, addr, new_tag(), reply);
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
    ring_access(op, addr, new_tag(), reply);
    if (reply !== ring_word(OP_ERROR, 4'd0, addr, 32'd0)) begin
      fail($sformatf("access 0x%03x: reply 0x%012x, want an error reply", addr, reply));
    end
  endtask

  // accesses so far, odd or even
  task automatic set_parity(input bit odd);
    if (req_toggle !== odd) begin
      read_expect(ADDR_ID, 32'h5750_4353);
    end
    if (req_toggle !== odd) begin
      fail("request toggle parity");
    end
  endtask

  // A write to SCRATCH on every free edge from the next one until the node
  // takes one, called at a falling edge. Writes before edge discard_before get no
  // reply, the other refused ones an error reply in their own place, and the
  // taken one runs once and is answered OK. Returns the edge that took it.
  task automatic first_access(input string when, input int unsigned discard_before,
                              output int unsigned taken_edge);
    int unsigned edge_number;
    logic [31:0] data;
    logic [31:0] sent [int unsigned];
    int          guard;
    int          start;
    start      = out_log.size();
    taken_edge = 0;
    guard      = 0;
    do begin
      // one access outstanding at most, as the master keeps it
      if (u_node.waiting === 1'b1 || u_node.reply_full === 1'b1) begin
        present(1'b0, 48'd0, edge_number);
      end else begin
        data = new_tag();
        present(1'b1, ring_word(OP_WRITE, 4'd0, ADDR_SCRATCH, data), edge_number);
        sent[edge_number] = data;
      end
      @(posedge ring_clk);
      if (u_node.accept === 1'b1 || accepted.exists(data)) begin
        taken_edge = edge_number;
      end
      @(negedge ring_clk);
      guard++;
    end while (taken_edge == 0 && guard < 40 * TIMEOUT);
    present(1'b0, 48'd0, edge_number);
    if (taken_edge == 0) begin
      fail($sformatf("%s: no request taken", when));
      return;
    end
    idle(TIMEOUT);

    foreach (sent[sent_edge]) begin
      int ok_found    = 0;
      int error_found = 0;
      int at_edge     = 0;
      for (int i = start; i < out_log.size(); i++) begin
        if (out_log[i].word == ring_word(OP_OK, 4'd0, ADDR_SCRATCH, sent[sent_edge])) begin
          ok_found++;
        end
        if (out_log[i].edge_number == sent_edge) begin
          at_edge++;
          if (out_log[i].word == ring_word(OP_ERROR, 4'd0, ADDR_SCRATCH, 32'd0)) begin
            error_found++;
          end
        end
      end
      if (sent_edge == taken_edge) begin
        if (ok_found != 1 || count_of(executions, sent[sent_edge]) != 1) begin
          fail($sformatf("%s: first taken write at edge %0d has %0d OK replies and %0d executions",
                         when, sent_edge, ok_found, count_of(executions, sent[sent_edge])));
        end
      end else begin
        if (ok_found != 0 || count_of(executions, sent[sent_edge]) != 0) begin
          fail($sformatf("%s: refused write at edge %0d answered OK or executed", when, sent_edge));
        end
        if (sent_edge < discard_before && at_edge != 0) begin
          fail($sformatf("%s: word at edge %0d answered while the node is in reset", when, sent_edge));
        end
        if (sent_edge >= discard_before && error_found != 1) begin
          fail($sformatf("%s: refused write at edge %0d without its error reply in place", when, sent_edge));
        end
      end
    end
    read_expect(ADDR_SCRATCH, sent[taken_edge]);
  endtask

  // ring_rst_n low from the next edge for low_cycles edges; returns at the
  // falling edge before k, the first edge that samples it high
  task automatic ring_reset(input int low_cycles, output int unsigned first_high_edge);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (low_cycles) @(negedge ring_clk);
    ring_rst_n      = 1'b1;
    first_high_edge = ring_cycle + 1;
  endtask

  // core_rst_n low for low_cycles core cycles from the next falling edge
  task automatic core_reset(input int low_cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (low_cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // every access taken by the node has been answered or cut by a reset, and
  // the node and the core agree on the toggles
  task automatic check_quiet(input string when);
    settle();
    if (req_toggle !== ack_toggle) begin
      fail($sformatf("%s: toggles differ, request %b acknowledge %b", when, req_toggle, ack_toggle));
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
    settle();
    checking_x = 1'b1;
    if ($isunknown({req_toggle, ack_toggle}) || req_toggle !== ack_toggle) begin
      fail($sformatf("toggles after power-up: request %b acknowledge %b", req_toggle, ack_toggle));
    end
    if (executions.size() != 0) begin
      fail("core executed an access at power-up");
    end
  endtask

  task automatic test_read_write();
    $display("test read_write");
    read_expect(ADDR_ID, 32'h5750_4353);
    read_expect(10'h001, 32'd16384);
    write_expect(ADDR_SCRATCH, 32'h89AB_CDEF);
    read_expect(ADDR_SCRATCH, 32'h89AB_CDEF);
    write_expect(10'h045, 32'h0000_0045);
  endtask

  task automatic test_forwarding();
    int unsigned edges [$];
    logic [47:0] words [$];
    logic [47:0] expected;
    int unsigned edge_number;
    int          executed_before;
    $display("test forwarding");
    executed_before = executions.size();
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
    if (executions.size() != executed_before) begin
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
    read_expect(ADDR_ID, 32'h5750_4353);
  endtask

  task automatic test_busy();
    int unsigned read_edge;
    int unsigned write_edge;
    int unsigned edge_number;
    logic [31:0] value;
    logic [47:0] stream [$];
    $display("test busy");
    value = new_tag();
    write_expect(ADDR_SCRATCH, value);

    // second request while the first waits: refused at once
    out_log.delete();
    drive(1'b1, ring_word(OP_READ, 4'd0, ADDR_SCRATCH, new_tag()), read_edge);
    drive(1'b1, ring_word(OP_WRITE, 4'd0, ADDR_SCRATCH, 32'h0000_2222), write_edge);
    idle(TIMEOUT / 2);
    if (out_log.size() != 2) begin
      fail($sformatf("%0d words for two requests", out_log.size()));
    end else begin
      if (out_log[0].word !== ring_word(OP_ERROR, 4'd0, ADDR_SCRATCH, 32'd0) || out_log[0].edge_number != write_edge) begin
        fail($sformatf("busy refusal 0x%012x at edge %0d, want edge %0d", out_log[0].word,
                       out_log[0].edge_number, write_edge));
      end
      if (out_log[1].word !== ring_word(OP_OK, 4'd0, ADDR_SCRATCH, value)) begin
        fail($sformatf("read reply 0x%012x", out_log[1].word));
      end
    end
    if (count_of(executions, 32'h0000_2222) != 0) begin
      fail("refused write executed");
    end

    // reply held while words pass, sent in the first free cycle
    out_log.delete();
    drive(1'b1, ring_word(OP_READ, 4'd0, ADDR_SCRATCH, new_tag()), read_edge);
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
      if (out_log[12].word !== ring_word(OP_OK, 4'd0, ADDR_SCRATCH, value)) begin
        fail($sformatf("held reply 0x%012x", out_log[12].word));
      end
    end
  endtask

  // Ring reset of 1 to 4 cycles, falling at a chosen edge around a write,
  // after odd and even access counts. The write runs at most once, is
  // answered only if it ran, and the first request taken afterwards runs.
  task automatic test_ring_reset_mid_access();
    int unsigned request_edge;
    int unsigned first_high_edge;
    int unsigned edge_number;
    int unsigned taken_edge;
    logic [31:0] value;
    int          worst;
    $display("test ring_reset_mid_access");
    write_expect(10'h040, 32'd1);

    for (int low = 1; low <= 4; low += 3) begin
      worst = 0;
      for (int parity = 0; parity < 2; parity++) begin
        for (int phase = -3; phase <= 4; phase++) begin
          set_parity(parity[0]);
          value = new_tag();
          out_log.delete();

          // ring_rst_n first sampled low at request_edge + phase
          request_edge = ring_cycle + 6;
          fork
            begin
              before_edge(request_edge);
              present(1'b1, ring_word(OP_WRITE, 4'd0, ADDR_SCRATCH, value), edge_number);
              idle(1);
            end
            begin
              before_edge(request_edge + phase - 1);
              ring_reset(low, first_high_edge);
            end
          join

          // requests from edge k + 3, the first that a reset of any length lets through
          if (ring_cycle + 1 < first_high_edge + 3) begin
            before_edge(first_high_edge + 3);
          end
          first_access($sformatf("ring reset %0d cycles phase %0d %0s", low, phase, parity != 0 ? "odd" : "even"),
                       first_high_edge + 3, taken_edge);
          if (taken_edge < first_high_edge + 3) begin
            fail($sformatf("request taken at edge k + %0d after a ring reset", taken_edge - first_high_edge));
          end
          if (int'(taken_edge - first_high_edge) > worst) begin
            worst = taken_edge - first_high_edge;
          end

          // the cut write: at most once, and an OK reply only if it ran
          if (count_of(executions, value) > 1) begin
            fail($sformatf("phase %0d: cut write replayed", phase));
          end
          foreach (out_log[i]) begin
            if (out_log[i].word == ring_word(OP_OK, 4'd0, ADDR_SCRATCH, value) && count_of(executions, value) != 1) begin
              fail($sformatf("phase %0d: cut write answered OK but not executed", phase));
            end
          end
          check_quiet("ring reset");
        end
      end
      $display("ring reset of %0d cycles: first request taken at edge k + %0d at most", low, worst);
    end

    // core kept its configuration
    read_expect(10'h040, 32'd1);
    if (group_rst !== 2'b00) begin
      fail("group reset during a ring reset");
    end
    write_expect(10'h040, 32'd0);
  endtask

  // Core reset of 1, 2 and 6 cycles at a range of times around a write,
  // after odd and even counts. The write gets an error reply unless it ran
  // before the reset, and the first request taken afterwards runs.
  task automatic test_core_reset_mid_access();
    int unsigned request_edge;
    int unsigned taken_edge;
    logic [31:0] value;
    logic [47:0] reply;
    int          error_replies;
    int          ok_replies;
    int          guard;
    int          lengths [3] = '{1, 2, 6};
    real         step_ns;
    $display("test core_reset_mid_access");

    error_replies = 0;
    ok_replies    = 0;
    step_ns       = ring_period_ns / 3.0 > 0.3 ? ring_period_ns / 3.0 : 0.3;
    foreach (lengths[n]) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (real offset_ns = -ring_period_ns; offset_ns <= 4.0 * ring_period_ns; offset_ns += step_ns) begin
          set_parity(parity[0]);
          value = new_tag();
          out_log.delete();
          reply_log.delete();
          refused_log.delete();
          fork
            begin
              drive(1'b1, ring_word(OP_WRITE, 4'd0, ADDR_SCRATCH, value), request_edge);
              idle(1);
            end
            begin
              @(negedge ring_clk);
              #(ring_half_ns + offset_ns + ring_period_ns);
              core_reset(lengths[n]);
            end
          join

          // the node sees every core reset, however short
          guard = 0;
          while (!core_seen && guard < 20 * TIMEOUT) begin
            idle(1);
            guard++;
          end
          if (!core_seen) begin
            fail($sformatf("core reset %0d cycles at %0.2f ns never seen by the node", lengths[n], offset_ns));
          end
          // requests on every edge until one is taken
          @(negedge ring_clk);
          first_access($sformatf("core reset %0d cycles at %0.2f ns", lengths[n], offset_ns), 0, taken_edge);
          // the cut write: refused in place, or one reply from the reply register
          settle();
          if (!accepted.exists(value)) begin
            if (!(value inside {refused_log})) begin
              fail($sformatf("core reset %0d cycles at %0.2f ns: write neither taken nor refused", lengths[n], offset_ns));
            end
            error_replies++;
          end else if (reply_log.size() == 0) begin
            fail($sformatf("core reset %0d cycles at %0.2f ns: no reply", lengths[n], offset_ns));
          end else begin
            reply = reply_log[0];
            if (reply[47:46] == OP_ERROR) begin
              error_replies++;
              if (reply !== ring_word(OP_ERROR, 4'd0, ADDR_SCRATCH, 32'd0)) begin
                fail("error reply fields");
              end
              if (count_of(executions, value) != 0 && executed_at[value] > last_core_reset_at) begin
                fail($sformatf("core reset %0d cycles at %0.2f ns: write answered with an error ran", lengths[n], offset_ns));
              end
            end else if (reply !== ring_word(OP_OK, 4'd0, ADDR_SCRATCH, value) || count_of(executions, value) != 1) begin
              fail($sformatf("core reset %0d cycles at %0.2f ns: reply 0x%012x, %0d executions", lengths[n], offset_ns,
                             reply, count_of(executions, value)));
            end else begin
              ok_replies++;
            end
          end

          if (count_of(executions, value) > 1) begin
            fail($sformatf("core reset at %0.2f ns: write replayed", offset_ns));
          end
          check_quiet("core reset");
        end
      end
    end
    $display("core reset around an access: %0d error replies, %0d OK replies", error_replies, ok_replies);
    if (error_replies == 0 || ok_replies == 0) begin
      fail("core reset times do not cover both outcomes");
    end
  endtask

  // A long core reset released at a range of times within a ring_clk cycle:
  // requests on every free edge after the release, the first taken no later
  // than edge ceil(5 T_c / T_r) + 4, and never on the second.
  task automatic test_core_reset_release();
    int unsigned release_edge;
    int unsigned taken_edge;
    int          bound;
    int          worst;
    $display("test core_reset_release");
    bound = $ceil(5.0 * 2.0 * CORE_HALF_NS / ring_period_ns) + 4;
    worst = 0;
    for (int step = 0; step < 8; step++) begin
      @(negedge core_clk);
      core_rst_n = 1'b0;
      repeat (8) @(negedge ring_clk);
      repeat (20) @(negedge core_clk);
      @(posedge ring_clk);
      #(ring_period_ns * (real'(step) + 0.5) / 8.0);
      core_rst_n   = 1'b1;
      release_edge = ring_cycle;
      @(negedge ring_clk);
      first_access($sformatf("core reset released %0d/8 into a ring cycle", step), 0, taken_edge);
      if (int'(taken_edge - release_edge) > bound || taken_edge - release_edge <= 2) begin
        fail($sformatf("first request after the core reset taken on edge %0d after the release, want 3 to %0d",
                       taken_edge - release_edge, bound));
      end
      if (int'(taken_edge - release_edge) > worst) begin
        worst = taken_edge - release_edge;
      end
      check_quiet("core reset release");
    end
    $display("core reset release: first request taken on ring edge %0d after core_rst_n rises at most", worst);
  endtask

  // The core clock stops with an access in flight and a ring reset follows:
  // the node refuses until the core has acknowledged, and the cut write runs
  // once at most.
  task automatic test_ring_reset_slow_core();
    int unsigned first_high_edge;
    int unsigned edge_number;
    int unsigned taken_edge;
    logic [31:0] value;
    $display("test ring_reset_slow_core");
    value = new_tag();
    out_log.delete();
    drive(1'b1, ring_word(OP_WRITE, 4'd0, ADDR_SCRATCH, value), edge_number);
    core_clock_on = 1'b0;
    idle(1);
    ring_reset(3, first_high_edge);
    before_edge(first_high_edge + 3);
    present(1'b1, ring_word(OP_WRITE, 4'd0, ADDR_SCRATCH, new_tag()), edge_number);
    idle(4);
    if (out_log.size() != 1 || out_log[0].word !== ring_word(OP_ERROR, 4'd0, ADDR_SCRATCH, 32'd0) ||
        out_log[0].edge_number != first_high_edge + 3) begin
      fail("request while the core has not acknowledged the ring reset not refused at once");
    end
    core_clock_on = 1'b1;
    first_access("ring reset with the core clock stopped", 0, taken_edge);
    if (count_of(executions, value) > 1) begin
      fail("slow core: cut write replayed");
    end
    check_quiet("slow core");
  endtask

  // Both domains reset, overlapping in either order, after odd and even
  // counts: no access runs and the toggles meet again.
  task automatic test_joint_resets();
    int unsigned first_high_edge;
    int unsigned taken_edge;
    int          executed_before;
    $display("test joint_resets");
    for (int order = 0; order < 3; order++) begin
      for (int parity = 0; parity < 2; parity++) begin
        set_parity(parity[0]);
        executed_before = executions.size();
        case (order)
          0: begin
            // short core pulse inside a ring reset
            @(negedge ring_clk);
            ring_rst_n = 1'b0;
            repeat (2) @(negedge ring_clk);
            core_reset(2);
            repeat (6) @(negedge ring_clk);
            ring_reset(1, first_high_edge);
          end
          1: begin
            // one-cycle ring pulse inside a core reset
            fork
              core_reset(int'(8.0 * ring_period_ns / (2.0 * CORE_HALF_NS)) + 4);
              begin
                repeat (2) @(negedge ring_clk);
                ring_reset(1, first_high_edge);
              end
            join
          end
          default: begin
            // released together
            @(negedge ring_clk);
            ring_rst_n = 1'b0;
            core_rst_n = 1'b0;
            repeat (3) @(negedge ring_clk);
            core_rst_n      = 1'b1;
            ring_rst_n      = 1'b1;
            first_high_edge = ring_cycle + 1;
          end
        endcase
        @(negedge ring_clk);
        first_access($sformatf("joint reset %0d %0s", order, parity != 0 ? "odd" : "even"), first_high_edge + 3,
                     taken_edge);
        if (executions.size() != executed_before + 2) begin
          fail($sformatf("joint reset %0d: %0d accesses run, want the first after reset and its read",
                         order, executions.size() - executed_before));
        end
        check_quiet("joint reset");
      end
    end
  endtask

  // Design review case R30. A ring reset, a one-cycle core reset pulse while
  // the core acknowledges it, and a second ring reset within the handshake's
  // round trip, with a write presented on every free edge. A write that the
  // core answered with an error must never run later.
  task automatic test_ring_reset_pair();
    int unsigned first_high_edge;
    int unsigned second_high_edge;
    int unsigned edge_number;
    real         core_step_ns;
    int          trials;
    int          misses;
    $display("test ring_reset_pair");
    core_step_ns = (2.0 * ring_period_ns + 8.0 * 2.0 * CORE_HALF_NS) / 12.0;
    if (core_step_ns < 2.0 * CORE_HALF_NS) begin
      core_step_ns = 2.0 * CORE_HALF_NS;
    end
    trials = 0;
    misses = 0;
    for (int core_step = 0; core_step <= 12; core_step++) begin
      for (int ring_step = 0; ring_step <= 8; ring_step++) begin
        settle();
        error_answered.delete();
        watching_errors = 1'b1;
        ring_reset(1, first_high_edge);
        @(posedge ring_reset_ack);
        fork
          begin
            #(core_step * core_step_ns);
            core_reset(1);
          end
          begin
            repeat (ring_step) @(negedge ring_clk);
            ring_reset(1, second_high_edge);
          end
          begin
            // one access outstanding at most, as the master keeps it
            repeat (40) begin
              @(negedge ring_clk);
              if (u_node.waiting === 1'b1 || u_node.reply_full === 1'b1) begin
                present(1'b0, 48'd0, edge_number);
              end else begin
                present(1'b1, ring_word(OP_WRITE, 4'd0, ADDR_SCRATCH, new_tag()), edge_number);
              end
            end
            @(negedge ring_clk);
            present(1'b0, 48'd0, edge_number);
          end
        join
        settle();
        watching_errors = 1'b0;
        trials++;
        foreach (error_answered[tag]) begin
          if (executions.exists(tag)) begin
            misses++;
            fail($sformatf("ring reset pair, core reset %0.2f ns and ring reset %0d edges after the acknowledge: write 0x%08x answered with an error ran",
                           core_step * core_step_ns, ring_step, tag));
          end
        end
        check_quiet("ring reset pair");
      end
    end
    $display("ring reset pair: %0d of %0d trials ran a write answered with an error", misses, trials);
  endtask

  // Edges k, k+1 and k+2 after ring_rst_n rises discard every word; from
  // k+3 words for other nodes pass.
  task automatic test_first_word();
    int unsigned first_high_edge;
    int unsigned edge_number;
    int unsigned taken_edge;
    $display("test first_word");

    out_log.delete();
    ring_reset(4, first_high_edge);
    present(1'b1, ring_word(OP_OK, 4'd1, 10'd0, 32'd0), edge_number);
    drive(1'b1, ring_word(OP_WRITE, 4'd2, 10'd1, 32'd1), edge_number);
    drive(1'b1, ring_word(OP_WRITE, 4'd0, ADDR_SCRATCH, new_tag()), edge_number);
    if (edge_number != first_high_edge + 2) begin
      fail("bench timing of the discarded words");
    end
    drive(1'b1, ring_word(OP_OK, 4'd1, 10'd3, 32'd3), edge_number);
    idle(TIMEOUT / 2);
    if (out_log.size() != 1 || out_log[0].word !== ring_word(OP_OK, 4'd1, 10'd3, 32'd3) ||
        out_log[0].edge_number != first_high_edge + 3) begin
      fail($sformatf("%0d words after ring reset, first at edge %0d, want one at edge %0d",
                     out_log.size(), out_log.size() > 0 ? out_log[0].edge_number : 0, first_high_edge + 3));
    end
    check_quiet("first word");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    $display("ring period %0.3f ns, core period %0.3f ns", ring_period_ns, 2.0 * CORE_HALF_NS);
    test_power_up();
    test_read_write();
    test_forwarding();
    test_errors();
    test_busy();
    test_ring_reset_mid_access();
    test_ring_reset_slow_core();
    test_core_reset_mid_access();
    test_core_reset_release();
    test_joint_resets();
    test_ring_reset_pair();
    test_first_word();

    if (phantoms != 0 || replays != 0) begin
      $display("%0d phantom and %0d replayed accesses", phantoms, replays);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
