// ----------------------------------------------------------------------------
// lock_engine.sv
// Block and marker lock for a range of slots
// ----------------------------------------------------------------------------

module lock_engine
  import waveney_pkg::*;
#(
  parameter int FIRST_SLOT = 0,
  parameter int SLOT_COUNT = 1
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic [1:0]                mode,
  input  logic [15:0]               marker_interval,

  input  logic [SLOT_COUNT-1:0]     slot_valid,
  input  logic [SLOT_COUNT*40-1:0]  slot_data,
  input  logic [SLOT_COUNT-1:0]     slot_wide,
  input  logic [SLOT_COUNT*13-1:0]  slot_addr,
  input  logic [SLOT_COUNT-1:0]     slot_active,
  input  logic [SLOT_COUNT-1:0]     slot_locked,

  output logic                      block_lock_valid,
  output logic [4:0]                block_lock_slot,
  output logic                      lock_valid,
  output logic [4:0]                lock_slot,
  output logic [12:0]               lock_addr,
  output logic [4:0]                lock_lane,
  output logic                      busy
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  // The shifter holds the newest word at its top. A block is taken once its
  // bits 0 to 57 are inside, which happens at a position of 39 or less.
  localparam int          SHIFT_BITS      = 97;
  localparam logic [6:0]  POSITION_START  = 7'd97;
  localparam logic [6:0]  POSITION_LAST   = 7'd39;
  localparam logic [12:0] BLOCK_STEP      = 13'd66;

  localparam logic [5:0]  HEADER_RUN_LAST = 6'd63;
  localparam logic [15:0] SEARCH_BLOCKS   = 16'd4096;
  localparam logic [15:0] PHASE_LAST      = 16'd1;
  localparam logic [1:0]  PERIODS_LAST    = 2'd2;

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    START  = 2'd1,
    BLOCK  = 2'd2,
    MARKER = 2'd3
  } state_t;

  // ==========================================================================
  // Scheduler
  // ==========================================================================

  state_t                state;
  logic [1:0]            current;
  logic [SLOT_COUNT-1:0] claimed;
  logic [SLOT_COUNT-1:0] eligible;
  logic [SLOT_COUNT-1:0] current_mask;
  logic                  found_after;
  logic                  found_any;
  logic [1:0]            first_after;
  logic [1:0]            first_any;
  logic [1:0]            next_slot;
  logic                  current_gone;

  // A reported slot stays claimed until the reorder marks it locked
  assign eligible = slot_active & ~slot_locked & ~claimed;

  always_comb begin
    found_after = 1'b0;
    found_any   = 1'b0;
    first_after = '0;
    first_any   = '0;
    for (int i = SLOT_COUNT - 1; i >= 0; i--) begin
      if (eligible[i]) begin
        found_any = 1'b1;
        first_any = 2'(i);
        if (2'(i) > current) begin
          found_after = 1'b1;
          first_after = 2'(i);
        end
      end
    end
  end

  assign next_slot = found_after ? first_after : first_any;

  always_comb begin
    current_mask = '0;
    for (int i = 0; i < SLOT_COUNT; i++) begin
      current_mask[i] = (current == 2'(i));
    end
  end

  assign current_gone = |(current_mask & (~slot_active | slot_locked));

  // ==========================================================================
  // Current slot input
  // ==========================================================================

  logic        in_valid;
  logic        in_wide;
  logic [39:0] in_data;
  logic [12:0] in_addr;

  always_comb begin
    in_valid = 1'b0;
    in_wide  = 1'b0;
    in_data  = '0;
    in_addr  = '0;
    for (int i = 0; i < SLOT_COUNT; i++) begin
      if (current_mask[i]) begin
        in_valid = slot_valid[i];
        in_wide  = slot_wide[i];
        in_data  = slot_data[40*i +: 40];
        in_addr  = slot_addr[13*i +: 13];
      end
    end
  end

  // ==========================================================================
  // Gearbox
  // ==========================================================================

  logic [SHIFT_BITS-1:0] shift;
  logic [6:0]            position;
  logic [6:0]            position_base;
  logic [6:0]            position_step;
  logic [12:0]           next_addr;
  logic                  working;
  logic                  extract;
  logic                  slip;

  // Newest word enters at the top, oldest bit at index 0
  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (in_wide) begin
        shift <= {in_data, shift[SHIFT_BITS-1:40]};
      end else begin
        shift <= {in_data[7:0], shift[SHIFT_BITS-1:8]};
      end
    end
  end

  assign working = (state == BLOCK) || (state == MARKER);
  assign extract = working && (position <= POSITION_LAST);

  // Position step: +66 per block taken, -8 or -40 per word, modulo 128
  always_comb begin
    case ({extract, in_valid, in_wide})
      3'b010:  position_step = 7'd120;
      3'b011:  position_step = 7'd88;
      3'b100:  position_step = 7'd66;
      3'b101:  position_step = 7'd66;
      3'b110:  position_step = 7'd58;
      3'b111:  position_step = 7'd26;
      default: position_step = 7'd0;
    endcase
  end

  assign position_base = (state == START) ? POSITION_START : position;

  // Stream bit address of the block start at position
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= POSITION_START;
    end else begin
      position <= position_base + position_step + {6'd0, slip};
    end
  end

  always_ff @(posedge clk) begin
    if (state == START) begin
      next_addr <= in_addr;
    end else begin
      next_addr <= next_addr + (extract ? BLOCK_STEP : 13'd0) + {12'd0, slip};
    end
  end

  // ==========================================================================
  // Candidate block register
  // ==========================================================================

  logic [1:0]  block_header;
  logic [23:0] block_marker;
  logic [23:0] block_inverse;
  logic        block_fresh;
  logic        fresh;

  // Loaded every cycle. A block taken in the cycle of a slip lies at the old
  // offset, so block_fresh leaves it unchecked.
  always_ff @(posedge clk) begin
    block_header  <= 2'(shift >> position[5:0]);
    block_marker  <= 24'(shift[SHIFT_BITS-1:2] >> position[5:0]);
    block_inverse <= 24'(shift[SHIFT_BITS-1:34] >> position[5:0]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_fresh <= 1'b0;
    end else begin
      block_fresh <= extract && !slip;
    end
  end

  assign fresh = block_fresh && working;

  // ==========================================================================
  // Sync header and marker match
  // ==========================================================================

  logic        header_good;
  logic [19:0] lane_hit;
  logic        marker_hit;
  logic [4:0]  marker_lane;

  assign header_good = block_header[0] ^ block_header[1];

  always_comb begin
    lane_hit = '0;
    for (int lane = 0; lane < 20; lane++) begin
      if (mode == MODE_100G && block_marker == MARKER_100G[lane]) begin
        lane_hit[lane] = 1'b1;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (mode == MODE_40G && block_marker == MARKER_40G[lane]) begin
        lane_hit[lane] = 1'b1;
      end
    end
  end

  always_comb begin
    marker_lane = '0;
    for (int lane = 0; lane < 20; lane++) begin
      if (lane_hit[lane]) begin
        marker_lane = marker_lane | 5'(lane);
      end
    end
  end

  assign marker_hit = (|lane_hit)
                   && (block_inverse == ~block_marker)
                   && (block_header == SYNC_CONTROL);

  // ==========================================================================
  // Lock search
  // ==========================================================================

  logic [5:0]  header_run;
  logic [15:0] phase;
  logic [15:0] candidate_phase;
  logic [1:0]  periods;
  logic        candidate;
  logic [4:0]  candidate_lane;
  logic        phase_end;
  logic        confirm_due;
  logic        confirmed;

  assign slip        = fresh && (state == BLOCK) && !header_good;
  assign phase_end   = (phase == PHASE_LAST);
  assign confirm_due = candidate && (phase == candidate_phase);
  assign confirmed   = confirm_due && marker_hit && (marker_lane == candidate_lane);

  // Phase counts down once per block. While searching for block lock it
  // limits the search to SEARCH_BLOCKS blocks, afterwards it wraps every
  // marker interval. A candidate marker is confirmed by the block with the
  // same phase one interval later.
  always_ff @(posedge clk) begin
    if (state == START) begin
      header_run <= '0;
      phase      <= SEARCH_BLOCKS;
    end else if (fresh && state == BLOCK) begin
      header_run <= header_good ? header_run + 6'd1 : '0;
      if (header_good && header_run == HEADER_RUN_LAST) begin
        phase   <= marker_interval;
        periods <= '0;
      end else begin
        phase <= phase - 16'd1;
      end
    end else if (fresh && state == MARKER) begin
      if (phase_end) begin
        phase   <= marker_interval;
        periods <= periods + 2'd1;
      end else begin
        phase <= phase - 16'd1;
      end
    end
  end

  // Candidate marker
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate      <= 1'b0;
      candidate_lane <= '0;
    end else if (state == START) begin
      candidate      <= 1'b0;
      candidate_lane <= '0;
    end else if (fresh && state == MARKER && !confirmed) begin
      if (marker_hit && (!candidate || confirm_due)) begin
        candidate       <= 1'b1;
        candidate_lane  <= marker_lane;
        candidate_phase <= phase;
      end else if (confirm_due) begin
        candidate <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // State and reports
  // ==========================================================================

  logic block_locked;
  logic search_timeout;
  logic marker_timeout;

  // Three marker intervals count from block lock, not from the start on the
  // slot, because at short intervals the slip search alone can take longer.
  assign block_locked   = fresh && (state == BLOCK) && header_good && (header_run == HEADER_RUN_LAST);
  assign search_timeout = fresh && (state == BLOCK) && phase_end;
  assign marker_timeout = fresh && (state == MARKER) && phase_end && (periods == PERIODS_LAST);

  always_ff @(posedge clk) begin
    if (rst) begin
      state            <= IDLE;
      current          <= '0;
      claimed          <= '0;
      block_lock_valid <= 1'b0;
      lock_valid       <= 1'b0;
    end else begin
      block_lock_valid <= block_locked;
      lock_valid       <= 1'b0;
      claimed          <= claimed & slot_active & ~slot_locked;

      case (state)
        IDLE: begin
          if (found_any) begin
            current <= next_slot;
            state   <= START;
          end
        end

        // First word of the slot sets the address count
        START: begin
          if (in_valid) begin
            state <= BLOCK;
          end
        end

        BLOCK: begin
          if (block_locked && mode == MODE_QUAD) begin
            lock_valid <= 1'b1;
            claimed    <= (claimed & slot_active & ~slot_locked) | current_mask;
            state      <= IDLE;
          end else if (block_locked) begin
            state <= MARKER;
          end else if (search_timeout) begin
            state <= IDLE;
          end
        end

        MARKER: begin
          if (fresh && confirmed) begin
            lock_valid <= 1'b1;
            claimed    <= (claimed & slot_active & ~slot_locked) | current_mask;
            state      <= IDLE;
          end else if (marker_timeout) begin
            state <= IDLE;
          end
        end
      endcase

      // Slot left the mode or was locked elsewhere
      if (state != IDLE && current_gone) begin
        state <= IDLE;
      end
    end
  end

  // Start address of the block in the candidate register, taken every cycle
  always_ff @(posedge clk) begin
    lock_addr <= next_addr - BLOCK_STEP;
  end

  assign lock_lane       = candidate_lane;
  assign lock_slot       = 5'(FIRST_SLOT) + {3'd0, current};
  assign block_lock_slot = lock_slot;

  // A claim is cleared only by a clock edge that sees the slot locked, so
  // the engine's clock keeps running while any claim is held.
  assign busy = (state != IDLE) || block_lock_valid || lock_valid || |claimed || |(slot_active & ~slot_locked);

endmodule
