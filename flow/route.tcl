# ----------------------------------------------------------------------------
# route.tcl
# Global and detailed routing on M2 to M7, then fill
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_corners.tcl]

# Propagated clocks, port budgets at the tree's mean arrival
set ::clock_tree_built 1
load_stage_corners 4_4_cts.odb

set block [ord::get_db_block]

# No signal or clock wire above M7
set clock_trunk_layers M5-M6
set clock_wire_layer   M5
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
                   -clock  $clock_trunk_layers
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Without -allow_congestion the router fails on overflow, and the stage stops
# there rather than start a detailed route that cannot converge.
set congestion_report [file join $results_dir 5_1_congestion.rpt]
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
  puts "route: global route overflows, see $congestion_report"
  error $message
}

estimate_parasitics -global_routing
report_corners 5_1_grt

# ----------------------------------------------------------------------------
# Repair at global route
# ----------------------------------------------------------------------------

# Longer wires than the placement foretold; repaired cells are routed again
set hold_margin 5      ;# ps, as at the clock tree

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

estimate_parasitics -global_routing
report_corners 5_1_grt_repair

# Detailed routing starts only with timing nearly met
set setup_stop -25     ;# ps, worst setup slack at SS
set worst [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0] slack]
if {$worst < $setup_stop} {
  error [format "route: setup slack %.1f ps at global route, under %.0f ps" $worst $setup_stop]
}

write_db [file join $results_dir 5_1_grt.odb]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The seven-layer LEF, like the kit's, carries no antenna rules and the kit no
# diode cell; the check stays so that rules added later are not passed over.
set antenna_count [check_antennas -report_file [file join $results_dir 5_1_antenna.rpt]]
puts "route: $antenna_count antenna violations at global route"
if {$antenna_count > 0} {
  error "route: antenna violations at global route, and no diode cell to repair them"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report [file join $results_dir 5_2_route_drc.rpt]
set keepouts [add_macro_pin_keepouts]
detailed_route -output_drc $drc_report \
               -bottom_routing_layer $signal_layer_min \
               -top_routing_layer    $signal_layer_max
remove_macro_pin_keepouts $keepouts

# Count again without the keepouts, as sign-off will
detailed_route -check_only -output_drc $drc_report

set antenna_count [check_antennas -report_file [file join $results_dir 5_2_antenna.rpt]]
puts "route: $antenna_count antenna violations after detailed route"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every row is filled, so that the rails and wells run unbroken
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

report_design_area

write_db  [file join $results_dir 5_route.odb]
write_def [file join $results_dir 5_route.def]

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the outputs
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_corners 5_2_route
report_clock_skew
report_clock_skew -hold
