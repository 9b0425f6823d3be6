// ----------------------------------------------------------------------------
// rate_match.sv
// Block queue, idle insertion and deletion, output pacing
// ----------------------------------------------------------------------------

module rate_match
  import waveney_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic [1:0]   mode,
  input  logic [3:0]   port_10g,
  input  logic [1:0]   in_valid,
  input  logic [131:0] in_block,
  input  logic [3:0]   in_port,
  input  logic [3:0]   in_waited,
  input  logic         in_gap,
  input  logic [3:0]   port_up,
  input  logic         load_ok,
  output logic [1:0]   out_valid,
  output logic [131:0] out_data,
  output logic [3:0]   out_port,
  output logic [3:0]   rm_overflow,
  output logic [3:0]   idle_inserted,
  output logic [3:0]   idle_deleted
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int PORTS    = 4;
  localparam int BANK     = 4;
  localparam int DEBT_MAX = 8;

  // Entries of a single-lane port's queue: the four that absorb 200 ppm and
  // a two-cycle stall, and two for blocks held until their fixed entry time
  localparam int QUAD_DEPTH = 6;

  // Queue items: a received block of either stream position, a constant,
  // or the completed terminate written ahead of a received block
  localparam logic [2:0] ITEM_FIRST       = 3'd0;
  localparam logic [2:0] ITEM_SECOND      = 3'd1;
  localparam logic [2:0] ITEM_IDLE        = 3'd2;
  localparam logic [2:0] ITEM_ERROR       = 3'd3;
  localparam logic [2:0] ITEM_TAIL_FIRST  = 3'd4;
  localparam logic [2:0] ITEM_TAIL_SECOND = 3'd5;

  localparam logic [65:0] IDLE_BLOCK  = {56'd0, TYPE_IDLE, SYNC_CONTROL};
  localparam logic [65:0] ERROR_BLOCK = {{8{CODE_ERROR}}, TYPE_IDLE, SYNC_CONTROL};

  // Set point band, in quarter block slots summed over eight samples. A
  // sample is the number of slots before the queue tail leaves, less the
  // slots due this cycle and the pacer phase, taken when a burst of blocks
  // starts to arrive (the low point of each round). One sample jitters by
  // more than a slot with the round start, so eight are summed, and the band
  // is two slots wide so that one correction never crosses it. The 100G and
  // 40G band (0 to 2 slots) is the lowest that did not run dry at -200 ppm.
  localparam int LOW_100G  = 0;
  localparam int HIGH_100G = 64;
  localparam int LOW_40G   = 0;
  localparam int HIGH_40G  = 64;
  localparam int LOW_1     = -16;
  localparam int HIGH_1    = 48;

  // Queue depth at which a stopped pacer starts
  localparam int START_100G = 3;
  localparam int START_40G  = 3;
  localparam int START_1    = 1;

  localparam int ROUND_100G = 20;
  localparam int ROUND_40G  = 4;

  // ==========================================================================
  // Functions
  // ==========================================================================

  function automatic logic control_type(input logic [9:0] value, input logic [7:0] kind);
    return value[1:0] == SYNC_CONTROL && value[9:2] == kind;
  endfunction

  function automatic logic is_idle(input logic [65:0] value);
    return control_type(value[9:0], TYPE_IDLE) && value[65:10] == 56'd0;
  endfunction

  function automatic logic is_terminate(input logic [9:0] value);
    logic found;
    found = 1'b0;
    if (value[1:0] == SYNC_CONTROL) begin
      case (value[9:2])
        8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF: found = 1'b1;
        default:                                                 found = 1'b0;
      endcase
    end
    return found;
  endfunction

  // ==========================================================================
  // Mode decode
  // ==========================================================================

  // Registered, because the mode fans out into every queue decision. It
  // changes only with a group restart, whose reset lasts many cycles.
  logic quad;
  logic hundred;
  logic forty;
  logic active;

  always_ff @(posedge clk) begin
    quad    <= (mode == MODE_QUAD);
    hundred <= (mode == MODE_100G);
    forty   <= (mode == MODE_40G);
    active  <= (mode != MODE_OFF);
  end

  // ==========================================================================
  // Half-block alignment (quad mode)
  // ==========================================================================

  // A block is taken as two halves of four characters. A half is a kind and
  // 32 bits: data bytes at [8j+:8], control codes at [7j+:7], and for a start
  // or an ordered set the three data bytes in [31:8] with the O code in
  // [3:0]. A terminate half has kind {1, position}. Deleting or inserting an
  // idle half leaves the port half a block out of step, and the half that
  // waits for its partner is held here until another half restores the step.
  localparam logic [2:0] HALF_DATA      = 3'd0;
  localparam logic [2:0] HALF_CONTROL   = 3'd1;
  localparam logic [2:0] HALF_START     = 3'd2;
  localparam logic [2:0] HALF_ORDERED   = 3'd3;

  localparam logic [34:0] IDLE_HALF = {HALF_CONTROL, 32'd0};

  function automatic logic is_idle_half(input logic [34:0] half);
    return half[34:32] == HALF_CONTROL && half[27:0] == 28'd0;
  endfunction

  function automatic logic is_edge_half(input logic [34:0] half);
    return half[34:32] == HALF_START || half[34:32] == HALF_ORDERED;
  endfunction

  // Data, start and terminate halves pair with neither a start nor an
  // ordered set that follows them
  function automatic logic is_open_half(input logic [34:0] half);
    return half[34] || !half[32];
  endfunction

  // An ordered set that repeats the one just before it
  function automatic logic is_repeat_half(input logic [34:0] half, input logic [34:0] prior);
    return half[34:32] == HALF_ORDERED && half == prior;
  endfunction

  // In a block, a terminate's control codes sit four bits lower when it is
  // in the second half, below the type byte's share of the first half
  function automatic logic [31:0] terminate_mask(input logic [1:0] position);
    return (32'd1 << {position, 3'd0}) - 32'd1;
  endfunction

  // Control codes after the terminate. The bits between them and the data
  // bytes are the block's unused field, which is kept at 0 in a half so that
  // a re-encoded terminate block carries 0 there.
  function automatic logic [31:0] code_mask(input logic [1:0] position);
    logic [31:0] mask;
    case (position)
      2'd0:    mask = 32'h0FFF_FF80;
      2'd1:    mask = 32'h0FFF_C000;
      2'd2:    mask = 32'h0FE0_0000;
      default: mask = 32'h0000_0000;
    endcase
    return mask;
  endfunction

  function automatic logic [34:0] tail_half(input logic [23:0] tail, input logic [1:0] position);
    return {1'b1, position, ({8'd0, tail} & terminate_mask(position)) | ({4'd0, tail, 4'd0} & code_mask(position))};
  endfunction

  function automatic logic [34:0] head_half(input logic [27:0] head, input logic [1:0] position);
    return {1'b1, position, {4'd0, head} & (terminate_mask(position) | code_mask(position))};
  endfunction

  function automatic logic [23:0] half_tail(input logic [34:0] half);
    logic [31:0] mask;
    mask = terminate_mask(half[33:32]);
    return 24'((half[31:0] & mask) | ((half[31:0] & ~mask) >> 4));
  endfunction

  // Block into two halves, and whether it has that form
  function automatic logic [70:0] split_block(input logic [65:0] value);
    logic        known;
    logic [34:0] first;
    logic [34:0] second;
    logic [34:0] control_first;
    logic [34:0] control_second;
    logic [34:0] ordered_first;
    logic [34:0] data_first;
    known          = 1'b1;
    control_first  = {HALF_CONTROL, 4'd0, value[37:10]};
    control_second = {HALF_CONTROL, 4'd0, value[65:38]};
    ordered_first  = {HALF_ORDERED, value[33:10], 4'd0, value[37:34]};
    data_first     = {HALF_DATA, value[41:10]};
    first          = {HALF_DATA, value[33:2]};
    second         = {HALF_DATA, value[65:34]};
    if (value[1:0] == SYNC_CONTROL) begin
      case (value[9:2])
        8'h1E: {first, second} = {control_first, control_second};
        8'h2D: {first, second} = {control_first, HALF_ORDERED, value[65:42], 4'd0, value[41:38]};
        8'h33: {first, second} = {control_first, HALF_START, value[65:42], 8'd0};
        8'h66: {first, second} = {ordered_first, HALF_START, value[65:42], 8'd0};
        8'h55: {first, second} = {ordered_first, HALF_ORDERED, value[65:42], 4'd0, value[41:38]};
        8'h78: {first, second} = {HALF_START, value[33:10], 8'd0, HALF_DATA, value[65:34]};
        8'h4B: {first, second} = {ordered_first, control_second};
        8'h87: {first, second} = {head_half(value[37:10], 2'd0), control_second};
        8'h99: {first, second} = {head_half(value[37:10], 2'd1), control_second};
        8'hAA: {first, second} = {head_half(value[37:10], 2'd2), control_second};
        8'hB4: {first, second} = {head_half(value[37:10], 2'd3), control_second};
        8'hCC: {first, second} = {data_first, tail_half(value[65:42], 2'd0)};
        8'hD2: {first, second} = {data_first, tail_half(value[65:42], 2'd1)};
        8'hE1: {first, second} = {data_first, tail_half(value[65:42], 2'd2)};
        8'hFF: {first, second} = {data_first, tail_half(value[65:42], 2'd3)};
        default: known = 1'b0;
      endcase
    end else if (value[1:0] != SYNC_DATA) begin
      known = 1'b0;
    end
    return {known, first, second};
  endfunction

  // Two halves into one block; a pair that no block type holds gives the
  // error block
  function automatic logic [65:0] join_halves(input logic [34:0] first, input logic [34:0] second);
    logic [65:0] value;
    logic [7:0]  terminate_type;
    value = ERROR_BLOCK;
    if (first[34]) begin
      case (first[33:32])
        2'd0:    terminate_type = 8'h87;
        2'd1:    terminate_type = 8'h99;
        2'd2:    terminate_type = 8'hAA;
        default: terminate_type = 8'hB4;
      endcase
      if (second[34:32] == HALF_CONTROL)
        value = {second[27:0], first[27:0], terminate_type, SYNC_CONTROL};
    end else if (second[34]) begin
      case (second[33:32])
        2'd0:    terminate_type = 8'hCC;
        2'd1:    terminate_type = 8'hD2;
        2'd2:    terminate_type = 8'hE1;
        default: terminate_type = 8'hFF;
      endcase
      if (first[34:32] == HALF_DATA)
        value = {half_tail(second), first[31:0], terminate_type, SYNC_CONTROL};
    end else begin
      case ({first[33:32], second[33:32]})
        {HALF_DATA[1:0], HALF_DATA[1:0]}:
          value = {second[31:0], first[31:0], SYNC_DATA};
        {HALF_CONTROL[1:0], HALF_CONTROL[1:0]}:
          value = {second[27:0], first[27:0], TYPE_IDLE, SYNC_CONTROL};
        {HALF_CONTROL[1:0], HALF_ORDERED[1:0]}:
          value = {second[31:8], second[3:0], first[27:0], 8'h2D, SYNC_CONTROL};
        {HALF_CONTROL[1:0], HALF_START[1:0]}:
          value = {second[31:8], 4'd0, first[27:0], 8'h33, SYNC_CONTROL};
        {HALF_ORDERED[1:0], HALF_START[1:0]}:
          value = {second[31:8], 4'd0, first[3:0], first[31:8], 8'h66, SYNC_CONTROL};
        {HALF_ORDERED[1:0], HALF_ORDERED[1:0]}:
          value = {second[31:8], second[3:0], first[3:0], first[31:8], 8'h55, SYNC_CONTROL};
        {HALF_START[1:0], HALF_DATA[1:0]}:
          value = {second[31:0], first[31:8], TYPE_START, SYNC_CONTROL};
        {HALF_ORDERED[1:0], HALF_CONTROL[1:0]}:
          value = {second[27:0], first[3:0], first[31:8], TYPE_ORDERED, SYNC_CONTROL};
        default: ;
      endcase
    end
    return value;
  endfunction

  // Held half of each port, and whether the last half taken was a terminate
  logic [PORTS-1:0] held;
  logic [34:0]      held_half [PORTS];
  logic [PORTS-1:0] after_terminate;

  // Edits asked by the set point, and those made here
  logic [PORTS-1:0] shift_insert_want;
  logic [PORTS-1:0] shift_delete_want;
  logic [PORTS-1:0] shift_inserted;
  logic [PORTS-1:0] shift_deleted;

  logic [1:0]   split_known;
  logic [34:0]  split_first  [2];
  logic [34:0]  split_second [2];
  logic [1:0]   edit_port    [2];
  logic [1:0]   edit_held;
  logic [34:0]  edit_prior   [2];
  logic [1:0]   edit_before;
  logic [1:0]   drop_held;
  logic [1:0]   complete_held;
  logic [1:0]   delete_first;
  logic [1:0]   delete_second;
  logic [1:0]   insert_half;
  logic [34:0]  join_first   [2];
  logic [34:0]  join_second  [2];
  logic [1:0]   keep_raw;
  logic [1:0]   next_held;
  logic [34:0]  next_half    [2];
  logic [1:0]   edit_valid;
  logic [34:0]  out_first    [2];
  logic [34:0]  out_second   [2];
  logic [1:0]   out_deletable;
  logic [1:0]   out_insertable;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      {split_known[i], split_first[i], split_second[i]} = split_block(in_block[66 * i +: 66]);
      edit_port[i]   = in_port[2 * i +: 2];
      edit_held[i]   = held[edit_port[i]];
      edit_prior[i]  = held_half[edit_port[i]];
      edit_before[i] = edit_held[i] ? is_open_half(edit_prior[i]) : after_terminate[edit_port[i]];

      // A held terminate half that meets a start, an ordered set or a block
      // without the two-half form, and a held control or ordered-set half
      // that meets a block without that form, leave ahead of it, completed
      // with four idles, and the port is back in step. A held data or start
      // half there comes only from a line error, and is dropped.
      complete_held[i] = edit_held[i] &&
                         ((edit_prior[i][34] && (!split_known[i] || is_edge_half(split_first[i]))) ||
                          (!split_known[i] && !is_open_half(edit_prior[i])));
      drop_held[i]     = edit_held[i] && !edit_prior[i][34] && is_open_half(edit_prior[i]) &&
                         is_edge_half(split_first[i]);

      // Never delete the last idle half before a start or ordered set that
      // follows a terminate, or a held half from a damaged gap, and delete a
      // second half only when no terminate precedes it, because the half
      // after it is not yet known. A repeated ordered set goes like an idle.
      delete_first[i]  = split_known[i] &&
                         ((is_idle_half(split_first[i]) && !(edit_before[i] && is_edge_half(split_second[i]))) ||
                          (edit_held[i] && is_repeat_half(split_first[i], edit_prior[i])));
      delete_second[i] = split_known[i] &&
                         ((is_idle_half(split_second[i]) &&
                           (split_first[i][34:32] == HALF_CONTROL || split_first[i][34:32] == HALF_ORDERED)) ||
                          is_repeat_half(split_second[i], split_first[i]));
      insert_half[i]   = split_known[i] && !edit_held[i] &&
                         (split_first[i][34] || split_first[i][34:32] == HALF_CONTROL ||
                          split_first[i][34:32] == HALF_ORDERED) &&
                         (split_second[i][34:32] == HALF_CONTROL || is_edge_half(split_second[i]));
      if (!(quad && in_valid[i] && shift_delete_want[edit_port[i]]) || drop_held[i] || complete_held[i]) begin
        delete_first[i]  = 1'b0;
        delete_second[i] = 1'b0;
      end
      if (!(quad && in_valid[i] && shift_insert_want[edit_port[i]])) begin
        insert_half[i] = 1'b0;
      end
      if (delete_first[i]) begin
        delete_second[i] = 1'b0;
      end

      // Block out, and the half left over
      keep_raw[i]    = !edit_held[i] && !delete_first[i] && !delete_second[i] && !insert_half[i];
      join_first[i]  = edit_held[i] ? edit_prior[i] : split_first[i];
      join_second[i] = (edit_held[i] && !delete_first[i]) ? split_first[i] :
                       edit_held[i] ? split_second[i] : IDLE_HALF;
      next_held[i]   = edit_held[i] ? !(delete_first[i] || delete_second[i]) :
                       (delete_first[i] || delete_second[i] || insert_half[i]);
      next_half[i]   = delete_second[i] && !edit_held[i] ? split_first[i] : split_second[i];
      edit_valid[i]  = in_valid[i] && (edit_held[i] || !(delete_first[i] || delete_second[i]));

      // A block without the two-half form passes, and so does a start or
      // ordered set that the held half cannot precede
      if (!split_known[i] || drop_held[i] || complete_held[i]) begin
        keep_raw[i]  = 1'b1;
        next_held[i] = 1'b0;
      end

      // Whether the queue stages may delete the block, or insert after it
      out_first[i]      = keep_raw[i] ? split_first[i] : join_first[i];
      out_second[i]     = keep_raw[i] ? split_second[i] : join_second[i];
      out_deletable[i]  = (split_known[i] || !keep_raw[i]) &&
                          ((is_idle_half(out_first[i]) && is_idle_half(out_second[i])) ||
                           (out_first[i][34:32] == HALF_ORDERED && out_second[i][34:32] == HALF_CONTROL));
      out_insertable[i] = out_deletable[i] || ((split_known[i] || !keep_raw[i]) &&
                          ((out_first[i][34] && out_second[i][34:32] == HALF_CONTROL) ||
                           (out_first[i][34:32] == HALF_DATA && out_second[i][34])));
    end
  end

  // The queue stages edit whole blocks one and two cycles later. Edits here
  // wait while either holds a block that they may edit, so that one request
  // never makes two edits.
  logic [PORTS-1:0] near_deletable;
  logic [PORTS-1:0] near_insertable;
  logic [PORTS-1:0] stage_deletable;
  logic [PORTS-1:0] stage_insertable;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      near_deletable[p]  <= (edit_valid[0] && edit_port[0] == p[1:0] && out_deletable[0]) ||
                            (edit_valid[1] && edit_port[1] == p[1:0] && out_deletable[1]);
      near_insertable[p] <= (edit_valid[0] && edit_port[0] == p[1:0] && out_insertable[0]) ||
                            (edit_valid[1] && edit_port[1] == p[1:0] && out_insertable[1]);
    end
    stage_deletable  <= near_deletable;
    stage_insertable <= near_insertable;
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      shift_inserted[p] = 1'b0;
      shift_deleted[p]  = 1'b0;
      for (int i = 0; i < 2; i++) begin
        if (edit_port[i] == p[1:0]) begin
          shift_inserted[p] = shift_inserted[p] | insert_half[i];
          shift_deleted[p]  = shift_deleted[p] | delete_first[i] | delete_second[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rst || !quad || !port_up[p]) begin
        held[p]            <= 1'b0;
        after_terminate[p] <= 1'b0;
      end else begin
        for (int i = 0; i < 2; i++) begin
          if (in_valid[i] && edit_port[i] == p[1:0]) begin
            held[p]            <= next_held[i];
            after_terminate[p] <= split_known[i] && next_half[i][34];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 2; i++) begin
        if (in_valid[i] && edit_port[i] == p[1:0]) begin
          held_half[p] <= next_half[i];
        end
      end
    end
  end

  // Registered stream after the edits, the input of the queue stages
  logic [1:0]   align_valid;
  logic [131:0] align_block;
  logic [3:0]   align_port;
  logic [3:0]   align_waited;
  logic [1:0]   align_tail_valid;
  logic [34:0]  align_tail [2];
  logic         align_gap;

  always_ff @(posedge clk) begin
    if (rst) begin
      align_valid      <= 2'b00;
      align_tail_valid <= 2'b00;
      align_gap        <= 1'b0;
    end else begin
      align_valid      <= edit_valid;
      align_tail_valid <= complete_held & in_valid;
      align_gap   <= in_gap;
    end
  end

  always_ff @(posedge clk) begin
    align_port   <= in_port;
    align_waited <= in_waited;
    for (int i = 0; i < 2; i++) begin
      align_tail[i] <= held_half[edit_port[i]];
      if (keep_raw[i]) begin
        align_block[66 * i +: 66] <= in_block[66 * i +: 66];
      end else begin
        align_block[66 * i +: 66] <= join_halves(join_first[i], join_second[i]);
      end
    end
  end

  // ==========================================================================
  // Input stage: block classes
  // ==========================================================================

  logic [65:0] raw_block [2];
  logic [1:0]  raw_port  [2];
  logic [1:0]  raw_ordered;
  logic [1:0]  raw_repeat;

  // Last ordered set of each port, for the repeat test
  logic        last_ordered_valid [PORTS];
  logic [55:0] last_ordered       [PORTS];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      raw_block[i]   = align_block[66 * i +: 66];
      raw_port[i]    = quad ? align_port[2 * i +: 2] : 2'd0;
      raw_ordered[i] = control_type(raw_block[i][9:0], TYPE_ORDERED);
    end
    raw_repeat[0] = raw_ordered[0] && last_ordered_valid[raw_port[0]] &&
                    last_ordered[raw_port[0]] == raw_block[0][65:10];
    if (align_valid[0] && raw_port[0] == raw_port[1]) begin
      raw_repeat[1] = raw_ordered[1] && raw_ordered[0] && raw_block[0][65:10] == raw_block[1][65:10];
    end else begin
      raw_repeat[1] = raw_ordered[1] && last_ordered_valid[raw_port[1]] &&
                      last_ordered[raw_port[1]] == raw_block[1][65:10];
    end
  end

  logic [1:0]   stage_valid;
  logic [131:0] stage_block;
  logic [1:0]   stage_port    [2];
  logic         stage_gap;
  logic [1:0]   stage_delete_ok;
  logic [1:0]   stage_insert_ok;
  logic [1:0]   stage_start;
  logic [1:0]   stage_waited  [2];
  logic [1:0]   stage_tail_valid;
  logic [34:0]  stage_tail    [2];
  logic [131:0] tail_block;

  // Ports with a block in the stage, decoded ahead for the arbitration
  logic [PORTS-1:0] stage_arriving;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid      <= 2'b00;
      stage_tail_valid <= 2'b00;
      stage_gap        <= 1'b0;
      stage_arriving   <= '0;
    end else begin
      stage_valid      <= align_valid & {2{active}};
      stage_tail_valid <= align_tail_valid & align_valid & {2{active}};
      stage_gap   <= align_gap && (hundred || forty);
      for (int p = 0; p < PORTS; p++) begin
        stage_arriving[p] <= active && ((align_valid[0] && raw_port[0] == p[1:0]) ||
                                        (align_valid[1] && raw_port[1] == p[1:0]));
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_block <= align_block;
    for (int i = 0; i < 2; i++) begin
      stage_port[i]      <= raw_port[i];
      stage_delete_ok[i] <= is_idle(raw_block[i]) || raw_repeat[i];
      stage_insert_ok[i] <= is_idle(raw_block[i]) || raw_ordered[i] || is_terminate(raw_block[i][9:0]);
      stage_start[i]     <= control_type(raw_block[i][9:0], TYPE_START) ||
                            control_type(raw_block[i][9:0], 8'h33) || control_type(raw_block[i][9:0], 8'h66);
      stage_waited[i]    <= align_waited[2 * i +: 2];
      stage_tail[i]      <= align_tail[i];
    end
  end

  // Completed terminate blocks: the held half and four idles
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      tail_block[66 * i +: 66] = join_halves(stage_tail[i], IDLE_HALF);
    end
  end

  // ==========================================================================
  // Queue storage, one bank per port clock
  // ==========================================================================

  // At 100G and 40G the single queue takes the first four entries of every
  // bank, and in quad mode each port takes all six of its own bank. An entry
  // holds a received block or a completed terminate, or stands for a constant
  // block: the inserted idle or the error block at an overflow cut. Constants
  // are tagged and made at the read.
  logic [PORTS-1:0]  port_clock;
  logic [PORTS-1:0]  port_enable;
  logic [PORTS-1:0]  bank_write;
  logic [65:0]       entry_data     [PORTS][QUAD_DEPTH];
  logic [QUAD_DEPTH-1:0] entry_constant [PORTS];
  logic [QUAD_DEPTH-1:0] entry_error    [PORTS];

  // Write plan of each port
  logic [3:0]       plan_pointer [PORTS];
  logic [1:0]       plan_count   [PORTS];
  logic [3:0][2:0]  plan_items   [PORTS];

  function automatic logic [3:0] quad_step(input logic [3:0] pointer, input logic [1:0] added);
    logic [3:0] sum;
    sum = pointer + 4'(added);
    return (sum >= 4'(QUAD_DEPTH)) ? sum - 4'(QUAD_DEPTH) : sum;
  endfunction

  for (genvar q = 0; q < PORTS; q++) begin : bank

    logic [QUAD_DEPTH-1:0] slot_write;
    logic [2:0]            slot_item [QUAD_DEPTH];

    always_comb begin
      for (int i = 0; i < QUAD_DEPTH; i++) begin
        logic [3:0] offset;
        if (quad) begin
          offset        = (4'(i) >= plan_pointer[q]) ? 4'(i) - plan_pointer[q] : 4'(i + QUAD_DEPTH) - plan_pointer[q];
          slot_write[i] = offset < {2'b00, plan_count[q]};
          slot_item[i]  = plan_items[q][offset[1:0]];
        end else begin
          offset        = 4'(BANK * q + i) - plan_pointer[0];
          slot_write[i] = i < BANK && offset < {2'b00, plan_count[0]};
          slot_item[i]  = plan_items[0][offset[1:0]];
        end
      end
    end

    assign bank_write[q] = |slot_write;

    for (genvar i = 0; i < QUAD_DEPTH; i++) begin : slot

      logic [65:0] slot_data;
      logic        slot_constant;
      logic        slot_error;

      always_ff @(posedge port_clock[q]) begin
        if (slot_write[i]) begin
          slot_constant <= slot_item[i] == ITEM_IDLE || slot_item[i] == ITEM_ERROR;
          slot_error    <= slot_item[i] == ITEM_ERROR;
        end
        if (slot_write[i] && !(slot_item[i] == ITEM_IDLE || slot_item[i] == ITEM_ERROR)) begin
          slot_data <= slot_item[i][2] ? tail_block[66 * slot_item[i][0] +: 66] : stage_block[66 * slot_item[i][0] +: 66];
        end
      end

      assign entry_data[q][i]     = slot_data;
      assign entry_constant[q][i] = slot_constant;
      assign entry_error[q][i]    = slot_error;

    end

    clock_gate gate (
      .clk         (clk),
      .enable      (port_enable[q]),
      .test_enable (test_enable),
      .gated_clk   (port_clock[q])
    );

  end

  // ==========================================================================
  // Per-port queue control and pacer
  // ==========================================================================

  logic [1:0] want       [PORTS];
  logic [1:0] grant      [PORTS];
  logic [3:0] head_index [PORTS];
  logic [3:0] next_index [PORTS];
  logic [PORTS-1:0] arriving;

  for (genvar p = 0; p < PORTS; p++) begin : port_logic

    // ------------------------------------------------------------------------
    // Port constants
    // ------------------------------------------------------------------------

    logic [13:0] rate;
    logic [4:0]  size;
    logic [4:0]  round_slots;
    logic [4:0]  start_level;

    always_comb begin
      rate        = 14'd0;
      round_slots = 5'd0;
      start_level = 5'(START_1);
      if (quad) begin
        rate = port_10g[p] ? 14'(RATE_10G) : 14'(RATE_25G);
      end else if (hundred && p == 0) begin
        rate        = 14'(RATE_100G);
        round_slots = 5'(ROUND_100G);
        start_level = 5'(START_100G);
      end else if (forty && p == 0) begin
        rate        = 14'(RATE_40G);
        round_slots = 5'(ROUND_40G);
        start_level = 5'(START_40G);
      end
      size = quad ? 5'(QUAD_DEPTH) : (p == 0 ? 5'(PORTS * BANK) : 5'd0);
    end

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    logic [3:0]  write_pointer;
    logic [3:0]  read_pointer;
    logic [4:0]  count;
    logic [13:0] phase;
    logic [1:0]  slots;
    logic [3:0]  debt;
    logic [4:0]  skip;
    logic        gap_pending;
    logic [4:0]  gap_ahead;
    logic        refill;
    logic        discard;
    logic        insert_request;
    logic        delete_request;
    logic        had_input;
    logic        overflow_event;
    logic        insert_event;
    logic        delete_event;
    logic [1:0]  insert_waiting;
    logic [1:0]  sent;

    assign plan_pointer[p] = write_pointer;

    // Heads: an entry of the port's own bank in quad mode, else an entry of
    // the single queue
    always_comb begin
      if (quad) begin
        head_index[p] = read_pointer;
        next_index[p] = quad_step(read_pointer, 2'd1);
      end else begin
        head_index[p] = read_pointer;
        next_index[p] = read_pointer + 4'd1;
      end
    end

    // ------------------------------------------------------------------------
    // Ordered-set history
    // ------------------------------------------------------------------------

    logic raw_mine_first;
    logic raw_mine_second;

    assign raw_mine_first  = align_valid[0] && raw_port[0] == p[1:0];
    assign raw_mine_second = align_valid[1] && raw_port[1] == p[1:0];

    logic        ordered_valid;
    logic [55:0] ordered;

    always_ff @(posedge port_clock[p]) begin
      if (rst) begin
        ordered_valid <= 1'b0;
      end else if (raw_mine_second) begin
        ordered_valid <= raw_ordered[1];
      end else if (raw_mine_first) begin
        ordered_valid <= raw_ordered[0];
      end
    end

    always_ff @(posedge port_clock[p]) begin
      if (raw_mine_second) begin
        ordered <= raw_block[1][65:10];
      end else if (raw_mine_first) begin
        ordered <= raw_block[0][65:10];
      end
    end

    assign last_ordered_valid[p] = ordered_valid;
    assign last_ordered[p]       = ordered;

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    logic [4:0] credit;
    logic [1:0] usable;
    logic [1:0] skip_use;
    logic       gap_use;
    logic [1:0] gap_limit;
    logic [1:0] want_full;

    // The read decisions use flags registered beside the state, so that the
    // arbitration and the read selection start from flip-flops.
    logic count_some;
    logic count_many;
    logic debt_some;
    logic debt_many;
    logic skip_some;
    logic skip_many;
    logic gap_now;
    logic gap_near;

    assign credit = 5'(debt) + 5'(slots);

    always_comb begin
      if (debt_many || slots == 2'd2 || (debt_some && slots != 2'd0)) begin
        usable = 2'd2;
      end else if (debt_some || slots != 2'd0) begin
        usable = 2'd1;
      end else begin
        usable = 2'd0;
      end
    end

    // Blocks allowed before a pending marker gap
    assign gap_limit = gap_near ? {1'b0, !gap_now} : 2'd2;

    always_comb begin
      skip_use  = 2'd0;
      gap_use   = 1'b0;
      want[p]   = 2'd0;
      want_full = 2'd0;
      if (skip_some) begin
        skip_use = (!skip_many && usable == 2'd2) ? 2'd1 : usable;
      end else if (gap_now) begin
        gap_use = (usable != 2'd0);
      end else begin
        want_full = (gap_limit < usable) ? gap_limit : usable;
        want[p]   = !count_some ? 2'd0 : (!count_many && want_full != 2'd0) ? 2'd1 : want_full;
      end
    end

    assign sent = load_ok ? grant[p] : 2'd0;

    // Half edits go to the alignment stage
    assign shift_insert_want[p] = insert_request && !refill && !discard && !near_insertable[p] && !stage_insertable[p];
    assign shift_delete_want[p] = delete_request && !refill && !discard && !near_deletable[p] && !stage_deletable[p];

    // ------------------------------------------------------------------------
    // Write plan
    // ------------------------------------------------------------------------

    // The space check takes a bound of this cycle's sent blocks that needs
    // no arbitration. At 100G and 40G with two or more blocks queued the
    // single port sends exactly want_full, and with fewer the queue has room
    // anyway. In quad mode an arriving port is always granted a position
    // when it wants one (see the arbitration).
    logic [1:0]      sent_bound;
    logic [2:0]      backlog;
    logic [1:0]      mine;
    logic            gap_in;
    logic [4:0]      space;
    logic [1:0]      item_count;
    logic [3:0][2:0] items;
    logic            discard_after;
    logic            insert_left;
    logic            delete_left;
    logic            leave_discard;
    logic            overflow_now;
    logic            insert_now;
    logic            delete_now;
    logic            tail_now;

    assign sent_bound  = !load_ok ? 2'd0 : quad ? 2'(want[p] != 2'd0) : want_full;
    assign mine[0]     = stage_valid[0] && stage_port[0] == p[1:0];
    assign mine[1]     = stage_valid[1] && stage_port[1] == p[1:0];
    assign arriving[p] = stage_arriving[p];
    assign gap_in      = stage_gap && p == 0;
    assign space       = size - count - 5'(backlog) + 5'(sent_bound);

    always_comb begin
      item_count    = 2'd0;
      items         = '0;
      discard_after = discard;
      insert_left   = insert_request;
      delete_left   = delete_request;
      leave_discard = 1'b0;
      overflow_now  = 1'b0;
      insert_now    = 1'b0;
      delete_now    = 1'b0;
      tail_now      = 1'b0;

      for (int i = 0; i < 2; i++) begin
        logic add_idle;
        add_idle = insert_left && stage_insert_ok[i] && !refill && !leave_discard;
        if (mine[i]) begin
          if (discard_after) begin

            // Resume at a start block behind one error block
            if (stage_start[i] && space >= 5'(item_count) + 5'd2) begin
              items[item_count]        = ITEM_ERROR;
              items[item_count + 2'd1] = 3'(i);
              item_count               = item_count + 2'd2;
              discard_after            = 1'b0;
              leave_discard            = 1'b1;
            end

          end else if (delete_left && stage_delete_ok[i] && !stage_tail_valid[i] && !refill) begin
            delete_left = 1'b0;
            delete_now  = 1'b1;
          end else if (space >= 5'(item_count) + 5'd1 + 5'(stage_tail_valid[i])) begin
            if (stage_tail_valid[i]) begin
              items[item_count] = i == 0 ? ITEM_TAIL_FIRST : ITEM_TAIL_SECOND;
              item_count        = item_count + 2'd1;
              tail_now          = 1'b1;
            end
            items[item_count] = 3'(i);
            item_count        = item_count + 2'd1;
            if (add_idle && space >= 5'(item_count) + 5'd1) begin
              items[item_count] = ITEM_IDLE;
              item_count        = item_count + 2'd1;
              insert_left       = 1'b0;
              insert_now        = 1'b1;
            end
          end else begin
            discard_after = 1'b1;
            overflow_now  = 1'b1;
          end
        end
      end
    end

    assign plan_count[p] = item_count;
    assign plan_items[p] = items;

    // ------------------------------------------------------------------------
    // Presence of written entries
    // ------------------------------------------------------------------------

    // In quad mode a block's entries are counted and can be read only
    // QUAD_WAIT_MAX - w cycles after their write, w being the block's
    // arbitration wait in the reorder. Every block of the port then becomes
    // present a fixed time after its last lane word. Entries not yet present
    // still take queue space.
    logic [1:0]                  waited;
    logic [1:0]                  delay;
    logic [QUAD_WAIT_MAX:1]      due_arrival;
    logic [QUAD_WAIT_MAX:1][1:0] due_items;
    logic                        present_arrival;
    logic [2:0]                  present_items;

    assign waited          = mine[0] ? stage_waited[0] : stage_waited[1];
    assign delay           = quad ? 2'(QUAD_WAIT_MAX) - waited : 2'd0;
    assign present_arrival = (arriving[p] && delay == 2'd0) || due_arrival[1];
    assign present_items   = ((delay == 2'd0) ? 3'(item_count) : 3'd0) + 3'(due_items[1]);

    always_ff @(posedge port_clock[p]) begin
      if (rst) begin
        due_arrival <= '0;
        due_items   <= '0;
        backlog     <= 3'd0;
      end else begin
        for (int k = 1; k <= QUAD_WAIT_MAX; k++) begin
          due_arrival[k] <= ((k < QUAD_WAIT_MAX) ? due_arrival[k + 1] : 1'b0) || (arriving[p] && delay == 2'(k));
          due_items[k]   <= ((k < QUAD_WAIT_MAX) ? due_items[k + 1] : 2'd0) | ((delay == 2'(k)) ? item_count : 2'd0);
        end
        backlog <= backlog + ((delay != 2'd0) ? 3'(item_count) : 3'd0) - 3'(due_items[1]);
      end
    end

    // ------------------------------------------------------------------------
    // Set point decision at the start of each burst
    // ------------------------------------------------------------------------

    logic              burst_start;
    logic signed [7:0] depth;
    logic [2:0]        quarters;
    logic signed [11:0] level;
    logic signed [11:0] low_sum;
    logic signed [11:0] high_sum;
    logic signed [11:0] level_total;
    logic              decide;
    logic              below;
    logic              above;
    logic [2:0]        samples;
    logic signed [11:0] level_sum;

    assign burst_start = present_arrival && !had_input;
    assign depth       = 8'(count) + (gap_pending ? 8'(round_slots) : 8'd0) + 8'(skip) - 8'(credit);

    // Pacer phase rounded up to quarter slots
    assign quarters = 3'(phase != 14'd0) + 3'(phase > 14'd2200) + 3'(phase > 14'd4400) + 3'(phase > 14'd6600);
    assign level    = 12'(depth) * 12'sd4 - 12'(quarters);

    always_comb begin
      if (hundred) begin
        low_sum  = 12'(LOW_100G);
        high_sum = 12'(HIGH_100G);
      end else if (forty) begin
        low_sum  = 12'(LOW_40G);
        high_sum = 12'(HIGH_40G);
      end else begin
        low_sum  = 12'(LOW_1);
        high_sum = 12'(HIGH_1);
      end
    end

    // Eight samples, none while a correction is pending
    assign level_total = level_sum + level;
    assign decide      = burst_start && samples == 3'd7 && !insert_request && !delete_request;
    assign below       = level_total < low_sum;
    assign above       = level_total > high_sum;

    // ------------------------------------------------------------------------
    // Next state
    // ------------------------------------------------------------------------

    logic [4:0]  count_next;
    logic        gap_pending_next;
    logic [4:0]  skip_next;
    logic [4:0]  used;
    logic [4:0]  owed;
    logic        starved;
    logic        refill_next;
    logic [14:0] phase_sum;

    assign count_next = count + 5'(present_items) - 5'(sent);
    assign used       = 5'(skip_use) + 5'(gap_use) + 5'(sent);
    assign owed       = credit - used;
    assign phase_sum  = 15'(phase) + 15'(rate);

    always_comb begin
      gap_pending_next = gap_pending;
      skip_next        = skip - 5'(skip_use);
      if (gap_use) begin
        gap_pending_next = 1'b0;
        skip_next        = round_slots - 5'd1;
      end else if (gap_in && !gap_pending && !discard_after && !refill) begin
        gap_pending_next = 1'b1;
      end
    end

    // Nothing queued, nothing arriving, and a slot due or the port down
    logic port_down;

    assign port_down = quad ? !port_up[p] : !port_up[0];
    assign starved   = count == 5'd0 && !gap_pending && skip == 5'd0 && present_items == 3'd0 &&
                       (credit != 5'd0 || port_down);

    always_comb begin
      refill_next = refill;
      if (leave_discard || (!refill && starved)) begin
        refill_next = 1'b1;
      end else if (refill && count >= start_level) begin
        refill_next = 1'b0;
      end
    end

    logic [3:0] debt_next;
    logic [4:0] gap_ahead_next;
    logic       gap_kept;
    logic [4:0] skip_kept;

    // Owed slots, dropped when nothing is left to send
    always_comb begin
      if (refill_next || (count_next == 5'd0 && !gap_pending_next && skip_next == 5'd0)) begin
        debt_next = 4'd0;
      end else if (owed > 5'(DEBT_MAX)) begin
        debt_next = 4'(DEBT_MAX);
      end else begin
        debt_next = owed[3:0];
      end
    end

    assign gap_kept       = refill_next ? 1'b0 : gap_pending_next;
    assign skip_kept      = refill_next ? 5'd0 : skip_next;
    assign gap_ahead_next = (gap_in && !gap_pending) ? count_next : gap_ahead - 5'(sent);

    always_ff @(posedge port_clock[p]) begin
      if (rst) begin
        count_some <= 1'b0;
        count_many <= 1'b0;
        debt_some  <= 1'b0;
        debt_many  <= 1'b0;
        skip_some  <= 1'b0;
        skip_many  <= 1'b0;
        gap_now    <= 1'b0;
        gap_near   <= 1'b0;
      end else begin
        count_some <= count_next != 5'd0;
        count_many <= count_next >= 5'd2;
        debt_some  <= debt_next != 4'd0;
        debt_many  <= debt_next >= 4'd2;
        skip_some  <= skip_kept != 5'd0;
        skip_many  <= skip_kept >= 5'd2;
        gap_now    <= gap_kept && gap_ahead_next == 5'd0;
        gap_near   <= gap_kept && gap_ahead_next < 5'd2;
      end
    end

    // Insertions counted this cycle
    logic [2:0] insert_total;

    assign insert_total = 3'(insert_now || shift_inserted[p]) + 3'(tail_now) + 3'(insert_waiting);

    always_ff @(posedge port_clock[p]) begin
      if (rst) begin
        write_pointer  <= 4'd0;
        read_pointer   <= 4'd0;
        count          <= 5'd0;
        phase          <= 14'd0;
        slots          <= 2'd0;
        debt           <= 4'd0;
        skip           <= 5'd0;
        gap_pending    <= 1'b0;
        gap_ahead      <= 5'd0;
        refill         <= 1'b1;
        discard        <= 1'b0;
        insert_request <= 1'b0;
        delete_request <= 1'b0;
        had_input      <= 1'b0;
        samples        <= 3'd0;
        level_sum      <= 12'sd0;
        overflow_event <= 1'b0;
        insert_event   <= 1'b0;
        delete_event   <= 1'b0;
        insert_waiting <= 2'd0;
      end else begin

        // Pointers and fill
        if (quad) begin
          write_pointer <= quad_step(write_pointer, item_count);
          read_pointer  <= quad_step(read_pointer, sent);
        end else begin
          write_pointer <= write_pointer + 4'(item_count);
          read_pointer  <= read_pointer + 4'(sent);
        end
        count <= count_next;

        // Marker gap position, skipped and owed slots
        gap_pending <= gap_kept;
        skip        <= skip_kept;
        gap_ahead   <= gap_ahead_next;
        debt        <= debt_next;

        // Pacer
        if (refill_next) begin
          phase <= 14'd0;
          slots <= 2'd0;
        end else if (phase_sum >= 15'(2 * RATE_DENOMINATOR)) begin
          phase <= 14'(phase_sum - 15'(2 * RATE_DENOMINATOR));
          slots <= 2'd2;
        end else if (phase_sum >= 15'(RATE_DENOMINATOR)) begin
          phase <= 14'(phase_sum - 15'(RATE_DENOMINATOR));
          slots <= 2'd1;
        end else begin
          phase <= phase_sum[13:0];
          slots <= 2'd0;
        end
        refill  <= refill_next;
        discard <= discard_after;

        // Requests from the set point
        if (refill || discard_after) begin
          insert_request <= 1'b0;
          delete_request <= 1'b0;
        end else if (decide) begin
          insert_request <= below;
          delete_request <= above;
        end else begin
          insert_request <= insert_left && !shift_inserted[p];
          delete_request <= delete_left && !shift_deleted[p];
        end
        had_input <= present_arrival;

        // Level samples
        if (refill || discard_after || insert_request || delete_request) begin
          samples   <= 3'd0;
          level_sum <= 12'sd0;
        end else if (burst_start) begin
          samples   <= samples + 3'd1;
          level_sum <= decide ? 12'sd0 : level_total;
        end

        // Events. A completed terminate and an inserted idle block can be
        // written in one cycle, and the second count then waits.
        overflow_event <= overflow_now;
        insert_event   <= insert_total != 3'd0;
        insert_waiting <= (insert_total > 3'd1) ? 2'(insert_total - 3'd1) : 2'd0;
        delete_event   <= delete_now || shift_deleted[p];
      end
    end

    assign rm_overflow[p]   = overflow_event;
    assign idle_inserted[p] = insert_event;
    assign idle_deleted[p]  = delete_event;

    // Clock on while anything can change
    assign port_enable[p] = rst || raw_mine_first || raw_mine_second || arriving[p] || gap_in ||
                            had_input || count != 5'd0 || !refill || bank_write[p] || |due_arrival ||
                            overflow_event || insert_event || delete_event || insert_waiting != 2'd0;

  end

  // ==========================================================================
  // Output arbitration, two positions per cycle
  // ==========================================================================

  // Quad mode: ports with a block arriving go first, then the others in
  // round-robin order, and two ports share a cycle before one port takes
  // both positions. So a full queue that receives a block always sends one
  // in that cycle when it has a slot.
  logic [1:0] rotate;
  logic       first_valid;
  logic       second_valid;
  logic [1:0] first_port;
  logic [1:0] second_port;
  logic       double;
  logic [1:0] candidate;

  always_comb begin
    first_valid  = 1'b0;
    second_valid = 1'b0;
    first_port   = 2'd0;
    second_port  = 2'd0;
    double       = 1'b0;
    candidate    = 2'd0;
    grant        = '{default: 2'd0};
    if (quad) begin
      for (int pass = 0; pass < 2; pass++) begin
        for (int k = 0; k < PORTS; k++) begin
          candidate = rotate + 2'(k);
          if (want[candidate] != 2'd0 && (pass == 1 || arriving[candidate])) begin
            if (!first_valid) begin
              first_valid = 1'b1;
              first_port  = candidate;
            end else if (!second_valid && candidate != first_port) begin
              second_valid = 1'b1;
              second_port  = candidate;
            end
          end
        end
      end
      if (first_valid && !second_valid && want[first_port] == 2'd2) begin
        second_valid = 1'b1;
        second_port  = first_port;
        double       = 1'b1;
      end
    end else begin
      first_valid  = want[0] != 2'd0;
      second_valid = want[0] == 2'd2;
      double       = want[0] == 2'd2;
    end
    for (int p = 0; p < PORTS; p++) begin
      grant[p] = 2'(first_valid && first_port == p[1:0]) + 2'(second_valid && second_port == p[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rotate <= 2'd0;
    end else if (load_ok && first_valid) begin
      rotate <= (second_valid ? second_port : first_port) + 2'd1;
    end
  end

  // ==========================================================================
  // Read
  // ==========================================================================

  function automatic logic [65:0] entry_value(input int q, input logic [2:0] index);
    if (!entry_constant[q][index]) begin
      return entry_data[q][index];
    end else if (entry_error[q][index]) begin
      return ERROR_BLOCK;
    end else begin
      return IDLE_BLOCK;
    end
  endfunction

  // Each bank's head and next entry are picked from pointers alone, so that
  // the grant, which comes late, only chooses between banks. At 100G and 40G
  // every bank takes the single queue's slot and the pointer picks the bank.
  logic [2:0]  head_slot  [PORTS];
  logic [2:0]  next_slot  [PORTS];
  logic [65:0] head_value [PORTS];
  logic [65:0] next_value [PORTS];
  logic [1:0]  first_bank;
  logic [1:0]  second_bank;

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      head_slot[q]  = quad ? head_index[q][2:0] : {1'b0, head_index[0][1:0]};
      next_slot[q]  = quad ? next_index[q][2:0] : {1'b0, next_index[0][1:0]};
      head_value[q] = entry_value(q, head_slot[q]);
      next_value[q] = entry_value(q, next_slot[q]);
    end
  end

  assign first_bank  = quad ? first_port : head_index[0][3:2];
  assign second_bank = !quad ? next_index[0][3:2] : double ? first_port : second_port;

  assign out_data[65:0]   = head_value[first_bank];
  assign out_data[131:66] = (double || !quad) ? next_value[second_bank] : head_value[second_bank];

  assign out_valid        = {second_valid, first_valid};
  assign out_port         = {second_port, first_port};

endmodule
