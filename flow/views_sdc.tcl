# ----------------------------------------------------------------------------
# views_sdc.tcl
# Constraints of one mode, resolved for hand-off
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_common.tcl]

# The mode's SDC takes its port budgets from the built tree through a helper of
# the sign-off installation. Written out from the routed block, the budgets are
# plain numbers and the file stands alone.
set ::clock_tree_built 1
load_stage 6_final.odb

set views_dir [file join $results_dir views]
file mkdir $views_dir
write_sdc -no_timestamp [file join $views_dir ${design_name}_$::env(VIEW_MODE).sdc]
