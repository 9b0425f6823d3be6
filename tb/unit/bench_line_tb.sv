// ----------------------------------------------------------------------------
// bench_line_tb.sv
// Checks the testbench line model against the reference model
// ----------------------------------------------------------------------------

module bench_line_tb;

  `include "waveney_pcs_tb_line.svh"

  localparam int MAX_CYCLES   = 4096;
  localparam int CONFIG_WORDS = 257;
  localparam int EXPECT_WORDS = 8 * 256;

  logic [31:0]  config_word [CONFIG_WORDS];
  logic [327:0] word_file   [MAX_CYCLES];
  logic [139:0] expect_file [EXPECT_WORDS];
  logic [135:0] scrambler_file [65];
  logic [83:0]  marker_file [24];
  string        folder;
  string        name;
  int           errors;

  task automatic mismatch(input string text);
    errors = errors + 1;
    if (errors <= 20)
      $display("MISMATCH %s", text);
  endtask

  // ==========================================================================
  // Scrambler and marker vectors
  // ==========================================================================

  task automatic check_vectors();
    logic [65:0] block;
    logic [65:0] scrambled;
    $readmemh({folder, "/scrambler_vectors.hex"}, scrambler_file);
    $readmemh({folder, "/marker_vectors.hex"}, marker_file);
    tx_history[1][2] = reverse58(scrambler_seed(7, 1, 2));
    if (reverse58(tx_history[1][2]) != scrambler_file[0][57:0])
      mismatch("scrambler seed");
    for (int n = 0; n < 64; n++) begin
      block = scrambler_file[n + 1][133:68];
      scrambled = scramble(1, 2, block);
      if (scrambled != scrambler_file[n + 1][65:0])
        mismatch($sformatf("scrambled block %0d: %017x, model %017x", n, scrambled, scrambler_file[n + 1][65:0]));
    end
    for (int n = 0; n < 24; n++) begin
      block = marker_block(n % 20, marker_file[n][83:76], n >= 20);
      if (block != marker_file[n][65:0])
        mismatch($sformatf("marker %0d: %017x, model %017x", n, block, marker_file[n][65:0]));
      if (block_parity(block) != marker_file[n][75:68])
        mismatch($sformatf("parity of marker %0d", n));
    end
  endtask

  // ==========================================================================
  // Line case
  // ==========================================================================

  task automatic check_line(input string case_name);
    int          w;
    int          cycles;
    logic [7:0]  valid;
    logic [319:0] data;
    logic [139:0] entry;
    int          slot;
    $readmemh({folder, "/", case_name, "_config.hex"}, config_word);
    line_init(config_word[0]);
    tx_stream[0] = int'(config_word[255]);
    tx_stream[1] = int'(config_word[256]);
    w = 1;
    for (int tx = 0; tx < 2; tx++) begin
      for (int lane = 0; lane < 20; lane++)
        tx_lane_map[tx][lane] = int'(config_word[w + 2 + lane]);
      tx_configure(tx, int'(config_word[w]), int'(config_word[w + 1]));
      w = w + 22;
    end
    for (int i = 0; i < 8; i++) begin
      lane_tx[i]          = int'(config_word[w]);
      lane_position[i]    = int'(config_word[w + 1]);
      lane_skew[i]        = int'(config_word[w + 2]);
      lane_ppm[i]         = int'($signed(config_word[w + 3]));
      lane_ten_gig[i]     = int'(config_word[w + 4]);
      lane_accumulator[i] = longint'(config_word[w + 5]);
      lane_start[i]       = int'(config_word[w + 6]);
      lane_noise[i]       = int'(config_word[w + 7]);
      drift_first[i]      = longint'(config_word[w + 8]);
      drift_last[i]       = longint'(config_word[w + 9]);
      drift_ppm[i]        = int'($signed(config_word[w + 10]));
      w = w + 11;
    end
    for (int tx = 0; tx < 2; tx++) begin
      for (int lane = 0; lane < 20; lane++) begin
        bip_inject[tx][lane]     = int'(config_word[w + lane]);
        marker_corrupt[tx][lane] = int'(config_word[w + 20 + lane]);
        header_corrupt[tx][lane] = int'(config_word[w + 40 + lane]);
      end
      w = w + 60;
    end
    cycles = int'(config_word[w]);
    for (int i = 0; i < 8; i++)
      lane_restart(i);

    // lane words
    $readmemh({folder, "/", case_name, "_words.hex"}, word_file);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      line_step(longint'(cycle), valid, data);
      if (valid != word_file[cycle][327:320])
        mismatch($sformatf("%s cycle %0d: lane_valid %02x, model %02x", case_name, cycle, valid, word_file[cycle][327:320]));
      for (int i = 0; i < 8; i++)
        if (valid[i] && data[40 * i +: 40] != word_file[cycle][40 * i +: 40])
          mismatch($sformatf("%s cycle %0d lane %0d: word %010x, model %010x", case_name, cycle, i,
                             data[40 * i +: 40], word_file[cycle][40 * i +: 40]));
    end

    // expected streams and last-bit cycles
    $readmemh({folder, "/", case_name, "_expect.hex"}, expect_file);
    for (int tx = 0; tx < 2; tx++)
      for (int port = 0; port < 4; port++)
        for (int seq = 0; seq < 256; seq++) begin
          entry = expect_file[(tx * 4 + port) * 256 + seq];
          slot = seq % EXPECT_DEPTH;
          if (entry == {140{1'b1}}) begin
            if (expect_seq[tx][port][slot] == longint'(seq))
              mismatch($sformatf("%s tx %0d port %0d seq %0d: sent, model did not", case_name, tx, port, seq));
            continue;
          end
          if (expect_seq[tx][port][slot] != longint'(seq)) begin
            mismatch($sformatf("%s tx %0d port %0d seq %0d: not sent", case_name, tx, port, seq));
            continue;
          end
          if (expect_block[tx][port][slot] != entry[65:0])
            mismatch($sformatf("%s tx %0d port %0d seq %0d: block %017x, model %017x", case_name, tx, port, seq,
                               expect_block[tx][port][slot], entry[65:0]));
          if (expect_lane[tx][port][slot] != int'(entry[75:68]) || expect_index[tx][port][slot] != longint'(entry[107:76]))
            mismatch($sformatf("%s tx %0d port %0d seq %0d: lane %0d index %0d, model lane %0d index %0d", case_name,
                               tx, port, seq, expect_lane[tx][port][slot], expect_index[tx][port][slot],
                               entry[75:68], entry[107:76]));
          else if (line_tag[tx][expect_lane[tx][port][slot]][int'(expect_index[tx][port][slot] % ROUND_DEPTH)]
                   == expect_index[tx][port][slot]
                   && line_lastbit[tx][expect_lane[tx][port][slot]][int'(expect_index[tx][port][slot] % ROUND_DEPTH)]
                   != longint'($signed(entry[139:108])))
            mismatch($sformatf("%s tx %0d port %0d seq %0d: last bit cycle %0d, model %0d", case_name, tx, port, seq,
                               line_lastbit[tx][expect_lane[tx][port][slot]][int'(expect_index[tx][port][slot] % ROUND_DEPTH)],
                               $signed(entry[139:108])));
        end
    if (line_errors != 0)
      mismatch($sformatf("%s: %0d reads of overwritten line blocks", case_name, line_errors));
    $display("case %s: %0d cycles compared", case_name, cycles);
  endtask

  initial begin
    errors = 0;
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    check_vectors();
    check_line("line_hundred_forty");
    check_line("line_quad_hundred");
    check_line("line_quad_streams");
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
