// ----------------------------------------------------------------------------
// waveney_pkg.sv
// Shared constants of the receive PCS
// ----------------------------------------------------------------------------

package waveney_pkg;

  // ==========================================================================
  // Group modes
  // ==========================================================================

  localparam logic [1:0] MODE_100G = 2'd0;
  localparam logic [1:0] MODE_40G  = 2'd1;
  localparam logic [1:0] MODE_QUAD = 2'd2;
  localparam logic [1:0] MODE_OFF  = 2'd3;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int LANES           = 8;
  localparam int GROUP_LANES     = 4;
  localparam int GROUP_SLOTS     = 20;
  localparam int SLOTS           = 40;
  localparam int BANKS           = 10;
  localparam int GROUP_BANKS     = 5;
  localparam int BLOCK_BITS      = 66;
  localparam int WORD_BITS       = 64;
  localparam int ADDR_BITS       = 13;
  localparam int PHASE_BITS      = 16;

  // ==========================================================================
  // Sync headers and block types
  // ==========================================================================

  localparam logic [1:0] SYNC_DATA    = 2'b10;
  localparam logic [1:0] SYNC_CONTROL = 2'b01;

  localparam logic [7:0] TYPE_IDLE      = 8'h1E;
  localparam logic [7:0] TYPE_START     = 8'h78;
  localparam logic [7:0] TYPE_ORDERED   = 8'h4B;
  localparam logic [6:0] CODE_ERROR     = 7'h1E;

  // ==========================================================================
  // Rate generator increments over a denominator of 8800
  // ==========================================================================

  localparam int RATE_DENOMINATOR = 8800;
  localparam int RATE_100G        = 12500;
  localparam int RATE_40G         = 5000;
  localparam int RATE_25G         = 3125;
  localparam int RATE_10G         = 1250;

  // ==========================================================================
  // Quad mode
  // ==========================================================================

  // Largest arbitration wait of a single-lane port's block in the reorder,
  // which rate matching makes up in its queue
  localparam int QUAD_WAIT_MAX = 3;

  // ==========================================================================
  // Alignment marker patterns (M0, M1, M2)
  // ==========================================================================

  localparam logic [23:0] MARKER_100G [20] = '{
    24'h2168C1, 24'h8E719D, 24'hE84B59, 24'h7B954D, 24'h0907F5,
    24'hC214DD, 24'h264A9A, 24'h66457B, 24'h7624A0, 24'hFBC968,
    24'h996CFD, 24'h5591B9, 24'hB2B95C, 24'hBDF81A, 24'hCAC783,
    24'hCD3635, 24'h4C31C4, 24'hB7D6AD, 24'h2A665F, 24'hE5F0C0
  };

  localparam logic [23:0] MARKER_40G [4] = '{
    24'h477690, 24'hE6C4F0, 24'h9B65C5, 24'h3D79A2
  };

endpackage
