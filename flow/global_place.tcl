# ----------------------------------------------------------------------------
# global_place.tcl
# Timing-driven global placement around the macro rows
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_common.tcl]

load_stage 3_pdn.odb

set_routing_layers -signal $signal_layer_min-$signal_layer_max \
                   -clock  $clock_layer_min-$signal_layer_max

check_constraints 4_1_gpl

global_placement -timing_driven -routability_driven -density $place_density

write_db [file join $results_dir 4_1_gpl.odb]
