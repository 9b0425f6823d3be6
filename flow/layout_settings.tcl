# ----------------------------------------------------------------------------
# layout_settings.tcl
# Floorplan, grid and scan targets of the layout
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set design_name          waveney_pcs
set core_margin          1.08     ;# die edge to core, four rows

# The outline is frozen at RTL freeze (commit 7418d32, run h1). There, 23,122 um2 of
# cells and macros at 46% utilization and a width-to-height target of 1.25 gave a
# core of 4,642 sites by 743 rows, and a die of 252.828 x 202.770 um (51,266 um2,
# ratio 1.247). Later RTL changes raise the utilization instead of moving the outline.
set core_width           250.668  ;# 4,642 sites of 0.054 um
set core_height          200.610  ;# 743 rows of 0.270 um
set aspect_ratio_min     1.0
set aspect_ratio_max     1.3
set site_name            asap7sc7p5t

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

set macro_master         fakeregfile_128x64
set macro_count          10
set macros_per_row       5
set macro_pin_layer      M4
set macro_channel        6.0      ;# pin channel west of each macro
set macro_halo           1.0      ;# row keep-out on every side
set macro_row_east       0.85     ;# east end of a row, share of core width
set macro_row_west_min   0.40     ;# west end of a row may not lie further west

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_west_east  M4
set pin_layer_north      M5
set lane_count           8
set north_pin_gap        2.0      ;# north pins keep this far west of the macro row

# ----------------------------------------------------------------------------
# Routing and grid
# ----------------------------------------------------------------------------

set routing_layers       {M1 M2 M3 M4 M5 M6 M7}
set signal_layer_min     M2
set signal_layer_max     M7
set clock_layer_min      M4
set strap_share_target   0.18     ;# share of an M6 or M7 layer's tracks
set strap_share_limit    0.20
set bump_pitch           40.0

# ----------------------------------------------------------------------------
# Taps and scan
# ----------------------------------------------------------------------------

set tap_distance         25.0
set place_density        0.60
set scan_chains_core     15
set scan_chains_ring     1
set scan_enable_port     scan_en
set scan_in_port         scan_in
set scan_out_port        scan_out
set asynchronous_inputs  {core_rst_n ring_rst_n}
set scan_swap_map        {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
