# ----------------------------------------------------------------------------
# taps.tcl
# Well ties and end caps in the cut rows
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_common.tcl]

read_db [file join $results_dir 2_1_floorplan.odb]

tapcell \
  -distance       $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

write_db [file join $results_dir 2_2_taps.odb]
