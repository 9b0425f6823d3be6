# ----------------------------------------------------------------------------
# eco1_repair.tcl
# Timing repair of the ECO's cells on extracted wires
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow layout_corners.tcl]

set ::clock_tree_built 1
load_stage_corners eco1_route.odb

set block [ord::get_db_block]
set report_dir [file join $results_dir reports]

set clock_trunk_layers M5-M6
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
                   -clock  $clock_trunk_layers

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_corners eco1_repair_before

# ----------------------------------------------------------------------------
# Cells that repair may change
# ----------------------------------------------------------------------------

# The ECO's cells are sized and buffered freely. Of the release's cells only
# plain logic may be sized: registers, clock gates, macros and the clock tree
# are held, so that the tree and its sinks stay as they are.
set added [dict create]
set list_file [open [file join $report_dir cells_added.txt]]
while {[gets $list_file line] >= 0} {
  dict set added [lindex $line 0] 1
}
close $list_file

# Clock cells: every cell on the way back from a clock pin to a port
set clock_cells [dict create]
set pending {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[$term isClocked] && [$term getNet] ne "NULL"} {
      lappend pending [$term getNet]
    }
  }
}
set seen [dict create]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set driver [$term getInst]
    dict set clock_cells [$driver getName] 1
    set gate [[$driver getMaster] isSequential]
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && (!$gate || [$input isClocked])} {
        lappend pending [$input getNet]
      }
    }
  }
}

set before [dict create]
set place_before [dict create]
set held 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  dict set before $name [$master getName]
  dict set place_before $name [list {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $added $name]} {
    continue
  }
  if {[$master isBlock] || [$master isSequential] || [dict exists $clock_cells $name]} {
    set_dont_touch $inst
    incr held
  }
}
puts "eco1 repair: $held registers, macros and clock cells held"

# Sign-off read FF hold 3 ps below the flow in run v6, so hold is kept to
# 8 ps here, as in the release's own repair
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
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  global_connect

  # Cells of the release that kept their size stay where they are
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $added $name] && [dict exists $before $name] &&
        [dict get $before $name] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets of new and resized cells are routed again
  set repaired {}
  set resized {}
  set moved {}
  set rerouted [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      continue
    }
    lappend repaired "$name [[$inst getMaster] getName]"
    if {[dict exists $before $name] && ![dict exists $added $name]} {
      lappend resized "$name [dict get $before $name] [[$inst getMaster] getName]"
      set place [list {*}[$inst getLocation] [$inst getOrient]]
      if {$place ne [dict get $place_before $name]} {
        lappend moved "$name [dict get $place_before $name] $place"
      }
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  set drc_report [file join $results_dir eco1_repair_drc.rpt]
  set keepouts [add_macro_pin_keepouts]
  detailed_route -output_drc $drc_report \
                 -bottom_routing_layer $signal_layer_min \
                 -top_routing_layer    $signal_layer_max
  remove_macro_pin_keepouts $keepouts

  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  set out [open [file join $report_dir cells_repaired.txt] w]
  puts $out [join $repaired \n]
  close $out
  set out [open [file join $report_dir cells_resized.txt] w]
  puts $out [join $resized \n]
  close $out
  set out [open [file join $report_dir cells_moved.txt] w]
  puts $out [join $moved \n]
  close $out
  set out [open [file join $report_dir nets_rerouted_repair.txt] w]
  puts $out [join [lsort [dict keys $rerouted]] \n]
  close $out
  puts "eco1 repair: [llength $repaired] cells new or resized, [llength $resized] of them the release's ([llength $moved] moved), [dict size $rerouted] nets routed again"
} else {
  foreach file_name {cells_repaired.txt cells_resized.txt cells_moved.txt nets_rerouted_repair.txt} {
    close [open [file join $report_dir $file_name] w]
  }
  puts "eco1 repair: setup met and hold within its margin at both corners, nothing to repair"
}

write_db [file join $results_dir eco1_repair.odb]

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_corners eco1_repair
