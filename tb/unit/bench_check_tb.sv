// ----------------------------------------------------------------------------
// bench_check_tb.sv
// Feeds the testbench checker legal and illegal block streams
// ----------------------------------------------------------------------------

module bench_check_tb;

  `include "waveney_pcs_tb_line.svh"
  `include "waveney_pcs_tb_check.svh"

  int failures;

  // ==========================================================================
  // Stream of group 0 port 0 from transmitter 0 in quad mode
  // ==========================================================================

  function automatic logic [65:0] sent(input longint seq);
    return expect_block[0][0][int'(seq % EXPECT_DEPTH)];
  endfunction

  function automatic void start_case(input int stream = STREAM_BLOCKS);
    line_init(3);
    tx_stream[0] = stream;
    tx_configure(0, MODE_QUAD, 16);
    for (longint b = 0; b < 600; b++)
      void'(line_get(0, 0, b));
    group_mode[0] = MODE_QUAD;
    check_source_tx[0][0] = 0;
    check_source_port[0][0] = 0;
    check_reset_group(0);
    loss_allowed[0] = 0;
    overflow_allowed[0] = 0;
    latency_enable[0] = 0;
    check_inserted[0][0] = 0;
    check_deleted[0][0] = 0;
    check_error_blocks[0][0] = 0;
    check_errors = 0;
  endfunction

  function automatic longint find_kind(input longint from, input int kind);
    for (longint seq = from; seq < 590; seq++)
      if (expect_kind[0][0][int'(seq % EXPECT_DEPTH)] == kind)
        return seq;
    return -1;
  endfunction

  // Sends blocks first..last, with one change at position at: 0 none, 1 drop, 2 insert an idle after,
  // 3 replace by the error block
  function automatic void send(input longint first, input longint last, input longint at, input int change);
    for (longint seq = first; seq <= last; seq++) begin
      if (seq == at && change == 1)
        continue;
      if (seq == at && change == 3) begin
        check_block(0, 0, ERROR_BLOCK, seq);
        continue;
      end
      check_block(0, 0, sent(seq), seq);
      if (seq == at && change == 2)
        check_block(0, 0, IDLE_BLOCK, seq);
    end
  endfunction

  // Characters of blocks 0 to 399 with count idles taken out of the first gap after block from,
  // and a data bit flipped at character flip, sent again as blocks
  function automatic void send_characters(input longint from, input int count, input int flip);
    logic [10:0] chars  [8];
    logic [10:0] stream [3200];
    logic [10:0] group  [8];
    int          size;
    int          removed;
    size = 0;
    removed = 0;
    for (longint seq = 0; seq < 400; seq++) begin
      void'(block_characters(sent(seq), chars));
      for (int j = 0; j < 8; j++) begin
        if (seq >= from && removed < count && chars[j] == IDLE_CHAR) begin
          removed = removed + 1;
          continue;
        end
        stream[size] = chars[j];
        size = size + 1;
      end
    end
    if (flip >= 0)
      stream[flip][0] = ~stream[flip][0];
    for (int n = 0; n + 8 <= size; n = n + 8) begin
      for (int j = 0; j < 8; j++)
        group[j] = stream[n + j];
      check_block(0, 0, encode_characters(group), longint'(n / 8));
    end
  endfunction

  task automatic expect_outcome(input string name, input int should_fail);
    if ((check_errors != 0) != (should_fail != 0)) begin
      failures = failures + 1;
      $display("CHECKER %s: %0d errors, expected %s", name, check_errors, should_fail ? "some" : "none");
    end else begin
      $display("checker %s: %0d errors as expected", name, check_errors);
    end
  endtask

  initial begin
    longint at;
    failures = 0;

    start_case();
    send(0, 500, -1, 0);
    expect_outcome("in order", 0);

    start_case();
    at = find_kind(100, KIND_IDLE);
    send(0, 500, at, 1);
    expect_outcome("idle deleted", 0);

    start_case();
    at = find_kind(100, KIND_TERMINATE);
    send(0, 500, at, 2);
    expect_outcome("idle inserted after a terminate", 0);

    start_case();
    at = find_kind(100, KIND_DATA);
    send(0, 500, at, 2);
    expect_outcome("idle inserted inside a frame", 1);

    start_case();
    at = find_kind(100, KIND_DATA);
    send(0, 500, at, 1);
    expect_outcome("data block lost", 1);

    start_case();
    at = find_kind(100, KIND_START);
    send(0, 500, at, 1);
    expect_outcome("start block lost", 1);

    start_case();
    at = find_kind(100, KIND_DATA);
    check_block(0, 0, sent(0), 0);
    send(1, at - 1, -1, 0);
    check_block(0, 0, sent(at) ^ (66'd1 << 20), at);
    expect_outcome("data bit flipped", 1);

    // overflow: error block, then blocks up to the next start are missing
    start_case();
    overflow_allowed[0] = 1;
    at = find_kind(100, KIND_DATA);
    send(0, at, at, 3);
    send(find_kind(at, KIND_START), 500, -1, 0);
    expect_outcome("error block at an overflow cut", 0);
    if (check_error_blocks[0][0] != 1) begin
      failures = failures + 1;
      $display("CHECKER error blocks counted %0d", check_error_blocks[0][0]);
    end

    start_case();
    overflow_allowed[0] = 1;
    at = find_kind(100, KIND_DATA);
    send(0, at, at, 3);
    send(find_kind(at, KIND_START) + 1, 500, -1, 0);
    expect_outcome("no start block after the error block", 1);

    start_case();
    at = find_kind(100, KIND_DATA);
    send(0, at, at, 3);
    expect_outcome("error block without a stall", 1);

    start_case();
    loss_allowed[0] = 1;
    send(0, 200, -1, 0);
    send(260, 500, -1, 0);
    expect_outcome("gap while loss is allowed", 0);

    // character streams: four idles out of a gap, half a block out of step from there on
    start_case(STREAM_START4);
    send_characters(100, 4, -1);
    expect_outcome("four idles out of a gap", 0);
    if (check_deleted[0][0] != 1) begin
      failures = failures + 1;
      $display("CHECKER groups of four deleted %0d", check_deleted[0][0]);
    end

    start_case(STREAM_START4);
    send_characters(100, 2, -1);
    expect_outcome("two idles out of a gap", 1);

    start_case(STREAM_START4);
    send_characters(100, 4, 1200);
    expect_outcome("data byte changed half a block out of step", 1);

    if (failures == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL %0d checker cases", failures);
    $finish;
  end

endmodule
