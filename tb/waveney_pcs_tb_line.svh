// ----------------------------------------------------------------------------
// waveney_pcs_tb_line.svh
// Transmit PCS and line model of the testbench
// ----------------------------------------------------------------------------

// ============================================================================
// Constants
// ============================================================================

localparam longint ROUND_DEPTH  = 256;        // line blocks kept per PCS lane
localparam longint EXPECT_DEPTH = 4096;       // expected blocks kept per port
localparam longint MARKER_FIRST = 256;        // round of the first marker, modulo the interval
localparam longint FALSE_DELAY  = 5;          // rounds from a marker to a false one
localparam int TX_LANES       = 20;

localparam int MODE_100G      = 0;
localparam int MODE_40G       = 1;
localparam int MODE_QUAD      = 2;
localparam int MODE_OFF       = 3;

localparam int KIND_DATA      = 0;
localparam int KIND_START     = 1;
localparam int KIND_TERMINATE = 2;
localparam int KIND_IDLE      = 3;
localparam int KIND_ORDERED   = 4;
localparam int KIND_OTHER     = 5;

localparam logic [65:0] IDLE_BLOCK = {56'd0, 8'h1E, 2'b01};

// Characters: {kind[2:0], value[7:0]}; a control code or O code sits in the value
localparam int CHAR_DATA      = 0;
localparam int CHAR_CONTROL   = 1;
localparam int CHAR_START     = 2;
localparam int CHAR_ORDERED   = 3;
localparam int CHAR_TERMINATE = 4;

localparam logic [10:0] IDLE_CHAR = {3'd1, 8'h00};

// Character streams: frames sized in characters from the start to the last data byte, which
// is the frame length plus eight of preamble and delimiter
localparam int STREAM_BLOCKS  = 0;          // block-level frames of the frame source
localparam int STREAM_START4  = 1;          // 68-byte frames, 12-character gaps, starts in character 4
localparam int STREAM_LENGTHS = 2;          // frames of 64 to 72 bytes in turn, gaps of 12 kept by
                                            // the deficit idle count

// Per-port plans that replace the stream from the next frame boundary
localparam int PLAN_FRAMES            = 0;  // the transmitter's stream
localparam int PLAN_LOCAL_FAULT       = 1;  // type 0x55 blocks of Local Fault alone
localparam int PLAN_REMOTE_FAULT      = 2;  // type 0x55 blocks of Remote Fault alone
localparam int PLAN_DAMAGED_GAPS      = 3;  // short frames whose gaps hold one idle block, every
                                            // other group of three with both its header bits flipped
localparam int PLAN_SET_AFTER_END     = 4;  // short frames, each ended by a terminate followed at
                                            // once by an ordered set or a start
localparam int PLAN_SET_BEFORE_DAMAGE = 5;  // short frames, each started by a damaged block right
                                            // after an ordered set

localparam logic [23:0] PATTERN_100G [20] = '{
  24'h2168C1, 24'h8E719D, 24'hE84B59, 24'h7B954D, 24'h0907F5,
  24'hC214DD, 24'h264A9A, 24'h66457B, 24'h7624A0, 24'hFBC968,
  24'h996CFD, 24'h5591B9, 24'hB2B95C, 24'hBDF81A, 24'hCAC783,
  24'hCD3635, 24'h4C31C4, 24'hB7D6AD, 24'h2A665F, 24'hE5F0C0
};

localparam logic [23:0] PATTERN_40G [4] = '{
  24'h477690, 24'hE6C4F0, 24'h9B65C5, 24'h3D79A2
};

localparam logic [7:0] TERMINATE_TYPE [8] = '{
  8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF
};

// A port out of step is back in step after the next terminate in characters 4 to 7, so these
// alternate with terminates in characters 0 to 3, and each can be the first after an edit
localparam int TERMINATE_ORDER [8] = '{0, 4, 1, 5, 2, 6, 3, 7};

// ============================================================================
// State
// ============================================================================

// transmitters
int unsigned line_seed;
int          tx_mode         [2];
int          tx_interval     [2];
int          tx_lanes        [2];
int          tx_lane_map     [2][TX_LANES];
int          tx_ordered_gaps [2];
int          tx_sequence_gaps[2][4];
int          tx_stream       [2];
int          tx_frame_blocks [2];
int          tx_bad_headers  [2];
logic [15:0] tx_false_markers[2];
longint      tx_round        [2];
longint      tx_lane_blocks  [2][4];
logic [7:0]  tx_bip          [2][TX_LANES];
logic [57:0] tx_history      [2][4];
int          bip_inject      [2][TX_LANES];
int          marker_corrupt  [2][TX_LANES];
int          header_corrupt  [2][TX_LANES];

// per-port frame sources
int unsigned source_prng     [2][4];
longint      source_seq      [2][4];
int          source_frame    [2][4];
int          source_state    [2][4];
int          source_count    [2][4];
int          source_data     [2][4];
int          source_bytes    [2][4];
int          source_idles    [2][4];
int          source_ordered  [2][4];
int          source_after    [2][4];
longint      source_char     [2][4];
int          source_left     [2][4];
int          source_gap      [2][4];
int          source_length   [2][4];
int          source_deficit  [2][4];
int          source_ending   [2][4];
int          source_plan     [2][4];
int          source_wanted   [2][4];
int          source_flip     [2][4];

// line blocks, tagged with their block index, and the cycle of their last bit
logic [65:0] line_block      [2][TX_LANES][ROUND_DEPTH];
longint      line_tag        [2][TX_LANES][ROUND_DEPTH];
longint      line_lastbit    [2][TX_LANES][ROUND_DEPTH];

// expected receive stream per port (unscrambled, markers excluded)
logic [65:0] expect_block    [2][4][EXPECT_DEPTH];
longint      expect_seq      [2][4][EXPECT_DEPTH];
int          expect_kind     [2][4][EXPECT_DEPTH];
int          expect_lane     [2][4][EXPECT_DEPTH];
longint      expect_index    [2][4][EXPECT_DEPTH];
bit          expect_damaged  [2][4][EXPECT_DEPTH];

