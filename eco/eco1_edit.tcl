# ----------------------------------------------------------------------------
# eco1_edit.tcl
# ECO 1 logic, scan and placement on the routed release
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow layout_corners.tcl]

set ::clock_tree_built 1
load_stage_corners [file normalize $::env(ECO_START_DB)]
source $::env(ECO_PATCH)

set db    [ord::get_db]
set block [ord::get_db_block]

set report_dir [file join $results_dir reports]
file mkdir $report_dir

proc write_list {file_name items} {
  set out [open [file join $::report_dir $file_name] w]
  foreach item $items {
    puts $out $item
  }
  close $out
}

# ----------------------------------------------------------------------------
# Standing design
# ----------------------------------------------------------------------------

set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

proc is_physical {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Nets whose pins change lose their wires before routing
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# Cells that may fall dead once their loads are gone
set candidates [dict create]
proc disconnect_term {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return
  }
  touch $net
  if {[$term isOutputSignal]} {
    dict set ::candidates [[$term getInst] getName] 1
  } else {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      dict set ::candidates [[$driver getInst] getName] 1
    }
  }
  $term disconnect
}

# An output that takes over a net replaces the net's driver
proc connect_term {term net} {
  if {[$term getNet] eq $net} {
    return
  }
  disconnect_term $term
  if {[$term isOutputSignal]} {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      disconnect_term $driver
    }
  }
  $term connect $net
  touch $net
}

# ----------------------------------------------------------------------------
# Incremental global routing
# ----------------------------------------------------------------------------

remove_fillers
set clock_trunk_layers M5-M6
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
                   -clock  $clock_trunk_layers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Logic change
# ----------------------------------------------------------------------------

foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco1: new net $name already exists"
  }
  odb::dbNet_create $block $name
}

# New registers are placed as scan flops from the start
set new_cells      {}
set new_registers  {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  if {[regexp {^([A-Za-z0-9]+)(_ASAP7_.*)$} $master_name -> function suffix] &&
      [dict exists $scan_swap_map $function]} {
    set master_name [dict get $scan_swap_map $function]$suffix
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no cell $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  if {[is_register $inst]} {
    lappend new_registers $inst
  }
}

foreach cell $eco_cells {
  lassign $cell name master_name pins
  set inst [$block findInst $name]
  dict for {pin net_name} $pins {
    set net  [$block findNet $net_name]
    set term [$inst findITerm $pin]
    if {$net eq "NULL" || $term eq "NULL"} {
      error "eco1: $name/$pin ([[$inst getMaster] getName]) or its net $net_name is missing"
    }
    connect_term $term $net
  }
}

foreach connection $eco_connections {
  lassign $connection name pin net_name
  set inst [$block findInst $name]
  set net  [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "eco1: $name/$pin or its net $net_name is missing"
  }
  connect_term [$inst findITerm $pin] $net
}

foreach connection $eco_port_connections {
  lassign $connection name net_name
  set term [$block findBTerm $name]
  set net  [$block findNet $net_name]
  set old  [$term getNet]
  touch $old
  set driver [net_driver $old]
  if {$driver ne "NULL"} {
    dict set candidates [[$driver getInst] getName] 1
  }
  $term disconnect
  $term connect $net
  touch $net
}

# ----------------------------------------------------------------------------
# Dead cells
# ----------------------------------------------------------------------------

# A standing cell whose outputs drive nothing is removed, and so, in turn, are
# the cells that only it read. Registers, macros and physical cells stay.
set removed {}
set pending [dict keys $candidates]
while {[llength $pending] > 0} {
  set pending [lassign $pending name]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![dict exists $standing $name] || [is_register $inst] || [is_physical $inst]} {
    continue
  }
  set used 0
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [load_count [$term getNet]] > 0} {
      set used 1
    }
  }
  if {$used} {
    continue
  }
  set inputs {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    touch $net
    if {[$term isInputSignal]} {
      lappend inputs $net
    }
  }
  lappend removed "$name [lindex [dict get $standing $name] 0]"
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      lappend pending [[$driver getInst] getName]
    }
  }
}

# Nets left with no pin at all go
set emptied 0
dict for {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco1: [llength $new_cells] cells added ([llength $new_registers] registers), [llength $removed] removed, $emptied nets emptied"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean place of the cells it connects to, with
# clock, enable and supply nets left out, and detailed placement then moves it
# to a free site. Every standing cell is locked meanwhile.
set far_net_pins 40
proc neighbour_centre {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::far_net_pins} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$neighbour getLocation] nx ny
      set x [expr {$x + $nx}]
      set y [expr {$y + $ny}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

set core [$block getCoreArea]
set core_centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    set centre [neighbour_centre $inst]
    if {$centre eq {}} {
      if {$round < 3} {
        continue
      }
      set centre $core_centre
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $standing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set input [expr {[is_register $source] ? [$source findITerm CLK] : "NULL"}]
    if {$input eq "NULL"} {
      foreach term [$source getITerms] {
        if {[$term isInputSignal]} {
          set input $term
        }
      }
    }
    set net [$input getNet]
  }
  return ""
}

