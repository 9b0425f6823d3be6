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
  localparam logic [6:0]  SPAN_100G    = 7'd32;
  localparam logic [6:0]  SPAN_SINGLE  = 7'd126;

  // ==========================================================================
  // Mode decode and bank clock
  // ==========================================================================

  logic       hundred;
  logic       single;
  logic       quad;
  logic [3:0] slot_active;
  logic       bank_active;
  logic       bank_clk;

  assign hundred = (mode == MODE_100G);
  assign single  = (mode == MODE_40G) || (mode == MODE_QUAD);
  assign quad    = (mode == MODE_QUAD);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_active[i] = hundred || (single && i == OWNER);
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
  logic [3:0][6:0]  hold_index;
  logic [3:0][63:0] hold_data;
  logic [3:0]       take;
  logic [3:0][5:0]  step;

  for (genvar i = 0; i < 4; i++) begin : writers
    logic writer_valid;

    assign writer_valid = in_valid[i] && slot_active[i];
    assign step[i] = !writer_valid ? 6'd0 : (hundred || i != OWNER) ? 6'd8 : 6'd40;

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
      .hold_index (hold_index[i]),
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
  logic [6:0]  write_address;
  logic [63:0] write_data;

  assign write_enable  = hold_full[write_slot] && slot_active[write_slot];
  assign write_address = hundred ? {write_slot, hold_index[write_slot][4:0]} : hold_index[write_slot];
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
  logic [3:0][6:0] candidate_index;
  logic            read_enable;
  logic [6:0]      read_address;
  logic [63:0]     read_data;

  logic            issued_valid;
  logic [1:0]      issued_slot;
  logic [6:0]      issued_index;
  logic            arriving_valid;
  logic [1:0]      arriving_slot;
  logic [6:0]      arriving_index;

  assign read_enable  = candidate_valid[read_slot] && slot_active[read_slot];
  assign read_address = hundred ? {read_slot, candidate_index[read_slot][4:0]} : candidate_index[read_slot];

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

  // The pipeline carries the stream word index, not the macro address
  always_ff @(posedge bank_clk) begin
    issued_slot <= read_slot;
    issued_index <= candidate_index[read_slot];
    arriving_slot <= issued_slot;
    arriving_index <= issued_index;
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

  for (genvar i = 0; i < 4; i++) begin : slots

    // The owner slot keeps a whole third word so that single-lane ports can
    // run from the live word without waiting for macro reads.
    localparam bit EXTENDED   = (i == OWNER);
    localparam int TAIL_WIDTH = EXTENDED ? 64 : 1;

    logic [12:0]           pointer;
    logic [12:0]           fill;
    logic [6:0]            distance;
    logic [2:0]            full;
    logic [63:0]           word0;
    logic [63:0]           word1;
    logic [TAIL_WIDTH-1:0] word2;
    logic                  lost;

    logic [6:0]            base;
    logic [5:0]            start;
    logic [6:0]            issued_position;
    logic [6:0]            arriving_position;
    logic [2:0]            in_hold;
    logic [2:0]            pending;
    logic [2:0]            delivered;
    logic [2:0]            wanted;
    logic [2:0]            need;
    logic [2:0][63:0]      staged;
    logic [2:0]            staged_full;
    logic [1:0]            shift;
    logic [2:0]            ready_word;
    logic                  complete;
    logic                  ready;
    logic                  tail_whole;

    assign base  = pointer[12:6];
    assign start = pointer[5:0];

    // Window word status
    assign issued_position   = issued_index - base;
    assign arriving_position = arriving_index - base;

    always_comb begin
      for (int j = 0; j < 3; j++) begin
        in_hold[j]   = hold_full[i] && (distance == 7'(j + 1));
        pending[j]   = issued_valid && issued_slot == 2'(i) && issued_position == 7'(j);
        delivered[j] = arriving_valid && arriving_slot == 2'(i) && arriving_position == 7'(j);
      end
    end

    // Word sources: macro capture, hold register, live partial word
    always_comb begin
      staged[0] = full[0] ? word0 : delivered[0] ? read_data : in_hold[0] ? hold_data[i] : partial[i];
      staged[1] = full[1] ? word1 : delivered[1] ? read_data : in_hold[1] ? hold_data[i] : partial[i];
      staged[2] = (full[2] && EXTENDED) ? 64'(word2) : delivered[2] ? read_data : in_hold[2] ? hold_data[i] : full[2] ? 64'(word2) : partial[i];
      staged_full[0] = full[0] || delivered[0] || in_hold[0];
      staged_full[1] = full[1] || delivered[1] || in_hold[1];
      staged_full[2] = full[2] || delivered[2] || in_hold[2];
    end

    // Window advance on consume
    // Words that enter at the top are sourced from the next cycle on.
    assign shift = !consume[i] ? 2'd0 : (start >= 6'd62) ? 2'd2 : 2'd1;

    // A one-bit tail cannot move down into a whole word position
    assign tail_whole = EXTENDED || delivered[2] || in_hold[2];

    always_ff @(posedge bank_clk) begin
      if (rst || load[i]) begin
        full <= '0;
      end else begin
        case (shift)
          2'd0: full <= staged_full[2:0];
          2'd1: full <= {1'b0, staged_full[2] && tail_whole, staged_full[1]};
          default: full <= {2'b00, staged_full[2] && tail_whole};
        endcase
      end
    end

    always_ff @(posedge bank_clk) begin
      case (shift)
        2'd0: begin
          word0 <= staged[0];
          word1 <= staged[1];
          word2 <= staged[2][TAIL_WIDTH-1:0];
        end
        2'd1: begin
          word0 <= staged[1];
          word1 <= staged[2];
        end
        default: begin
          word0 <= staged[2];
        end
      endcase
    end

    // Read pointer, fill and word distance
    always_ff @(posedge bank_clk) begin
      if (rst) begin
        pointer <= '0;
        fill <= '0;
        distance <= '0;
        lost <= 1'b0;
      end else if (load[i]) begin
        pointer <= load_addr[13*i +: 13];
        fill <= count[i] + 13'(step[i]) - load_addr[13*i +: 13];
        distance <= count[i][12:6] + 7'(word_done[i]) - load_addr[13*i+6 +: 7];
        lost <= 1'b0;
      end else begin
        pointer <= pointer + (consume[i] ? BLOCK : 13'd0);
        fill <= fill + 13'(step[i]) - (consume[i] ? BLOCK : 13'd0);
        distance <= distance + 7'(word_done[i]) - 7'(shift);
        lost <= lost || (distance >= (hundred ? SPAN_100G : SPAN_SINGLE));
      end
    end

    // Macro read request, lowest missing word first
    always_comb begin
      wanted = {EXTENDED || start == 6'd63, 2'b11};
      for (int j = 0; j < 3; j++) begin
        need[j] = !full[j] && (distance > 7'(j)) && !in_hold[j] && !pending[j] && !delivered[j] && wanted[j];
      end
    end

    assign candidate_valid[i] = |need && !lost && !load[i];
    assign candidate_index[i] = base + (need[0] ? 7'd0 : need[1] ? 7'd1 : 7'd2);

    // Outputs
    // A word still arriving from the macro counts from the next cycle.
    always_comb begin
      for (int j = 0; j < 3; j++) begin
        ready_word[j] = full[j] || distance == 7'(j) || in_hold[j];
      end
    end

    assign complete = (fill >= BLOCK);
    assign ready    = ready_word[0] && ready_word[1] && (start != 6'd63 || ready_word[2]);

    assign window[129*i +: 129] = {word2[0], word1, word0};
    assign offset[6*i +: 6]     = start;
    assign avail[i]             = complete && !lost && (!quad || ready);
    assign deep[i]              = hundred ? (fill > DEEP_100G) : quad ? (fill > DEEP_QUAD) : (fill > DEEP_40G);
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