// input lanes
int          lane_tx         [8];
int          lane_position   [8];
int          lane_skew       [8];
int          lane_ppm        [8];
int          lane_ten_gig    [8];
longint      lane_accumulator[8];
int          lane_start      [8];
int          lane_noise      [8];
int          lane_enable     [8];
longint      drift_first     [8];
longint      drift_last      [8];
int          drift_ppm       [8];
int          reader_count    [8];
int          reader_lane     [8][5];
longint      reader_pointer  [8][5];
longint      reader_index    [8][5];
int          reader_offset   [8][5];
logic [65:0] reader_block    [8][5];
int          line_errors;

// lane pattern: steps since restart, edge generator and out-of-pattern bursts
longint      lane_steps      [8];
int          lane_hold       [8];
int          lane_waiting    [8];
longint      lane_oldest     [8];
longint      lane_newest     [8];
int          burst_period    [8];
int          burst_credit    [8];
longint      burst_first     [8];
longint      burst_last      [8];
longint      pattern_top     [8];
longint      pattern_top_long[8];
longint      pattern_words   [8];
longint      pattern_seen    [8];
longint      pattern_edge    [8];
longint      pattern_outside [8];

// ============================================================================
// Helpers
// ============================================================================

function automatic int unsigned xorshift(input int unsigned x);
  x = x ^ (x << 13);
  x = x ^ (x >> 17);
  x = x ^ (x << 5);
  return x;
endfunction

function automatic int unsigned prng_seed(input int unsigned seed, input int tx, input int port);
  int unsigned x;
  x = seed * 32'h9E3779B1 + 32'(tx) * 32'h85EBCA6B + 32'(port) * 32'hC2B2AE35 + 32'h165667B1;
  if (x == 0)
    x = 1;
  for (int i = 0; i < 4; i++)
    x = xorshift(x);
  return x;
endfunction

function automatic logic [31:0] block_hash(input longint seq, input int port);
  logic [31:0] value;
  value = 32'(seq) ^ (32'(port) << 28);
  return value * 32'h9E3779B1 + 32'h7F4A7C15;
endfunction

function automatic logic filler_bit(input longint position, input int lane_id);
  logic [31:0] h;
  h = 32'(position * 64'h9E3779B1 + longint'(lane_id) * 64'h7F4A7C15);
  h = h ^ (h >> 15);
  h = h * 32'h85EBCA6B;
  h = h ^ (h >> 13);
  return h[0];
endfunction

function automatic logic [57:0] scrambler_seed(input int unsigned seed, input int tx, input int port);
  int unsigned high;
  int unsigned low;
  logic [63:0] value;
  high = xorshift(prng_seed(seed, tx, port + 8));
  low = xorshift(high);
  value = {high, low};
  return (value[57:0] == 0) ? 58'd1 : value[57:0];
endfunction

function automatic logic [7:0] block_parity(input logic [65:0] block);
  logic [7:0] parity;
  parity = block[9:2] ^ block[17:10] ^ block[25:18] ^ block[33:26] ^ block[41:34] ^ block[49:42] ^ block[57:50]
           ^ block[65:58];
  parity[3] = parity[3] ^ block[0];
  parity[4] = parity[4] ^ block[1];
  return parity;
endfunction