# Each new flop goes into the chain just ahead of the nearest standing scan flop
# of its clock, so it never ends a chain, and takes that flop's scan enable
set scan_cells [dict values $scan_swap_map]
set scan_flops [dict create]
foreach inst [$block getInsts] {
  regexp {^[A-Za-z0-9]+} [[$inst getMaster] getName] function
  if {$function in $scan_cells && [dict exists $standing [$inst getName]]} {
    dict lappend scan_flops [clock_root $inst] [list $inst {*}[centre $inst]]
  }
}

# Chain of every standing scan flop, traced from the scan inputs through the
# buffers and inverters that repair put on the chain
proc next_flop {net} {
  set pending [list $net]
  set seen 0
  while {[llength $pending] > 0 && [incr seen] < 50} {
    set pending [lassign $pending net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SI"} {
        return $inst
      }
      regexp {^[A-Za-z0-9]+} [[$inst getMaster] getName] function
      if {[regexp {^(BUF|HB[1-4]|INV|CKINVDC)} $function]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return NULL
}

set chain_of [dict create]
set chain_count [expr {$scan_chains_core + $scan_chains_ring}]
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  while {$net ne "NULL"} {
    set flop [next_flop $net]
    if {$flop eq "NULL" || [dict exists $chain_of $flop]} {
      break
    }
    dict set chain_of $flop $index
    set net [[$flop findITerm QN] getNet]
  }
}

# The nearest flop wins unless its chain already took its share of the new
# flops; then the next nearest does, so the chains stay balanced
set chain_share [expr {[llength $new_registers] / $scan_chains_core + 4}]
set chain_added [dict create]

set stitched {}
foreach inst $new_registers {
  if {[$inst findITerm SI] eq "NULL"} {
    error "eco1: new register [$inst getName] has no scan twin"
  }
  set root [clock_root $inst]
  if {![dict exists $scan_flops $root]} {
    error "eco1: no scan flop on the clock $root of [$inst getName]"
  }
  # Flops on the new flop's own clock leaf come first: with next to no skew
  # between them, the new scan path needs no hold buffers
  lassign [centre $inst] x y
  set clock_net [[$inst findITerm CLK] getNet]
  set ranked {}
  foreach entry [dict get $scan_flops $root] {
    lassign $entry flop fx fy
    set other_leaf [expr {[[$flop findITerm CLK] getNet] ne $clock_net}]
    lappend ranked [list $other_leaf [expr {abs($fx - $x) + abs($fy - $y)}] $flop]
  }
  set best {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
    set flop [lindex $entry 2]
    if {![dict exists $chain_of $flop]} {
      continue
    }
    set chain [dict get $chain_of $flop]
    if {![dict exists $chain_added $chain] || [dict get $chain_added $chain] < $chain_share} {
      set best $flop
      dict incr chain_added $chain
      break
    }
  }
  if {$best eq {}} {
    error "eco1: no chain of the clock $root has room for [$inst getName]"
  }
  set scan_input [[$best findITerm SI] getNet]
  [$inst findITerm SI] connect $scan_input
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect [[$inst findITerm QN] getNet]
  foreach net [list $scan_input [[$inst findITerm QN] getNet] [[$best findITerm SE] getNet]] {
    touch $net
  }
  lappend stitched [list [$inst getName] [$best getName] [[[$inst findITerm CLK] getNet] getName] [dict get $chain_of $best]]
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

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

foreach inst $new_cells {
  foreach term [$inst getITerms] {
    touch [$term getNet]
  }
}
set rerouted 0
dict for {name net} $touched {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental

route_until_clean [file join $results_dir eco1_route_drc.rpt]

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and outputs
# ----------------------------------------------------------------------------

write_list cells_added.txt   [lmap inst $new_cells {string cat [$inst getName] " " [[$inst getMaster] getName]}]
write_list cells_removed.txt $removed
write_list clock_sinks_added.txt [lmap line $stitched {string cat [lindex $line 0] " " [lindex $line 2]}]
write_list scan_inserted.txt [lmap line $stitched {join $line " "}]
write_list nets_rerouted.txt [lsort [dict keys $touched]]
puts "eco1: [dict size $touched] nets rerouted, [llength $stitched] flops stitched"

write_db  [file join $results_dir eco1_route.odb]

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_corners eco1_route
