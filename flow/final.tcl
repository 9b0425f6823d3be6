# ----------------------------------------------------------------------------
# final.tcl
# Final database, DEF, netlist, parasitics and timing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_corners.tcl]

set ::clock_tree_built 1
load_stage_corners 5_3_eco.odb

check_placement -verbose

# The pin channels' placement blockages guide only the placer, and the GDS
# reader would draw them on a layer of its own
set block [ord::get_db_block]
set channel_count 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr channel_count
}
puts "final: $channel_count placement blockages removed"

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

write_db  [file join $results_dir 6_final.odb]
write_def [file join $results_dir 6_final.def]

# Taps, decap and fill carry no logic and have no timing view
set physical_cells [list $::env(TAP_CELL_NAME)]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {DECAP*} [$master getName]] || [string match {FILLER*} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells [file join $results_dir 6_final.v]

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $results_dir 6_final.spef]
read_spef  [file join $results_dir 6_final.spef]

report_corners 6_final
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
