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

# ----------------------------------------------------------------------------
# Summary of the ECO
# ----------------------------------------------------------------------------

set report_dir [file join $results_dir reports]
proc line_count {file_name} {
  set count 0
  set channel [open [file join $::report_dir $file_name]]
  while {[gets $channel line] >= 0} {
    if {[string trim $line] ne ""} {
      incr count
    }
  }
  close $channel
  return $count
}

set summary [open [file join $report_dir summary.txt] w]
foreach {label file_name} {
  cells_added          cells_added.txt
  cells_removed        cells_removed.txt
  cells_repaired       cells_repaired.txt
  cells_resized        cells_resized.txt
  cells_moved          cells_moved.txt
  clock_sinks_added    clock_sinks_added.txt
  nets_rerouted_edit   nets_rerouted.txt
  nets_rerouted_repair nets_rerouted_repair.txt
} {
  puts $summary [format "%-22s %8d" $label [line_count $file_name]]
}
foreach corner $corners {
  foreach {check kind} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $check -corner $corner -sort_by_slack] 0]
    set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    puts $summary [format "%-22s %8s ps" "${corner}_${kind}_slack" $slack]
  }
}
close $summary
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
