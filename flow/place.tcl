# ----------------------------------------------------------------------------
# place.tcl
# Electrical and timing repair, then legal placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_common.tcl]

load_stage 4_2_scan.odb

set_routing_layers -signal $signal_layer_min-$signal_layer_max \
                   -clock  $clock_layer_min-$signal_layer_max

check_constraints 4_3_place

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup

# New buffers join the supply nets
global_connect

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

# SLVT share of the standard cells, against the specification's 25 %
set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "place: %d cells, %d SLVT (%.1f %%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

write_db  [file join $results_dir 4_3_place.odb]
write_def [file join $results_dir 4_3_place.def]
