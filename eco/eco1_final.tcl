# ----------------------------------------------------------------------------
# eco1_final.tcl
# ECO database, DEF, netlist, parasitics and timing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow layout_corners.tcl]

set ::clock_tree_built 1
load_stage_corners eco1_repair.odb

check_placement -verbose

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

report_corners eco1_final
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
