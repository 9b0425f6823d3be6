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
  localparam int ENTRIES  = 16;
  localparam int BANK     = 4;
  localparam int DEBT_MAX = 8;

  localparam logic [1:0] ITEM_FIRST  = 2'd0;
  localparam logic [1:0] ITEM_SECOND = 2'd1;
  localparam logic [1:0] ITEM_IDLE   = 2'd2;
  localparam logic [1:0] ITEM_ERROR  = 2'd3;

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

  logic quad;
  logic hundred;
  logic forty;

  assign quad    = (mode == MODE_QUAD);
  assign hundred = (mode == MODE_100G);
  assign forty   = (mode == MODE_40G);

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
      raw_block[i]   = in_block[66 * i +: 66];
      raw_port[i]    = quad ? in_port[2 * i +: 2] : 2'd0;
      raw_ordered[i] = control_type(raw_block[i][9:0], TYPE_ORDERED);
    end
    raw_repeat[0] = raw_ordered[0] && last_ordered_valid[raw_port[0]] &&
                    last_ordered[raw_port[0]] == raw_block[0][65:10];
    if (in_valid[0] && raw_port[0] == raw_port[1]) begin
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

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 2'b00;
      stage_gap   <= 1'b0;
    end else begin
      stage_valid <= in_valid & {2{mode != MODE_OFF}};
      stage_gap   <= in_gap && (hundred || forty);
    end
  end

  always_ff @(posedge clk) begin
    stage_block <= in_block;
    for (int i = 0; i < 2; i++) begin
      stage_port[i]      <= raw_port[i];
      stage_delete_ok[i] <= is_idle(raw_block[i]) || raw_repeat[i];
      stage_insert_ok[i] <= is_idle(raw_block[i]) || raw_ordered[i] || is_terminate(raw_block[i][9:0]);
      stage_start[i]     <= control_type(raw_block[i][9:0], TYPE_START);
    end
  end

  // ==========================================================================
  // Queue storage, one bank of four entries per port clock
  // ==========================================================================

  logic [PORTS-1:0] port_clock;
  logic [PORTS-1:0] port_enable;
  logic [PORTS-1:0] bank_write;
  logic [65:0]      entry_data [ENTRIES];

  // Write plan of each port
  logic [3:0]       plan_pointer [PORTS];
  logic [1:0]       plan_count   [PORTS];
  logic [2:0][1:0]  plan_items   [PORTS];

  // Read heads of each port
  logic [3:0]       head_pointer [PORTS];
  logic [65:0]      head_first   [PORTS];
  logic [65:0]      head_second  [PORTS];

  for (genvar q = 0; q < PORTS; q++) begin : bank

    logic [65:0] slot_data  [BANK];
    logic [3:0]  slot_write;
    logic [1:0]  slot_item  [BANK];

    always_comb begin
      for (int i = 0; i < BANK; i++) begin
        logic [3:0] offset;
        if (quad) begin
          offset = {2'b00, 2'(i) - plan_pointer[q][1:0]};
          slot_write[i] = offset < {2'b00, plan_count[q]};
          slot_item[i]  = plan_items[q][offset[1:0]];
        end else begin
          offset = 4'(BANK * q + i) - plan_pointer[0];
          slot_write[i] = offset < {2'b00, plan_count[0]};
          slot_item[i]  = plan_items[0][offset[1:0]];
        end
      end
    end

    assign bank_write[q] = |slot_write;

    always_ff @(posedge port_clock[q]) begin
      for (int i = 0; i < BANK; i++) begin
        if (slot_write[i]) begin
          case (slot_item[i])
            ITEM_FIRST:  slot_data[i] <= stage_block[65:0];
            ITEM_SECOND: slot_data[i] <= stage_block[131:66];
            ITEM_IDLE:   slot_data[i] <= IDLE_BLOCK;
            default:     slot_data[i] <= ERROR_BLOCK;
          endcase
        end
      end
    end

    for (genvar i = 0; i < BANK; i++) begin : slot
      assign entry_data[BANK * q + i] = slot_data[i];
    end

    // Heads within the bank (quad mode)
    logic [1:0] local_next;
    assign local_next = head_pointer[q][1:0] + 2'd1;

    if (q == 0) begin : wide_heads
      logic [3:0] wide_next;
      assign wide_next      = head_pointer[0] + 4'd1;
      assign head_first[q]  = quad ? slot_data[head_pointer[0][1:0]] : entry_data[head_pointer[0]];
      assign head_second[q] = quad ? slot_data[local_next] : entry_data[wide_next];
    end else begin : narrow_heads
      assign head_first[q]  = slot_data[head_pointer[q][1:0]];
      assign head_second[q] = slot_data[local_next];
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

  logic [1:0] want  [PORTS];
  logic [1:0] grant [PORTS];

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
      size = quad ? 5'd4 : (p == 0 ? 5'd16 : 5'd0);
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
    logic [1:0]  sent;

    assign plan_pointer[p] = write_pointer;
    assign head_pointer[p] = read_pointer;

    // ------------------------------------------------------------------------
    // Ordered-set history
    // ------------------------------------------------------------------------

    logic raw_mine_first;
    logic raw_mine_second;

    assign raw_mine_first  = in_valid[0] && raw_port[0] == p[1:0];
    assign raw_mine_second = in_valid[1] && raw_port[1] == p[1:0];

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
    // Write plan
    // ------------------------------------------------------------------------

    logic [1:0]      mine;
    logic            gap_in;
    logic [4:0]      space;
    logic [1:0]      item_count;
    logic [2:0][1:0] items;
    logic            discard_after;
    logic            insert_left;
    logic            delete_left;
    logic            leave_discard;
    logic            overflow_now;
    logic            insert_now;
    logic            delete_now;

    assign mine[0] = stage_valid[0] && stage_port[0] == p[1:0];
    assign mine[1] = stage_valid[1] && stage_port[1] == p[1:0];
    assign gap_in  = stage_gap && p == 0;
    assign space   = size - count + 5'(sent);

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

      for (int i = 0; i < 2; i++) begin
        logic add_idle;
        add_idle = insert_left && stage_insert_ok[i] && !refill && !leave_discard;
        if (mine[i]) begin
          if (discard_after) begin

            // Resume at a start block behind one error block
            if (stage_start[i] && space >= 5'(item_count) + 5'd2) begin
              items[item_count]        = ITEM_ERROR;
              items[item_count + 2'd1] = 2'(i);
              item_count               = item_count + 2'd2;
              discard_after            = 1'b0;
              leave_discard            = 1'b1;
            end

          end else if (delete_left && stage_delete_ok[i] && !refill) begin
            delete_left = 1'b0;
            delete_now  = 1'b1;
          end else if (space >= 5'(item_count) + 5'd1) begin
            items[item_count] = 2'(i);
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
    // Read side
    // ------------------------------------------------------------------------

    logic [4:0] credit;
    logic [1:0] usable;
    logic       gap_now;
    logic [1:0] skip_use;
    logic       gap_use;
    logic [4:0] limit;

    assign credit  = 5'(debt) + 5'(slots);
    assign usable  = (credit >= 5'd2) ? 2'd2 : credit[1:0];
    assign gap_now = gap_pending && gap_ahead == 5'd0;

    always_comb begin
      skip_use = 2'd0;
      gap_use  = 1'b0;
      want[p]  = 2'd0;
      limit    = (count >= 5'd2) ? 5'd2 : count;
      if (gap_pending && gap_ahead < limit) begin
        limit = gap_ahead;
      end
      if (skip != 5'd0) begin
        skip_use = (skip < 5'(usable)) ? skip[1:0] : usable;
      end else if (gap_now) begin
        gap_use = (usable != 2'd0);
      end else begin
        want[p] = (limit < 5'(usable)) ? limit[1:0] : usable;
      end
    end

    assign sent = load_ok ? grant[p] : 2'd0;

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

    assign burst_start = (mine != 2'b00) && !had_input;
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

    assign count_next = count + 5'(item_count) - 5'(sent);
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
    assign starved   = count == 5'd0 && !gap_pending && skip == 5'd0 && item_count == 2'd0 &&
                       (credit != 5'd0 || port_down);

    always_comb begin
      refill_next = refill;
      if (leave_discard || (!refill && starved)) begin
        refill_next = 1'b1;
      end else if (refill && count >= start_level) begin
        refill_next = 1'b0;
      end
    end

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
      end else begin

        // Pointers and fill
        if (quad) begin
          write_pointer <= {2'b00, write_pointer[1:0] + item_count};
          read_pointer  <= {2'b00, read_pointer[1:0] + sent};
        end else begin
          write_pointer <= write_pointer + 4'(item_count);
          read_pointer  <= read_pointer + 4'(sent);
        end
        count <= count_next;

        // Marker gap position and skipped slots
        if (refill_next) begin
          gap_pending <= 1'b0;
          skip        <= 5'd0;
        end else begin
          gap_pending <= gap_pending_next;
          skip        <= skip_next;
        end
        if (gap_in && !gap_pending) begin
          gap_ahead <= count_next;
        end else begin
          gap_ahead <= gap_ahead - 5'(sent);
        end

        // Owed slots, dropped when nothing is left to send
        if (refill_next || (count_next == 5'd0 && !gap_pending_next && skip_next == 5'd0)) begin
          debt <= 4'd0;
        end else if (owed > 5'(DEBT_MAX)) begin
          debt <= 4'(DEBT_MAX);
        end else begin
          debt <= owed[3:0];
        end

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
          insert_request <= insert_left;
          delete_request <= delete_left;
        end
        had_input <= (mine != 2'b00);

        // Level samples
        if (refill || discard_after || insert_request || delete_request) begin
          samples   <= 3'd0;
          level_sum <= 12'sd0;
        end else if (burst_start) begin
          samples   <= samples + 3'd1;
          level_sum <= decide ? 12'sd0 : level_total;
        end

        // Events
        overflow_event <= overflow_now;
        insert_event   <= insert_now;
        delete_event   <= delete_now;
      end
    end

    assign rm_overflow[p]   = overflow_event;
    assign idle_inserted[p] = insert_event;
    assign idle_deleted[p]  = delete_event;

    // Clock on while anything can change
    assign port_enable[p] = rst || raw_mine_first || raw_mine_second || (mine != 2'b00) || gap_in ||
                            had_input || count != 5'd0 || !refill || bank_write[p] ||
                            overflow_event || insert_event || delete_event;

  end

  // ==========================================================================
  // Output arbitration, two positions per cycle
  // ==========================================================================

  logic [1:0] rotate;
  logic       first_valid;
  logic       second_valid;
  logic [1:0] first_port;
  logic [1:0] second_port;
  logic       double;

  always_comb begin
    first_valid  = 1'b0;
    second_valid = 1'b0;
    first_port   = 2'd0;
    second_port  = 2'd0;
    double       = 1'b0;
    for (int k = 0; k < PORTS; k++) begin
      logic [1:0] candidate;
      candidate = rotate + 2'(k);
      if (want[candidate] != 2'd0 && (quad || candidate == 2'd0)) begin
        if (!first_valid) begin
          first_valid = 1'b1;
          first_port  = candidate;
          if (want[candidate] == 2'd2) begin
            second_valid = 1'b1;
            second_port  = candidate;
            double       = 1'b1;
          end
        end else if (!second_valid) begin
          second_valid = 1'b1;
          second_port  = candidate;
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      grant[p] = 2'd0;
      if (first_valid && first_port == p[1:0]) begin
        grant[p] = double ? 2'd2 : 2'd1;
      end else if (second_valid && second_port == p[1:0]) begin
        grant[p] = 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rotate <= 2'd0;
    end else if (load_ok && first_valid) begin
      rotate <= (second_valid ? second_port : first_port) + 2'd1;
    end
  end

  assign out_valid         = {second_valid, first_valid};
  assign out_data[65:0]    = head_first[first_port];
  assign out_data[131:66]  = double ? head_second[first_port] : head_first[second_port];
  assign out_port          = {second_port, first_port};

endmodule
