# ----------------------------------------------------------------------------
# views_lef.tcl
# LEF abstract of the routed block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_common.tcl]

read_db [file join $results_dir 6_final.odb]

set views_dir [file join $results_dir views]
file mkdir $views_dir

# Every layer that the block uses is blocked over the whole outline, so the
# chip routes over it on none of M1 to M7. The supply pins are the M7 straps.
write_abstract_lef -bloat_occupied_layers [file join $views_dir $design_name.lef]