function automatic logic [65:0] marker_block(input int lane, input logic [7:0] bip, input bit forty);
  logic [23:0] pattern;
  pattern = forty ? PATTERN_40G[lane] : PATTERN_100G[lane];
  return {~bip, ~pattern, bip, pattern, 2'b01};
endfunction

function automatic int block_kind(input logic [65:0] block);
  if (block[1:0] == 2'b10)
    return KIND_DATA;
  if (block[1:0] != 2'b01)
    return KIND_OTHER;
  case (block[9:2])
    8'h78:   return KIND_START;
    8'h1E:   return (block[65:10] == 56'd0) ? KIND_IDLE : KIND_OTHER;
    8'h4B:   return KIND_ORDERED;
    8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF: return KIND_TERMINATE;
    default: return KIND_OTHER;
  endcase
endfunction

function automatic logic [57:0] reverse58(input logic [57:0] value);
  logic [57:0] reversed;
  for (int i = 0; i < 58; i++)
    reversed[i] = value[57 - i];
  return reversed;
endfunction

// Scrambler history kept oldest bit first: bit k is the bit sent 58 - k places before the block.
// Bits 0 to 38 of a payload depend on the history alone, bits 39 to 63 also on bits 0 to 24.
function automatic logic [65:0] scramble(input int tx, input int port, input logic [65:0] block);
  logic [121:0] history_bits;
  history_bits = {64'd0, tx_history[tx][port]};
  history_bits[96:58] = block[40:2] ^ history_bits[57:19] ^ history_bits[38:0];
  history_bits[121:97] = block[65:41] ^ history_bits[82:58] ^ history_bits[63:39];
  tx_history[tx][port] = history_bits[121:64];
  return {history_bits[121:58], block[1:0]};
endfunction

// ============================================================================
// Character streams and their 64B/66B blocks
// ============================================================================

// Data byte at character n of a port: byte n mod 8 of the data block pattern of block n / 8
function automatic logic [7:0] stream_byte(input longint n, input int port);
  logic [31:0] h;
  logic [63:0] pattern;
  h = block_hash(n / 8, port);
  pattern = {h[31:4], 4'(port), 32'(n / 8)};
  return pattern[8 * int'(n % 8) +: 8];
endfunction

// Next character: frames of source_length characters, then a terminate and idles
function automatic logic [10:0] stream_next(input int tx, input int port);
  logic [10:0] value;
  longint      n;
  int          remainder;
  n = source_char[tx][port];
  if (source_left[tx][port] > 0) begin
    value = (source_left[tx][port] == source_length[tx][port]) ? {3'(CHAR_START), 8'hFB}
                                                                 : {3'(CHAR_DATA), stream_byte(n, port)};
    source_left[tx][port] = source_left[tx][port] - 1;
    if (source_left[tx][port] == 0) begin
      // gap of 12 from the terminate, shortened or stretched to the next column of four
      source_gap[tx][port] = 12;
      remainder = int'((n + 1 + 12) % 4);
      if (remainder != 0) begin
        if (source_deficit[tx][port] + remainder <= 3) begin
          source_gap[tx][port] = 12 - remainder;
          source_deficit[tx][port] = source_deficit[tx][port] + remainder;
        end else begin
          source_gap[tx][port] = 16 - remainder;
          source_deficit[tx][port] = source_deficit[tx][port] - (4 - remainder);
        end
      end
      source_ending[tx][port] = 1;
    end
  end else if (source_ending[tx][port] == 1) begin
    value = {3'(CHAR_TERMINATE), 8'hFD};
    source_ending[tx][port] = 2;
    source_gap[tx][port] = source_gap[tx][port] - 1;
  end else begin
    value = IDLE_CHAR;
    source_gap[tx][port] = source_gap[tx][port] - 1;
  end
  if (source_left[tx][port] == 0 && source_ending[tx][port] == 2 && source_gap[tx][port] == 0) begin
    source_frame[tx][port] = source_frame[tx][port] + 1;
    if (tx_stream[tx] == STREAM_START4)
      source_length[tx][port] = 76;
    else
      source_length[tx][port] = 72 + source_frame[tx][port] % 9;
    source_left[tx][port] = source_length[tx][port];
  end
  source_char[tx][port] = n + 1;
  return value;
endfunction

function automatic void stream_restart(input int tx, input int port);
  source_char[tx][port] = 0;
  source_deficit[tx][port] = 0;
  source_length[tx][port] = (tx_stream[tx] == STREAM_START4) ? 76 : 72;
  source_left[tx][port] = 0;
  source_ending[tx][port] = 2;
  // the first frame starts in character 4
  source_gap[tx][port] = 4;
endfunction

// Block of eight characters, for the forms that the streams use
function automatic logic [65:0] encode_characters(input logic [10:0] chars [8]);
  logic [65:0] block;
  int          terminate;
  int          controls;
  int          datas;
  terminate = -1;
  controls = 0;
  datas = 0;
  for (int j = 0; j < 8; j++) begin
    if (chars[j][10:8] == 3'(CHAR_TERMINATE))
      terminate = j;
    if (chars[j][10:8] == 3'(CHAR_CONTROL))
      controls = controls + 1;
    if (chars[j][10:8] == 3'(CHAR_DATA))
      datas = datas + 1;
  end
  block = {{8{7'h1E}}, 8'h1E, 2'b01};
  if (datas == 8) begin
    for (int j = 0; j < 8; j++)
      block[2 + 8 * j +: 8] = chars[j][7:0];
    block[1:0] = 2'b10;
  end else if (controls == 8) begin
    for (int j = 0; j < 8; j++)
      block[10 + 7 * j +: 7] = chars[j][6:0];
  end else if (chars[0][10:8] == 3'(CHAR_START) && datas == 7) begin
    block = {chars[7][7:0], chars[6][7:0], chars[5][7:0], chars[4][7:0], chars[3][7:0], chars[2][7:0],
             chars[1][7:0], 8'h78, 2'b01};
  end else if (chars[4][10:8] == 3'(CHAR_START) && controls == 4 && datas == 3) begin
    block = {chars[7][7:0], chars[6][7:0], chars[5][7:0], 4'd0, chars[3][6:0], chars[2][6:0], chars[1][6:0],
             chars[0][6:0], 8'h33, 2'b01};
  end else if (terminate >= 0 && datas == terminate && controls == 7 - terminate) begin
    block = {56'd0, TERMINATE_TYPE[terminate], 2'b01};
    for (int j = 0; j < 8; j++) begin
      if (j < terminate)
        block[10 + 8 * j +: 8] = chars[j][7:0];
      if (j > terminate)
        block[10 + 7 * j +: 7] = chars[j][6:0];
    end
  end
  return block;
endfunction

// Characters of a block: 1 when the block has one of the forms of Clause 49
function automatic int block_characters(input logic [65:0] block, output logic [10:0] chars [8]);
  logic [10:0] data [8];
  logic [10:0] control [8];
  int          terminate;
  for (int j = 0; j < 8; j++) begin
    data[j] = {3'(CHAR_DATA), block[2 + 8 * j +: 8]};
    control[j] = {3'(CHAR_CONTROL), 1'b0, block[10 + 7 * j +: 7]};
    chars[j] = data[j];
  end
  if (block[1:0] == 2'b10)
    return 1;
  if (block[1:0] != 2'b01)
    return 0;
  // payload bytes after the type: byte m of the block is block[2 + 8m +: 8]
  terminate = -1;
  case (block[9:2])
    8'h1E: begin
      for (int j = 0; j < 8; j++)
        chars[j] = control[j];
    end
    8'h2D: begin
      for (int j = 0; j < 4; j++)
        chars[j] = control[j];
      chars[4] = {3'(CHAR_ORDERED), 4'd0, block[41:38]};
      for (int j = 5; j < 8; j++)
        chars[j] = {3'(CHAR_DATA), block[42 + 8 * (j - 5) +: 8]};
    end
    8'h33: begin
      for (int j = 0; j < 4; j++)
        chars[j] = control[j];
      chars[4] = {3'(CHAR_START), 8'hFB};
      for (int j = 5; j < 8; j++)
        chars[j] = {3'(CHAR_DATA), block[42 + 8 * (j - 5) +: 8]};
    end
    8'h66, 8'h55, 8'h4B: begin
      chars[0] = {3'(CHAR_ORDERED), 4'd0, block[37:34]};
      for (int j = 1; j < 4; j++)
        chars[j] = {3'(CHAR_DATA), block[10 + 8 * (j - 1) +: 8]};
      if (block[9:2] == 8'h4B) begin
        for (int j = 4; j < 8; j++)
          chars[j] = control[j];
      end else begin
        chars[4] = (block[9:2] == 8'h66) ? {3'(CHAR_START), 8'hFB} : {3'(CHAR_ORDERED), 4'd0, block[41:38]};
        for (int j = 5; j < 8; j++)
          chars[j] = {3'(CHAR_DATA), block[42 + 8 * (j - 5) +: 8]};
      end
    end
    8'h78: begin
      chars[0] = {3'(CHAR_START), 8'hFB};
      for (int j = 1; j < 8; j++)
        chars[j] = {3'(CHAR_DATA), block[10 + 8 * (j - 1) +: 8]};
    end
    default: begin
      for (int t = 0; t < 8; t++)
        if (block[9:2] == TERMINATE_TYPE[t])
          terminate = t;
      if (terminate < 0)
        return 0;
      for (int j = 0; j < 8; j++) begin
        if (j < terminate)
          chars[j] = {3'(CHAR_DATA), block[10 + 8 * j +: 8]};
        else if (j == terminate)
          chars[j] = {3'(CHAR_TERMINATE), 8'hFD};
        else
          chars[j] = control[j];
      end
    end
  endcase
  return 1;
endfunction


// ============================================================================
// Frame source: start, data, terminate, then idles or ordered sets
// ============================================================================

function automatic int unsigned source_draw(input int tx, input int port);
  source_prng[tx][port] = xorshift(source_prng[tx][port]);
  return source_prng[tx][port];
endfunction

function automatic logic [55:0] source_payload(input longint seq, input int port);
  logic [31:0] h;
  h = block_hash(seq, port);
  return {h[31:12], 4'(port), 32'(seq)};
endfunction

// A plan takes over where the next block starts no frame and ends none
function automatic logic source_boundary(input int tx, input int port);
  if (source_plan[tx][port] == PLAN_DAMAGED_GAPS || source_plan[tx][port] == PLAN_SET_AFTER_END)
    return source_state[tx][port] == 10;
  if (source_plan[tx][port] == PLAN_SET_BEFORE_DAMAGE)
    return source_state[tx][port] == 10 || source_state[tx][port] == 15;
  if (source_plan[tx][port] != PLAN_FRAMES)
    return 1;
  if (tx_stream[tx] != STREAM_BLOCKS)
    return (source_left[tx][port] == 0 && source_ending[tx][port] == 2)
           || source_left[tx][port] == source_length[tx][port];
  return source_state[tx][port] != 1 && source_state[tx][port] != 2;
endfunction

// Frames of one to three data blocks after a start, ended by a terminate in character 2. The
// gap after each holds one idle block, then a start in character 4 (type 0x33), a start in
// character 0, or an ordered set and a start in character 0, in turn. The terminate's unused
// field is not 0, and the idle block of every other group of three gaps arrives as a data block.
function automatic void damaged_next(input int tx, input int port, input longint seq, output logic [65:0] block,
                                     output int kind);
  logic [31:0] h;
  int          next;
  h = block_hash(seq, port);
  next = source_frame[tx][port] + 1;
  case (source_state[tx][port])
    10: begin
      if (source_frame[tx][port] % 3 == 0) begin
        block = {h[31:8], 32'd0, 8'h33, 2'b01};
        kind = KIND_OTHER;
      end else begin
        block = {source_payload(seq, port), 8'h78, 2'b01};
        kind = KIND_START;
      end
      source_state[tx][port] = 11;
      source_count[tx][port] = 1 + int'(source_draw(tx, port) % 3);
    end
    11: begin
      block = {h[31:4], 4'(port), 32'(seq), 2'b10};
      kind = KIND_DATA;
      source_count[tx][port] = source_count[tx][port] - 1;
      if (source_count[tx][port] == 0)
        source_state[tx][port] = 12;
    end
    12: begin
      block = {35'd0, 5'b10101, h[15:0], 8'hAA, 2'b01};
      kind = KIND_TERMINATE;
      source_state[tx][port] = 13;
    end
    13: begin
      block = IDLE_BLOCK;
      kind = KIND_IDLE;
      source_flip[tx][port] = ((next / 3) % 2 == 1) ? 1 : 0;
      source_state[tx][port] = (next % 3 == 2) ? 14 : 10;
      if (next % 3 != 2)
        source_frame[tx][port] = next;
    end
    default: begin
      block = {32'd0, 24'h020000, 8'h4B, 2'b01};
      kind = KIND_ORDERED;
      source_state[tx][port] = 10;
      source_frame[tx][port] = next;
    end
  endcase
endfunction

// Frames of one or two data blocks after a start. The terminate of frame f falls in character
// TERMINATE_ORDER[f mod 8], and the block right after it is an ordered set (type 0x4B), the same
// ordered set twice (type 0x55), an ordered set and the next start in character 4 (type 0x66) or
// the next start (type 0x78), in turn and shifted by one every eight frames, so that all 32 pairs
// come within 32 frames. The sets carry the frame number, so that no set repeats one of an earlier
// gap. Every other group of four frames puts an idle block after a type 0x4B or 0x55 block.
function automatic void set_after_end_next(input int tx, input int port, input longint seq, output logic [65:0] block,
                                           output int kind);
  logic [31:0] h;
  logic [55:0] data;
  int          frame;
  int          position;
  int          follower;
  h = block_hash(seq, port);
  frame = source_frame[tx][port];
  position = TERMINATE_ORDER[frame % 8];
  follower = (frame + frame / 8) % 4;
  case (source_state[tx][port])
    10: begin
      block = {source_payload(seq, port), 8'h78, 2'b01};
      kind = KIND_START;
      source_state[tx][port] = 11;
      source_count[tx][port] = 1 + int'(source_draw(tx, port) % 2);
    end
    11: begin
      block = {h[31:4], 4'(port), 32'(seq), 2'b10};
      kind = KIND_DATA;
      source_count[tx][port] = source_count[tx][port] - 1;
      if (source_count[tx][port] == 0)
        source_state[tx][port] = 12;
    end
    12: begin
      data = source_payload(seq, port);
      for (int b = position; b < 7; b++)
        data[8 * b +: 8] = 8'd0;
      block = {data, TERMINATE_TYPE[position], 2'b01};
      kind = KIND_TERMINATE;
      source_state[tx][port] = 13;
    end
    13: begin
      source_frame[tx][port] = frame + 1;
      source_state[tx][port] = ((frame / 4) % 2 == 1) ? 14 : 10;
      case (follower)
        0: begin
          block = {32'd0, 24'(frame), 8'h4B, 2'b01};
          kind = KIND_ORDERED;
        end
        1: begin
          block = {24'(frame), 8'd0, 24'(frame), 8'h55, 2'b01};
          kind = KIND_OTHER;
        end
        2: begin
          block = {h[31:8], 8'd0, 24'(frame), 8'h66, 2'b01};
          kind = KIND_OTHER;
          source_state[tx][port] = 11;
          source_count[tx][port] = 1 + int'(source_draw(tx, port) % 2);
        end
        default: begin
          block = {source_payload(seq, port), 8'h78, 2'b01};
          kind = KIND_START;
          source_state[tx][port] = 11;
          source_count[tx][port] = 1 + int'(source_draw(tx, port) % 2);
        end
      endcase
    end
    default: begin
      block = IDLE_BLOCK;
      kind = KIND_IDLE;
      source_state[tx][port] = 10;
    end
  endcase
endfunction

// Frames of one or two data blocks after a start, each ended by a terminate in character
// TERMINATE_ORDER[f mod 8], one idle block and a block of ordered sets: four idles and a set
// (type 0x2D) or two different sets (type 0x55). Every start after the first has no Clause 49
// form, either by its sync header (11 or 00) or by the unknown type 0x00, and the four pairs of
// set block and damage come in turn. The sets carry the frame number and a tag of their place,
// so that none repeats an earlier one.
function automatic void set_before_damage_next(input int tx, input int port, input longint seq,
                                               output logic [65:0] block, output int kind);
  logic [31:0] h;
  logic [55:0] data;
  int          frame;
  int          position;
  h = block_hash(seq, port);
  frame = source_frame[tx][port];
  position = TERMINATE_ORDER[frame % 8];
  case (source_state[tx][port])
    10, 15: begin
      block = {source_payload(seq, port), 8'h78, 2'b01};
      kind = KIND_START;

      // The pair of the previous frame's set block and this damage: the header is left out of
      // the scrambler, so the payload arrives descrambled whatever the header
      if (source_state[tx][port] == 15) begin
        kind = KIND_OTHER;
        if (((frame - 1) / 2) % 2 == 0) begin
          block[1:0] = (((frame - 1) / 4) % 2 == 0) ? 2'b11 : 2'b00;
          tx_bad_headers[tx] = tx_bad_headers[tx] + 1;
        end else begin
          block[9:2] = 8'h00;
        end
      end
      source_state[tx][port] = 11;
      source_count[tx][port] = 1 + int'(source_draw(tx, port) % 2);
    end
    11: begin
      block = {h[31:4], 4'(port), 32'(seq), 2'b10};
      kind = KIND_DATA;
      source_count[tx][port] = source_count[tx][port] - 1;
      if (source_count[tx][port] == 0)
        source_state[tx][port] = 12;
    end
    12: begin
      data = source_payload(seq, port);
      for (int b = position; b < 7; b++)
        data[8 * b +: 8] = 8'd0;
      block = {data, TERMINATE_TYPE[position], 2'b01};
      kind = KIND_TERMINATE;
      source_state[tx][port] = 13;
    end
    13: begin
      block = IDLE_BLOCK;
      kind = KIND_IDLE;
      source_state[tx][port] = 14;
    end
    default: begin
      if (frame % 2 == 0)
        block = {4'hA, 20'(frame), 4'd0, 28'd0, 8'h2D, 2'b01};
      else
        block = {4'hC, 20'(frame), 4'd0, 4'd0, 4'hB, 20'(frame), 8'h55, 2'b01};
      kind = KIND_OTHER;
      source_frame[tx][port] = frame + 1;
      source_state[tx][port] = 15;
    end
  endcase
endfunction

function automatic void source_next(input int tx, input int port, output logic [65:0] block,
                                    output longint seq, output int kind);
  logic [31:0] h;
  logic [55:0] data;
  logic [10:0] chars [8];
  int          k;
  seq = source_seq[tx][port];
  source_flip[tx][port] = 0;
  if (source_wanted[tx][port] != source_plan[tx][port] && source_boundary(tx, port)) begin
    source_plan[tx][port] = source_wanted[tx][port];
    source_state[tx][port] = 10;
    source_frame[tx][port] = 0;
  end
  if (source_plan[tx][port] == PLAN_LOCAL_FAULT || source_plan[tx][port] == PLAN_REMOTE_FAULT) begin
    // Sequence ordered sets in both halves, data 00 00 01 (Local) or 00 00 02 (Remote)
    data = {8'(source_plan[tx][port]), 16'd0, 8'd0, 8'(source_plan[tx][port]), 16'd0};
    block = {data, 8'h55, 2'b01};
    kind = KIND_OTHER;
    source_seq[tx][port] = seq + 1;
    return;
  end
  if (source_plan[tx][port] == PLAN_DAMAGED_GAPS) begin
    damaged_next(tx, port, seq, block, kind);
    source_seq[tx][port] = seq + 1;
    return;
  end
  if (source_plan[tx][port] == PLAN_SET_AFTER_END) begin
    set_after_end_next(tx, port, seq, block, kind);
    source_seq[tx][port] = seq + 1;
    return;
  end
  if (source_plan[tx][port] == PLAN_SET_BEFORE_DAMAGE) begin
    set_before_damage_next(tx, port, seq, block, kind);
    source_seq[tx][port] = seq + 1;
    return;
  end
  if (tx_stream[tx] != STREAM_BLOCKS) begin
    for (int j = 0; j < 8; j++)
      chars[j] = stream_next(tx, port);
    block = encode_characters(chars);
    kind = block_kind(block);
    source_seq[tx][port] = seq + 1;
    return;
  end
  case (source_state[tx][port])
    0: begin
      source_data[tx][port]    = 1 + int'(source_draw(tx, port) % 24);
      if (tx_frame_blocks[tx] != 0)
        source_data[tx][port] = tx_frame_blocks[tx];
      source_bytes[tx][port]   = int'(source_draw(tx, port) % 8);
      source_idles[tx][port]   = 1 + int'(source_draw(tx, port) % 4);
      source_ordered[tx][port] = (source_draw(tx, port) % 8 == 0) ? 1 : 0;
      source_after[tx][port]   = 1 + int'(source_draw(tx, port) % 3);
      source_frame[tx][port]   = source_frame[tx][port] + 1;
      block = {source_payload(seq, port), 8'h78, 2'b01};
      kind = KIND_START;
      source_state[tx][port] = 1;
      source_count[tx][port] = source_data[tx][port];
    end
    1: begin
      h = block_hash(seq, port);
      block = {h[31:4], 4'(port), 32'(seq), 2'b10};
      kind = KIND_DATA;
      source_count[tx][port] = source_count[tx][port] - 1;
      if (source_count[tx][port] == 0)
        source_state[tx][port] = 2;
    end
    2: begin
      k = source_bytes[tx][port];
      data = source_payload(seq, port);
      for (int b = k; b < 7; b++)
        data[8 * b +: 8] = 8'd0;
      block = {data, TERMINATE_TYPE[k], 2'b01};
      kind = KIND_TERMINATE;
      source_state[tx][port] = (tx_ordered_gaps[tx] != 0 || tx_sequence_gaps[tx][port] != 0) ? 7 : 3;
      source_count[tx][port] = source_idles[tx][port] + ((tx_ordered_gaps[tx] != 0) ? 1 : 0);
      if (tx_sequence_gaps[tx][port] != 0)
        source_count[tx][port] = 3 * source_idles[tx][port];
    end
    3, 6: begin
      block = IDLE_BLOCK;
      kind = KIND_IDLE;
      source_count[tx][port] = source_count[tx][port] - 1;
      if (source_count[tx][port] == 0)
        source_state[tx][port] = (source_state[tx][port] == 3 && source_ordered[tx][port] != 0) ? 4 : 0;
    end
    // gap of identical ordered sets alone
    7: begin
      block = {32'd0, 24'(source_frame[tx][port]), 8'h4B, 2'b01};

      // Two sequence ordered sets in turn, the first sent twice and the second once. Error
      // codes fill characters 4 to 7, so that no four idles can be deleted and only the second
      // of a pair can.
      if (tx_sequence_gaps[tx][port] != 0)
        block = {{4{7'h1E}}, 4'd0, 24'(source_frame[tx][port]) ^ (((source_count[tx][port] - 1) % 3 == 0) ? 24'h800000 : 24'd0),
                 8'h4B, 2'b01};
      kind = KIND_ORDERED;
      source_count[tx][port] = source_count[tx][port] - 1;
      if (source_count[tx][port] == 0)
        source_state[tx][port] = 0;
    end
    default: begin
      block = {32'd0, 24'(source_frame[tx][port]), 8'h4B, 2'b01};
      kind = KIND_ORDERED;
      source_state[tx][port] = source_state[tx][port] + 1;
      source_count[tx][port] = source_after[tx][port];
    end
  endcase
  source_seq[tx][port] = seq + 1;
endfunction

// ============================================================================
// Transmitter: scrambling, markers with BIP3, distribution to PCS lanes
// ============================================================================

function automatic void line_store(input int tx, input int lane, input longint index, input logic [65:0] block);
  int slot;
  slot = int'(index % ROUND_DEPTH);
  line_block[tx][lane][slot] = block;
  line_tag[tx][lane][slot] = index;
  line_lastbit[tx][lane][slot] = -1;
endfunction

function automatic logic [65:0] next_scrambled(input int tx, input int port, input int lane, input longint index);
  logic [65:0] block;
  logic [65:0] scrambled;
  longint      seq;
  int          kind;
  int          slot;
  source_next(tx, port, block, seq, kind);
  scrambled = scramble(tx, port, block);
  if (kind == KIND_DATA && header_corrupt[tx][lane] > 0) begin
    header_corrupt[tx][lane] = header_corrupt[tx][lane] - 1;
    scrambled[1:0] = (header_corrupt[tx][lane] % 2 != 0) ? 2'b00 : 2'b11;
    block[1:0] = scrambled[1:0];
  end

  // both header bits flipped on the line: a control block arrives as a data block
  if (source_flip[tx][port] != 0) begin
    scrambled[1:0] = ~scrambled[1:0];
    block[1:0] = scrambled[1:0];
    kind = KIND_DATA;
  end
  slot = int'(seq % EXPECT_DEPTH);
  expect_damaged[tx][port][slot] = source_flip[tx][port] != 0;
  expect_block[tx][port][slot] = block;
  expect_seq[tx][port][slot] = seq;
  expect_kind[tx][port][slot] = kind;
  expect_lane[tx][port][slot] = lane;
  expect_index[tx][port][slot] = index;
  return scrambled;
endfunction

// Marker rounds fall on round MARKER_FIRST modulo the interval. The first one then reaches
// the lock engines after they have block lock, which saves a marker period of lock at 4096.
function automatic void produce_round(input int tx);
  longint      r;
  logic [7:0]  bip;
  logic [65:0] block;
  longint      first;
  longint      period;
  logic        false_marker;
  r = tx_round[tx];
  first = MARKER_FIRST % longint'(tx_interval[tx]);
  period = (r - first) / longint'(tx_interval[tx]);
  false_marker = r > first && period < 16 && tx_false_markers[tx][period[3:0]] == 1'b1
                 && (r - first) % longint'(tx_interval[tx]) == FALSE_DELAY;
  if (r % longint'(tx_interval[tx]) == first) begin
    for (int lane = 0; lane < tx_lanes[tx]; lane++) begin
      bip = tx_bip[tx][lane];
      if (bip_inject[tx][lane] > 0) begin
        bip_inject[tx][lane] = bip_inject[tx][lane] - 1;
        bip[0] = ~bip[0];
      end
      block = marker_block(lane, bip, tx_mode[tx] == MODE_40G);
      if (marker_corrupt[tx][lane] > 0) begin
        marker_corrupt[tx][lane] = marker_corrupt[tx][lane] - 1;
        block[9:2] = ~block[9:2];
      end
      tx_bip[tx][lane] = block_parity(block);
      line_store(tx, lane, r, block);
    end
  end else begin
    for (int lane = 0; lane < tx_lanes[tx]; lane++) begin
      block = next_scrambled(tx, 0, lane, r);

      // a block that looks like the lane's own marker, in the chosen marker periods
      if (false_marker)
        block = marker_block(lane, 8'h00, tx_mode[tx] == MODE_40G);
      tx_bip[tx][lane] = tx_bip[tx][lane] ^ block_parity(block);
      line_store(tx, lane, r, block);
    end
  end
  tx_round[tx] = r + 1;
endfunction

function automatic logic [65:0] line_get(input int tx, input int lane, input longint index);
  int slot;
  if (tx_mode[tx] == MODE_QUAD) begin
    while (tx_lane_blocks[tx][lane] <= index) begin
      line_store(tx, lane, tx_lane_blocks[tx][lane],
                 next_scrambled(tx, lane, lane, tx_lane_blocks[tx][lane]));
      tx_lane_blocks[tx][lane] = tx_lane_blocks[tx][lane] + 1;
    end
  end else begin
    while (tx_round[tx] <= index)
      produce_round(tx);
  end
  slot = int'(index % ROUND_DEPTH);
  if (line_tag[tx][lane][slot] != index)
    line_errors = line_errors + 1;
  return line_block[tx][lane][slot];
endfunction

// Sets a transmitter's mode; its lanes restart from their skew
function automatic void tx_configure(input int tx, input int mode, input int interval);
  tx_mode[tx] = mode;
  tx_interval[tx] = interval;
  tx_lanes[tx] = (mode == MODE_100G) ? 20 : 4;
  tx_round[tx] = 0;
  for (int port = 0; port < 4; port++) begin
    tx_history[tx][port] = reverse58(scrambler_seed(line_seed, tx, port));
    tx_lane_blocks[tx][port] = 0;
    source_state[tx][port] = 0;
    source_count[tx][port] = 0;
    stream_restart(tx, port);
  end
  for (int lane = 0; lane < TX_LANES; lane++) begin
    tx_bip[tx][lane] = 8'd0;
    for (longint i = 0; i < ROUND_DEPTH; i++)
      line_tag[tx][lane][i] = -1;
  end
endfunction

function automatic void tx_reset(input int tx);
  for (int port = 0; port < 4; port++) begin
    source_prng[tx][port] = prng_seed(line_seed, tx, port);
    source_seq[tx][port] = 0;
    source_frame[tx][port] = 0;
    source_plan[tx][port] = PLAN_FRAMES;
    source_wanted[tx][port] = PLAN_FRAMES;
    source_flip[tx][port] = 0;
    for (longint i = 0; i < EXPECT_DEPTH; i++)
      expect_seq[tx][port][i] = -1;
  end
  tx_ordered_gaps[tx] = 0;
  for (int port = 0; port < 4; port++)
    tx_sequence_gaps[tx][port] = 0;
  tx_stream[tx] = STREAM_BLOCKS;
  tx_false_markers[tx] = 16'd0;
  tx_frame_blocks[tx] = 0;
  tx_bad_headers[tx] = 0;
  for (int lane = 0; lane < TX_LANES; lane++) begin
    tx_lane_map[tx][lane] = lane;
    bip_inject[tx][lane] = 0;
    marker_corrupt[tx][lane] = 0;
    header_corrupt[tx][lane] = 0;
  end
endfunction

// ============================================================================
// Input lanes: readers of the PCS lanes, valid pattern at a rate offset
// ============================================================================

function automatic void lane_restart(input int i);
  int tx;
  int interleave;
  tx = lane_tx[i];
  if (tx_mode[tx] == MODE_100G) begin
    reader_count[i] = 5;
    for (int k = 0; k < 5; k++) begin
      interleave = ((k - lane_skew[i]) % 5 + 5) % 5;
      reader_lane[i][k] = tx_lane_map[tx][5 * lane_position[i] + interleave];
      reader_pointer[i][k] = longint'(k - lane_skew[i] - interleave) / longint'(5);
    end
  end else begin
    reader_count[i] = 1;
    reader_lane[i][0] = (tx_mode[tx] == MODE_40G) ? tx_lane_map[tx][lane_position[i]] : lane_position[i];
    reader_pointer[i][0] = -longint'(lane_skew[i]);
  end
  if (lane_noise[i] != 0)
    for (int k = 0; k < 5; k++)
      reader_pointer[i][k] = -(longint'(1) <<< 40);
  for (int k = 0; k < 5; k++) begin
    reader_index[i][k] = -1;
    reader_offset[i][k] = 66;
  end
  lane_steps[i] = 0;
  lane_waiting[i] = 0;
  pattern_top[i] = 0;
  pattern_top_long[i] = 0;
  pattern_words[i] = 0;
endfunction

// ============================================================================
// Lane word pattern
// ============================================================================

// Word k+m of a lane comes at least ceil(m P) - 1 and at least ceil(m T - S) - 1 cycles after
// word k (interface, section 3.1). With u = t - k P for word k at step t, the first is u at or
// above every earlier u less one, so the largest u so far decides; the second is the same with
// T and a margin of 1 + S. Both are kept in thousandths of a cycle, in integers.
localparam longint PATTERN_SCALE = 1000;
localparam longint PATTERN_S     = 4400;

function automatic logic pattern_slow(input int i);
  return lane_ten_gig[i] != 0 || tx_mode[lane_tx[i]] == MODE_40G;
endfunction

function automatic longint pattern_short(input int i, input longint step);
  return step * PATTERN_SCALE - pattern_words[i] * (pattern_slow(i) ? 4244 : 1697);
endfunction

function automatic longint pattern_long(input int i, input longint step);
  return step * PATTERN_SCALE - pattern_words[i] * (pattern_slow(i) ? 4265 : 1706);
endfunction

function automatic logic pattern_allows(input int i, input longint step);
  return pattern_words[i] == 0
         || (pattern_short(i, step) >= pattern_top[i] - PATTERN_SCALE
             && pattern_long(i, step) >= pattern_top_long[i] - PATTERN_SCALE - PATTERN_S);
endfunction

// Every presented word: at the edge when one step earlier would have broken the pattern
function automatic void pattern_note(input int i, input longint step);
  longint short_span;
  longint long_span;
  short_span = pattern_short(i, step);
  long_span = pattern_long(i, step);
  if (pattern_words[i] > 0) begin
    if (!pattern_allows(i, step))
      pattern_outside[i] = pattern_outside[i] + 1;
    else if (short_span < pattern_top[i] || long_span < pattern_top_long[i] - PATTERN_S)
      pattern_edge[i] = pattern_edge[i] + 1;
  end
  if (pattern_words[i] == 0 || short_span > pattern_top[i])
    pattern_top[i] = short_span;
  if (pattern_words[i] == 0 || long_span > pattern_top_long[i])
    pattern_top_long[i] = long_span;
  pattern_words[i] = pattern_words[i] + 1;
  pattern_seen[i] = pattern_seen[i] + 1;
endfunction

// Edge generator: a written word may be held back one step, as the receive FIFO's
// pointer synchronizer can hold it, and every word leaves at the first step that the
// pattern allows. A held word is never held again, so no word is late by more than one
// step. The draw depends on the step alone, so lanes that share a valid pattern keep it.
function automatic logic lane_edge_step(input int i, input longint step, input logic written);
  logic [31:0] h;
  if (written) begin
    if (lane_waiting[i] == 0)
      lane_oldest[i] = step;
    else
      lane_newest[i] = step;
    lane_waiting[i] = lane_waiting[i] + 1;
  end
  if (lane_waiting[i] == 0)
    return 1'b0;
  h = 32'(step * 64'h9E3779B1 + 64'h632BE5AB);
  h = h ^ (h >> 15);
  h = h * 32'h2C1B3C6D;
  h = h ^ (h >> 12);
  if (lane_oldest[i] == step && h[1:0] == 2'b00)
    return 1'b0;
  if (!pattern_allows(i, step))
    return 1'b0;
  lane_waiting[i] = lane_waiting[i] - 1;
  lane_oldest[i] = lane_newest[i];
  return 1'b1;
endfunction

function automatic logic lane_valid_step(input int i, input longint cycle);
  longint ppm;
  longint numerator;
  longint denominator;
  longint step;
  logic   written;
  if (lane_enable[i] == 0 || tx_mode[lane_tx[i]] == MODE_OFF || cycle < longint'(lane_start[i]))
    return 1'b0;
  step = lane_steps[i];
  lane_steps[i] = step + 1;
  ppm = longint'(lane_ppm[i]);
  if (cycle >= drift_first[i] && cycle < drift_last[i])
    ppm = ppm + longint'(drift_ppm[i]);
  // 40GBASE-R lanes and 10G ports run at 10.3125 Gb/s
  if (lane_ten_gig[i] != 0 || tx_mode[lane_tx[i]] == MODE_40G) begin
    numerator = 15;
    denominator = 64;
  end else begin
    numerator = 75;
    denominator = 128;
  end

  // In a burst the credit of a whole period comes at one step of it and is spent in consecutive cycles
  if (burst_period[i] != 0 && step >= burst_first[i] && step < burst_last[i]) begin
    if ((step - burst_first[i] + 7 * longint'(lane_position[i])) % longint'(burst_period[i]) == longint'(burst_credit[i]))
      lane_accumulator[i] = lane_accumulator[i] + longint'(burst_period[i]) * numerator * (1000000 + ppm);
  end else begin
    lane_accumulator[i] = lane_accumulator[i] + numerator * (1000000 + ppm);
  end
  written = lane_accumulator[i] >= denominator * 1000000;
  if (written)
    lane_accumulator[i] = lane_accumulator[i] - denominator * 1000000;
  if (lane_hold[i] == 0)
    return written;
  return lane_edge_step(i, step, written);
endfunction

// Reads the next count bits of a slot's PCS lane; bits ahead of the lane's first block are filler
function automatic logic [39:0] lane_take(input int i, input int k, input int count, input longint cycle);
  logic [39:0] bits;
  longint      pointer;
  int          offset;
  int          piece;
  int          n;
  int          tx;
  int          lane;
  tx = lane_tx[i];
  lane = reader_lane[i][k];
  pointer = reader_pointer[i][k];
  bits = 40'd0;
  n = 0;
  while (n < count && pointer < 0) begin
    bits[n] = filler_bit(pointer, 5 * i + k);
    pointer = pointer + 1;
    n = n + 1;
  end
  reader_pointer[i][k] = pointer;
  while (n < count) begin
    if (reader_offset[i][k] == 66) begin
      reader_index[i][k] = reader_index[i][k] + 1;
      reader_offset[i][k] = 0;
      reader_block[i][k] = line_get(tx, lane, reader_index[i][k]);
    end
    offset = reader_offset[i][k];
    piece = 66 - offset;
    if (piece > count - n)
      piece = count - n;
    bits = bits | ((40'(reader_block[i][k] >> offset) & ((40'd1 << piece) - 40'd1)) << n);
    offset = offset + piece;
    n = n + piece;
    if (offset == 66)
      line_lastbit[tx][lane][int'(reader_index[i][k] % ROUND_DEPTH)] = cycle;
    reader_offset[i][k] = offset;
  end
  return bits;
endfunction

// The readers are called from one place, in a loop of variable length, so that the simulator
// keeps one copy of the line model rather than six. The bench runs about a fifth faster.
function automatic logic [39:0] lane_word(input int i, input longint cycle);
  logic [39:0] word;
  logic [39:0] bits [5];
  for (int k = 0; k < reader_count[i]; k++)
    bits[k] = lane_take(i, k, (reader_count[i] == 1) ? 40 : 8, cycle);
  if (reader_count[i] == 1)
    return bits[0];
  for (int m = 0; m < 8; m++)
    word[5 * m +: 5] = {bits[4][m], bits[3][m], bits[2][m], bits[1][m], bits[0][m]};
  return word;
endfunction

// One core cycle of the line; data of lanes without valid is left at zero
function automatic void line_step(input longint cycle, output logic [7:0] valid, output logic [319:0] data);
  valid = 8'd0;
  data = 320'd0;
  for (int i = 0; i < 8; i++) begin
    if (lane_valid_step(i, cycle)) begin
      valid[i] = 1'b1;
      data[40 * i +: 40] = lane_word(i, cycle);
      pattern_note(i, lane_steps[i] - 1);
    end
  end
endfunction

function automatic void line_init(input int unsigned seed);
  line_seed = seed;
  line_errors = 0;
  for (int tx = 0; tx < 2; tx++) begin
    tx_reset(tx);
    tx_configure(tx, MODE_OFF, 16);
  end
  for (int i = 0; i < 8; i++) begin
    lane_tx[i] = i / 4;
    lane_position[i] = i % 4;
    lane_skew[i] = 0;
    lane_ppm[i] = 0;
    lane_ten_gig[i] = 0;
    lane_accumulator[i] = 0;
    lane_start[i] = 0;
    lane_noise[i] = 0;
    lane_enable[i] = 1;
    drift_first[i] = 0;
    drift_last[i] = 0;
    drift_ppm[i] = 0;
    lane_hold[i] = 0;
    burst_period[i] = 0;
    burst_credit[i] = 0;
    burst_first[i] = 0;
    burst_last[i] = 0;
    pattern_seen[i] = 0;
    pattern_edge[i] = 0;
    pattern_outside[i] = 0;
    lane_restart(i);
  end
endfunction
