# ----------------------------------------------------------------------------
# views_liberty.tcl
# Timing model of the routed block at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_common.tcl]

# One corner a session. With both corners loaded, the fast model can take the
# slow clock-to-output delays, which hides hold misses at the chip level.
set view_corner $::env(VIEW_CORNER)

set ::clock_tree_built 1
load_stage 6_final.odb

# The rules hold one process corner, so every model reads the same parasitics
read_spef [file join $results_dir 6_final.spef]

report_clock_latency
report_worst_slack -max
report_worst_slack -min

set views_dir [file join $results_dir views]
file mkdir $views_dir
# The library is named after its corner, so that a chip session can hold all three
write_timing_model -library_name ${design_name}_$view_corner -cell_name $design_name \
  [file join $views_dir ${design_name}_$view_corner.lib]
