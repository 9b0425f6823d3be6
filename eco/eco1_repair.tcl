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
# 4 ps here. The release's own repair kept 8 ps, but on the routed release
# that margin pads thousands of scan paths that meet hold narrowly.
set hold_margin 4      ;# ps

proc worst_slack {check} {
  set worst {}
  foreach corner $::corners {
    set path [lindex [find_timing_paths -path_delay $check -corner $corner -sort_by_slack] 0]
    if {$path ne "" && ($worst eq {} || [get_property $path slack] < $worst)} {
      set worst [get_property $path slack]
    }
  }
  return [expr {$worst eq {} ? 1e9 : $worst}]
}

proc setup_missed {} {
  return [expr {[worst_slack max] < 0}]
}

proc hold_missed {} {
  return [expr {[worst_slack min] < $::hold_margin}]
}

proc timing_missed {} {
  return [expr {[setup_missed] || [hold_missed]}]
}

proc placements {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# The router may stop with violations on a crowded spot; a fresh start with
# another seed clears them
proc route_until_clean {drc_report} {
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    set keepouts [add_macro_pin_keepouts]
    detailed_route -output_drc $drc_report -or_seed $attempt \
                   -bottom_routing_layer $::signal_layer_min \
                   -top_routing_layer    $::signal_layer_max
    remove_macro_pin_keepouts $keepouts
    set channel [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
    puts "eco1: detailed route attempt $attempt left $violations violations"
    if {$violations == 0} {
      return
    }
  }
  error "eco1: detailed routing left $violations violations, see $drc_report"
}

# Each round repairs on the wires of the last one, since placement and routing
# of the repair's own cells can cost again what the repair gained
set rerouted [dict create]
set rounds 0
while {$rounds < 3 && [timing_missed]} {
  incr rounds
  set round_start [placements]

  remove_fillers
  global_route -start_incremental
  repair_design
  if {[setup_missed]} {
    repair_timing -setup
  }
  if {[hold_missed]} {
    repair_timing -hold -hold_margin $hold_margin
  }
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

  # A free site beside each new cell keeps its pins reachable where the hold
  # buffers crowd one gap; resized cells of the release get none, so that
  # they stay in place
  set padded {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $added $name] || ![dict exists $before $name]} {
      lappend padded $inst
    }
  }
  set_placement_padding -instances $padded -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets of every cell that is new, resized or moved in this round are routed again
  set round_nets [dict create]
  dict for {name place} [placements] {
    if {[dict exists $round_start $name] && [dict get $round_start $name] eq $place} {
      continue
    }
    foreach term [[$block findInst $name] getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set round_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $round_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set rerouted $name 1
  }
  global_route -end_incremental

  route_until_clean [file join $results_dir eco1_repair_drc.rpt]

  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  report_corners eco1_repair_round_$rounds
  puts "eco1 repair: round $rounds routed [dict size $round_nets] nets again"
}

# ----------------------------------------------------------------------------
# Reports against the stage's start
# ----------------------------------------------------------------------------

# Fill and decap are placed anew in every round and are left out
set repaired {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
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
}
foreach {file_name lines} [list cells_repaired.txt $repaired cells_resized.txt $resized \
                             cells_moved.txt $moved nets_rerouted_repair.txt [lsort [dict keys $rerouted]]] {
  set out [open [file join $report_dir $file_name] w]
  if {[llength $lines] > 0} {
    puts $out [join $lines \n]
  }
  close $out
}
puts "eco1 repair: $rounds rounds, [llength $repaired] cells new or resized, [llength $resized] of them the release's ([llength $moved] moved), [dict size $rerouted] nets routed again"

write_db [file join $results_dir eco1_repair.odb]

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_corners eco1_repair
