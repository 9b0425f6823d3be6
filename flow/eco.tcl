# ----------------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed design, routed again
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_corners.tcl]

set ::clock_tree_built 1
load_stage_corners 5_route.odb

set block [ord::get_db_block]

set clock_trunk_layers M5-M6
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
                   -clock  $clock_trunk_layers

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_corners 5_3_eco_before

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Only what misses on the extracted wires is repaired; a routed design that
# meets setup and keeps its hold margin at both corners passes through
# unchanged. Sign-off read FF hold 3 ps below the flow in run v6 (+2.9 against
# +5.9 on the same layout in run w1), and detailed routing took 7 ps of hold
# at FF after global route in run m2, so hold is kept to 8 ps here.
set hold_margin 8      ;# ps

set missed 0
foreach corner $corners {
  set path [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0]
  if {$path ne "" && [get_property $path slack] < 0} {
    set missed 1
  }
  set path [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0]
  if {$path ne "" && [get_property $path slack] < $hold_margin} {
    set missed 1
  }
}

if {$missed} {
  remove_fillers

  # Cells that stand now stay where they are; only new and resized cells move
  set standing [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set standing [$inst getName] [[$inst getMaster] getName]
    }
  }

  global_route -start_incremental
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  global_connect

  set locked {}
  dict for {name master} $standing {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  set drc_report [file join $results_dir 5_3_eco_drc.rpt]
  set keepouts [add_macro_pin_keepouts]
  detailed_route -output_drc $drc_report \
                 -bottom_routing_layer $signal_layer_min \
                 -top_routing_layer    $signal_layer_max
  remove_macro_pin_keepouts $keepouts
  detailed_route -check_only -output_drc $drc_report

  filler_placement $fill_cells
  global_connect
  check_placement -verbose
} else {
  puts "eco: setup met and hold within its margin at both corners on extracted wires, nothing to repair"
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

write_db  [file join $results_dir 5_3_eco.odb]
write_def [file join $results_dir 5_3_eco.def]

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_corners 5_3_eco
