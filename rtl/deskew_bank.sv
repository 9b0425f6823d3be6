// ----------------------------------------------------------------------------
// deskew_bank.sv
// One deskew macro with its four slots
// ----------------------------------------------------------------------------

module deskew_bank
  import waveney_pkg::*;
#(
  parameter int BANK_INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic [1:0]   mode,

  // Slot inputs from the demultiplexers
  input  logic [3:0]   in_valid,
  input  logic [159:0] in_data,

  // Lock engine taps
  output logic [3:0]   tap_valid,
  output logic [159:0] tap_data,
  output logic [3:0]   tap_wide,
  output logic [51:0]  tap_addr,

  // Read side towards the reorder
  output logic [515:0] window,
  output logic [23:0]  offset,
  output logic [3:0]   avail,
  output logic [3:0]   complete_before,
  output logic [3:0]   third_complete,
  output logic [3:0]   held,
  output logic [3:0]   deep,
  output logic [3:0]   overflow,
  input  logic [3:0]   load,
  input  logic [51:0]  load_addr,
  input  logic [3:0]   consume
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          OWNER        = BANK_INDEX;
  localparam logic [12:0] BLOCK        = 13'd66;
  localparam logic [12:0] DEEP_100G    = 13'd1320;
  localparam logic [12:0] DEEP_40G     = 13'd2640;
  localparam logic [12:0] DEEP_QUAD    = 13'd131;
  localparam logic [12:0] THIRD_QUAD   = 13'd197;
  localparam logic [6:0]  SPAN_100G    = 7'd32;
  localparam logic [6:0]  SPAN_SINGLE  = 7'd126;

  // ==========================================================================
  // Mode copies and bank clock
  // ==========================================================================

  // The mode changes only with a group restart, which holds rst for 16
  // cycles, so copies one cycle late are safe.
  logic       hundred;
  logic       single;
  logic       quad;
  logic [3:0] slot_active;
  logic       bank_active;
  logic       bank_clk;

  // slot_active is registered on its own so that the writers' steps and the
  // fill arithmetic behind them do not wait for the fan-out of hundred.
  always_ff @(posedge clk) begin
    hundred <= (mode == MODE_100G);
    single  <= (mode == MODE_40G) || (mode == MODE_QUAD);
    quad    <= (mode == MODE_QUAD);
    for (int i = 0; i < 4; i++) begin
      slot_active[i] <= (mode == MODE_100G) || ((mode == MODE_40G || mode == MODE_QUAD) && i == OWNER);
    end
  end

  assign bank_active = |slot_active;

  clock_gate slot_gate (
    .clk         (clk),
    .enable      (bank_active | rst),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

  // ==========================================================================
  // Slot writers
  // ==========================================================================

  logic [3:0][12:0] count;
  logic [3:0][63:0] partial;
  logic [3:0]       word_done;
  logic [3:0]       hold_full;
  logic [3:0][63:0] hold_data;
  logic [3:0]       take;
  logic [3:0][5:0]  step;

  for (genvar i = 0; i < 4; i++) begin : writers
    logic writer_valid;

    assign writer_valid = in_valid[i] && slot_active[i];
    assign step[i] = !writer_valid ? 6'd0 : (i == OWNER && single) ? 6'd40 : 6'd8;

    slot_writer #(
      .WIDE_INPUT (i == OWNER)
    ) writer (
      .clk        (bank_clk),
      .rst        (rst),
      .wide       (!hundred),
      .in_valid   (writer_valid),
      .in_data    (in_data[40*i +: 40]),
      .take       (take[i]),
      .count      (count[i]),
      .partial    (partial[i]),
      .word_done  (word_done[i]),
      .hold_full  (hold_full[i]),
      .hold_data  (hold_data[i]),
      .tap_valid  (tap_valid[i]),
      .tap_data   (tap_data[40*i +: 40]),
      .tap_wide   (tap_wide[i]),
      .tap_addr   (tap_addr[13*i +: 13])
    );
  end

  // ==========================================================================
  // Port rotation
  // ==========================================================================

  // At 100G the read port serves slot phase and the write port slot phase + 2,
  // so a read and a write never meet in one slot region.
  logic [1:0] phase;
  logic [1:0] read_slot;
  logic [1:0] write_slot;

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign read_slot  = hundred ? phase : 2'(OWNER);
  assign write_slot = hundred ? phase + 2'd2 : 2'(OWNER);

  // ==========================================================================
  // Write port
  // ==========================================================================

  logic        write_enable;
  logic [6:0]  held_word;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  // The held word is the one before the writer's current word
  assign held_word     = count[write_slot][12:6] - 7'd1;
  assign write_enable  = hold_full[write_slot] && slot_active[write_slot];
  assign write_address = hundred ? {write_slot, held_word[4:0]} : held_word;
  assign write_data    = hold_data[write_slot];

  always_comb begin
    take = '0;
    take[write_slot] = write_enable;
  end

  // ==========================================================================
  // Read port and capture pipeline
  // ==========================================================================

  logic [3:0]      candidate_valid;
  logic [3:0]      read_grant;
  logic [3:0][6:0] base;
  logic [3:0][1:0] request_position;
  logic [3:0][1:0] shift;
  logic            read_enable;
  logic [6:0]      read_word;
  logic [6:0]      read_address;
  logic [63:0]     read_data;

  logic            issued_valid;
  logic [1:0]      issued_slot;
  logic [2:0]      issued_position;
  logic            arriving_valid;
  logic [1:0]      arriving_slot;
  logic [2:0]      arriving_position;

  assign read_enable  = candidate_valid[read_slot] && slot_active[read_slot];
  assign read_word    = base[read_slot] + 7'(request_position[read_slot]);
  assign read_address = hundred ? {read_slot, read_word[4:0]} : read_word;

  always_comb begin
    read_grant = '0;
    read_grant[read_slot] = read_enable;
  end

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      issued_valid <= 1'b0;
      arriving_valid <= 1'b0;
    end else begin
      issued_valid <= read_enable;
      arriving_valid <= issued_valid && !load[issued_slot];
    end
  end

  // The pipeline carries the word's place in its slot's window, moved down
  // by the slot's window advance in each cycle. A load kills the read.
  always_ff @(posedge bank_clk) begin
    issued_slot <= read_slot;
    issued_position <= {1'b0, request_position[read_slot]} - {1'b0, shift[read_slot]};
    arriving_slot <= issued_slot;
    arriving_position <= issued_position - {1'b0, shift[issued_slot]};
  end

  deskew_ram ram (
    .clk           (bank_clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_data     (read_data)
  );

  // ==========================================================================
  // Pointers and staging windows
  // ==========================================================================

  // Fill above a bound, with the fill given as base plus step
  function automatic logic fill_above(input logic [12:0] base, input logic [5:0] added, input logic [12:0] bound);
    fill_above = (base > bound - 13'(added));
  endfunction

  for (genvar i = 0; i < 4; i++) begin : slots

    // The owner slot keeps a whole third word so that single-lane ports can
    // run from the live word without waiting for macro reads. The other
    // slots run at 100G only.
    localparam bit EXTENDED   = (i == OWNER);
    localparam int TAIL_WIDTH = EXTENDED ? 64 : 1;

    logic [12:0]           pointer;
    logic [12:0]           pointer_next;
    logic                  complete;
    logic                  deep_flag;
    logic [6:0]            distance;
    logic [2:0]            full;
    logic [63:0]           word0;
    logic [63:0]           word1;
    logic [TAIL_WIDTH-1:0] word2;
    logic                  lost;

    logic [5:0]            start;
    logic [2:0]            in_hold;
    logic [2:0]            pending;
    logic [2:0]            delivered;
    logic [2:0]            wanted;
    logic [2:0]            need;
    logic [2:0]            staged_full;
    logic [2:0]            ready_word;
    logic                  ready;
    logic                  tail_whole;

    assign base[i] = pointer[12:6];
    assign start   = pointer[5:0];

    // Window word status
    always_comb begin
      for (int j = 0; j < 3; j++) begin
        in_hold[j]   = hold_full[i] && (distance == 7'(j + 1));
        pending[j]   = issued_valid && issued_slot == 2'(i) && issued_position == 3'(j);
        delivered[j] = arriving_valid && arriving_slot == 2'(i) && arriving_position == 3'(j);
      end
      staged_full = full | delivered | in_hold;
    end

    // Window advance on consume
    assign shift[i] = !consume[i] ? 2'd0 : (start >= 6'd62) ? 2'd2 : 2'd1;

    // A one-bit tail cannot move down into a whole word position
    assign tail_whole = EXTENDED || delivered[2] || in_hold[2];

    always_ff @(posedge bank_clk) begin
      if (rst || load[i]) begin
        full <= '0;
      end else begin
        case (shift[i])
          2'd0: full <= staged_full;
          2'd1: full <= {1'b0, staged_full[2] && tail_whole, staged_full[1]};
          default: full <= {2'b00, staged_full[2] && tail_whole};
        endcase
      end
    end

    // Word sources: kept or moved words, macro capture, hold register, live
    // partial word. The reorder never consumes a slot in two cycles running
    // and a complete block never ends in its first word, so the bypass feeds
    // only words 1 and 2 without an advance, and a moved word counts only
    // when marked full. Words not marked full may differ from a full
    // multiplexer's choice.
    logic [2:0] stay;
    logic [2:0] from_read;
    logic [2:0] from_hold;
    logic       read0;
    logic       hold0;
    logic       read1;
    logic       hold1;
    logic       keep0;
    logic       down1;
    logic       down2;
    logic       keep1;
    logic       down2_to1;
    logic       live1;
    logic       keep2;
    logic       live2;

    always_comb begin
      stay = {full[2] && EXTENDED, full[1:0]};
      for (int j = 0; j < 3; j++) begin
        from_read[j] = !stay[j] && delivered[j];
        from_hold[j] = !stay[j] && !delivered[j] && in_hold[j];
      end
    end

    assign read0     = (shift[i] == 2'd0 && from_read[0]) || (shift[i] == 2'd1 && from_read[1]) || (shift[i] == 2'd2 && from_read[2]);
    assign hold0     = (shift[i] == 2'd0 && from_hold[0]) || (shift[i] == 2'd1 && from_hold[1]) || (shift[i] == 2'd2 && from_hold[2]);
    assign read1     = (shift[i] == 2'd0 && from_read[1]) || (shift[i] == 2'd1 && from_read[2]);
    assign hold1     = (shift[i] == 2'd0 && from_hold[1]) || (shift[i] == 2'd1 && from_hold[2]);
    assign keep0     = shift[i] == 2'd0 && stay[0];
    assign down1     = shift[i] == 2'd1 && stay[1];
    assign down2     = shift[i] == 2'd2 && stay[2];
    assign keep1     = shift[i] == 2'd0 && stay[1];
    assign down2_to1 = shift[i] == 2'd1 && stay[2];
    assign live1     = shift[i] == 2'd0 && !staged_full[1];
    assign keep2     = shift[i] == 2'd0 && stay[2];
    assign live2     = shift[i] == 2'd0 && !stay[2] && !delivered[2] && !in_hold[2];

    always_ff @(posedge bank_clk) begin
      word0 <= ({64{keep0}} & word0)
             | ({64{down1}} & word1)
             | ({64{down2}} & 64'(word2))
             | ({64{read0}} & read_data)
             | ({64{hold0}} & hold_data[i]);
      word1 <= ({64{keep1}} & word1)
             | ({64{down2_to1}} & 64'(word2))
             | ({64{read1}} & read_data)
             | ({64{hold1}} & hold_data[i])
             | ({64{live1}} & partial[i]);
    end

    // Tail word or tail bit
    if (EXTENDED) begin : whole_tail
      always_ff @(posedge bank_clk) begin
        word2 <= ({64{keep2}} & word2)
               | ({64{shift[i] == 2'd0 && from_read[2]}} & read_data)
               | ({64{shift[i] == 2'd0 && from_hold[2]}} & hold_data[i])
               | ({64{live2}} & partial[i]);
      end
    end else begin : bit_tail
      always_ff @(posedge bank_clk) begin
        if (shift[i] == 2'd0) begin
          word2 <= delivered[2] ? read_data[0] : in_hold[2] ? hold_data[i][0] : full[2] ? word2 : partial[i][0];
        end
      end
    end

    // Read pointer, fill and word distance
    // Fill and distance are the writer's address less the read pointer. The
    // writer's step is not added to the fill: each bound on the fill is
    // moved by the step instead, with the wrap of the 13-bit fill.
    logic [12:0] fill_base;
    logic        fill_wraps;

    assign pointer_next = load[i] ? load_addr[13*i +: 13] : pointer + (consume[i] ? BLOCK : 13'd0);
    assign fill_base    = count[i] - pointer_next;
    assign fill_wraps   = (step[i] != 6'd0) && (fill_base >= 13'd0 - 13'(step[i]));

    always_ff @(posedge bank_clk) begin
      if (rst) begin
        pointer <= '0;
        complete <= 1'b0;
        deep_flag <= 1'b0;
        distance <= '0;
        lost <= 1'b0;
      end else begin
        pointer <= pointer_next;
        complete <= fill_above(fill_base, step[i], BLOCK - 13'd1) && !fill_wraps;
        distance <= count[i][12:6] + 7'(word_done[i]) - pointer_next[12:6];
        if (EXTENDED) begin
          deep_flag <= !fill_wraps && (hundred ? fill_above(fill_base, step[i], DEEP_100G)
                                     : quad ? fill_above(fill_base, step[i], DEEP_QUAD)
                                     : fill_above(fill_base, step[i], DEEP_40G));
        end else begin
          deep_flag <= !fill_wraps && fill_above(fill_base, step[i], DEEP_100G);
        end
        if (load[i]) begin
          lost <= 1'b0;
        end else begin
          lost <= lost || (distance >= ((hundred || !EXTENDED) ? SPAN_100G : SPAN_SINGLE));
        end
      end
    end

    // Head block complete before this cycle's write
    // The reorder compares a round start with the cycle before it. The flag
    // leaves the step out of the fill, so that after a consume it tells
    // whether the next block was already complete in the consume cycle.
    logic complete_prior;

    always_ff @(posedge bank_clk) begin
      if (rst) begin
        complete_prior <= 1'b0;
      end else begin
        complete_prior <= fill_above(fill_base, 6'd0, BLOCK - 13'd1) && !fill_wraps;
      end
    end

    // Third block complete, for the reorder's wait of single-lane blocks
    if (EXTENDED) begin : third_flag
      logic third;

      always_ff @(posedge bank_clk) begin
        if (rst) begin
          third <= 1'b0;
        end else begin
          third <= !fill_wraps && fill_above(fill_base, step[i], THIRD_QUAD);
        end
      end

      assign third_complete[i] = third;
    end else begin : third_unused
      assign third_complete[i] = 1'b0;
    end

    // Macro read request, lowest missing word first
    always_comb begin
      wanted = {EXTENDED || start == 6'd63, 2'b11};
      for (int j = 0; j < 3; j++) begin
        need[j] = !full[j] && (distance > 7'(j)) && !in_hold[j] && !pending[j] && !delivered[j] && wanted[j];
      end
    end

    assign candidate_valid[i]  = |need && !lost && !load[i];
    assign request_position[i] = need[0] ? 2'd0 : need[1] ? 2'd1 : 2'd2;

    // Outputs
    // A word still arriving from the macro counts from the next cycle.
    always_comb begin
      for (int j = 0; j < 3; j++) begin
        ready_word[j] = full[j] || distance == 7'(j) || in_hold[j];
      end
    end

    assign ready = ready_word[0] && ready_word[1] && (start != 6'd63 || ready_word[2]);

    assign window[129*i +: 129] = {word2[0], word1, word0};
    assign offset[6*i +: 6]     = start;
    assign avail[i]             = complete && !lost && (!EXTENDED || !quad || ready);
    assign held[i]              = complete;
    assign complete_before[i]   = complete_prior;
    assign deep[i]              = deep_flag;
    assign overflow[i]          = lost;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge bank_clk) begin
    if (!rst) begin
      assert ($onehot0(take))
        else $error("deskew_bank %0d: two writes in one cycle", BANK_INDEX);
      assert ($onehot0(read_grant))
        else $error("deskew_bank %0d: two reads in one cycle", BANK_INDEX);
    end
  end

endmodule
