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
  logic [1:0]   stage_waited  [2];

  // Ports with a block in the stage, decoded ahead for the arbitration
  logic [PORTS-1:0] stage_arriving;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid    <= 2'b00;
      stage_gap      <= 1'b0;
      stage_arriving <= '0;
    end else begin
      stage_valid <= in_valid & {2{active}};
      stage_gap   <= in_gap && (hundred || forty);
      for (int p = 0; p < PORTS; p++) begin
        stage_arriving[p] <= active && ((in_valid[0] && raw_port[0] == p[1:0]) ||
                                        (in_valid[1] && raw_port[1] == p[1:0]));
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_block <= in_block;
    for (int i = 0; i < 2; i++) begin
      stage_port[i]      <= raw_port[i];
      stage_delete_ok[i] <= is_idle(raw_block[i]) || raw_repeat[i];
      stage_insert_ok[i] <= is_idle(raw_block[i]) || raw_ordered[i] || is_terminate(raw_block[i][9:0]);
      stage_start[i]     <= control_type(raw_block[i][9:0], TYPE_START);
      stage_waited[i]    <= in_waited[2 * i +: 2];
    end
  end

  // ==========================================================================
  // Queue storage, one bank of four entries per port clock
  // ==========================================================================

  // An entry holds a received block or stands for a constant block: the
  // inserted idle or the error block at an overflow cut. Constants are
  // tagged and made at the read, so the entry's data is written only from
  // the two input blocks.
  logic [PORTS-1:0]  port_clock;
  logic [PORTS-1:0]  port_enable;
  logic [PORTS-1:0]  bank_write;
  logic [65:0]       entry_data     [ENTRIES];
  logic [ENTRIES-1:0] entry_constant;
  logic [ENTRIES-1:0] entry_error;

  // Write plan of each port
  logic [3:0]       plan_pointer [PORTS];
  logic [1:0]       plan_count   [PORTS];
  logic [3:0][1:0]  plan_items   [PORTS];

  for (genvar q = 0; q < PORTS; q++) begin : bank

    logic [BANK-1:0] slot_write;
    logic [1:0]      slot_item [BANK];

    always_comb begin
      for (int i = 0; i < BANK; i++) begin
        logic [3:0] offset;
        if (quad) begin
          offset        = {2'b00, 2'(i) - plan_pointer[q][1:0]};
          slot_write[i] = offset < {2'b00, plan_count[q]};
          slot_item[i]  = plan_items[q][offset[1:0]];
        end else begin
          offset        = 4'(BANK * q + i) - plan_pointer[0];
          slot_write[i] = offset < {2'b00, plan_count[0]};
          slot_item[i]  = plan_items[0][offset[1:0]];
        end
      end
    end

    assign bank_write[q] = |slot_write;

    for (genvar i = 0; i < BANK; i++) begin : slot

      logic [65:0] slot_data;
      logic        slot_constant;
      logic        slot_error;

      always_ff @(posedge port_clock[q]) begin
        if (slot_write[i]) begin
          slot_constant <= slot_item[i][1];
          slot_error    <= slot_item[i] == ITEM_ERROR;
        end
        if (slot_write[i] && !slot_item[i][1]) begin
          slot_data <= slot_item[i][0] ? stage_block[131:66] : stage_block[65:0];
        end
      end

      assign entry_data[BANK * q + i]     = slot_data;
      assign entry_constant[BANK * q + i] = slot_constant;
      assign entry_error[BANK * q + i]    = slot_error;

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

    // Heads: in quad mode each port reads its own bank
    always_comb begin
      if (quad) begin
        head_index[p] = {2'(p), read_pointer[1:0]};
        next_index[p] = {2'(p), read_pointer[1:0] + 2'd1};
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
    logic [3:0][1:0] items;
    logic            discard_after;
    logic            insert_left;
    logic            delete_left;
    logic            leave_discard;
    logic            overflow_now;
    logic            insert_now;
    logic            delete_now;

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
          insert_request <= insert_left;
          delete_request <= delete_left;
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
    assign port_enable[p] = rst || raw_mine_first || raw_mine_second || arriving[p] || gap_in ||
                            had_input || count != 5'd0 || !refill || bank_write[p] || |due_arrival ||
                            overflow_event || insert_event || delete_event;

  end

  // ==========================================================================
  // Output arbitration, two positions per cycle
  // ==========================================================================

  // Quad mode: ports with a block arriving go first, then the others in
  // round-robin order, and two ports share a cycle before one port takes
  // both positions. So a full queue that receives a block always sends one
  // in that cycle when it has a slot, and a port waits at most one cycle
  // behind the other three.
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

  logic [3:0] first_index;
  logic [3:0] second_index;

  assign first_index  = head_index[first_port];
  // At 100G and 40G the heads do not wait for the grant
  assign second_index = (double || !quad) ? next_index[first_port] : head_index[second_port];

  // Selected entries, with the inserted idle and the error block made here
  always_comb begin
    if (!entry_constant[first_index]) begin
      out_data[65:0] = entry_data[first_index];
    end else if (entry_error[first_index]) begin
      out_data[65:0] = ERROR_BLOCK;
    end else begin
      out_data[65:0] = IDLE_BLOCK;
    end
  end

  always_comb begin
    if (!entry_constant[second_index]) begin
      out_data[131:66] = entry_data[second_index];
    end else if (entry_error[second_index]) begin
      out_data[131:66] = ERROR_BLOCK;
    end else begin
      out_data[131:66] = IDLE_BLOCK;
    end
  end

  assign out_valid        = {second_valid, first_valid};
  assign out_port         = {second_port, first_port};

endmodule
