# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan, pin, macro and scan targets of a placed layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow layout_settings.tcl]

set failures 0
set passes   0

proc verdict {item problems} {
  if {[llength $problems] == 0} {
    puts "PASS $item"
    incr ::passes
  } else {
    puts "FAIL $item: [llength $problems] problem(s)"
    foreach problem [lrange $problems 0 19] {
      puts "     $problem"
    }
    incr ::failures
  }
}

foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES FLOORPLAN_DEF PLACED_DEF} {
  if {![info exists ::env($name)]} {
    puts "FAIL inputs: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(FLOORPLAN_DEF) $::env(PLACED_DEF)] {
  if {![file readable $path]} {
    puts "FAIL inputs: $path cannot be read"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(PLACED_DEF)

set db    [ord::get_db]
set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set dbu   [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set core    [$block getCoreArea]
set die     [$block getDieArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set tolerance 0.1

# ----------------------------------------------------------------------------
# Flow settings against the specification's targets
# ----------------------------------------------------------------------------

set problems {}
foreach {name value} [list core_width 250.668 core_height 200.61 aspect_ratio_min 1.0 aspect_ratio_max 1.3 \
                           signal_layer_max M7 scan_chains_core 15 scan_chains_ring 1 \
                           macro_channel 6.0 bump_pitch 40.0] {
  if {[set $name] != $value} {
    lappend problems "setting $name is [set $name], the target is $value"
  }
}
if {$routing_layers ne {M1 M2 M3 M4 M5 M6 M7}} {
  lappend problems "routing layers are $routing_layers"
}
if {$strap_share_target > 0.18 || $strap_share_limit > 0.20} {
  lappend problems "strap share target $strap_share_target, limit $strap_share_limit"
}
verdict "settings" $problems

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------

# The floorplan's DEF is read as text, since one session holds one design
set problems {}
set def [open $::env(FLOORPLAN_DEF)]
set in_components 0
set area 0.0
set components 0
while {[gets $def line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      lappend problems "component $name has an unknown master $master_name"
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr components
  }
}
close $def
set core_area   [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set utilization [expr {$area / $core_area}]
puts [format "     floorplan: %d components, %.1f um2 over a core of %.1f um2, utilization %.2f %%" \
  $components $area $core_area [expr {100 * $utilization}]]
if {$components == 0} {
  lappend problems "no components in the floorplan"
}
verdict "utilization" $problems

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set problems {}
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set aspect     [expr {$die_width / $die_height}]
puts [format "     die %.3f x %.3f um, aspect ratio %.3f" $die_width $die_height $aspect]
if {$aspect < 1.0 || $aspect > 1.3} {
  lappend problems [format "die aspect ratio %.3f is outside 1.0 to 1.3" $aspect]
}
verdict "aspect ratio" $problems

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set problems {}
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
}
if {$routing ne {M1 M2 M3 M4 M5 M6 M7}} {
  lappend problems "technology routing layers: $routing"
}
foreach grid [$block getTrackGrids] {
  set name [[$grid getTechLayer] getName]
  if {$name ni {M1 M2 M3 M4 M5 M6 M7}} {
    lappend problems "tracks on $name"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set name [[$box getTechLayer] getName]
      if {$name ni {M1 M2 M3 M4 M5 M6 M7}} {
        lappend problems "[$net getName] has a shape on $name"
      }
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set name [[$box getTechLayer] getName]
      if {$name ni {M1 M2 M3 M4 M5 M6 M7}} {
        lappend problems "pin [$term getName] on $name"
      }
    }
  }
}
verdict "routing layers" $problems

# ----------------------------------------------------------------------------
# Strap share of the M6 and M7 tracks
# ----------------------------------------------------------------------------

set problems {}
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    lappend problems "no tracks on $layer_name"
    continue
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set spans {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      lappend problems "no $net_name net"
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set width [expr {$horizontal ? [$box getDY] : [$box getDX]}]
        set keep  [expr {[$layer getSpacing $width] + [$layer getWidth] / 2}]
        if {$horizontal} {
          lappend spans [list [expr {[$box yMin] - $keep}] [expr {[$box yMax] + $keep}]]
        } else {
          lappend spans [list [expr {[$box xMin] - $keep}] [expr {[$box xMax] + $keep}]]
        }
      }
    }
  }
  set spans [lsort -unique $spans]
  set taken 0
  foreach track $tracks {
    foreach span $spans {
      if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
        incr taken
        break
      }
    }
  }
  set share [expr {double($taken) / [llength $tracks]}]
  puts [format "     %s: straps take %d of %d tracks, %.1f %%" $layer_name $taken [llength $tracks] \
    [expr {100 * $share}]]
  if {[llength $spans] == 0} {
    lappend problems "no straps on $layer_name"
  } elseif {$share > 0.18} {
    lappend problems [format "%s straps take %.1f %% of the tracks, over 18 %%" $layer_name [expr {100 * $share}]]
  }
}
verdict "strap share" $problems

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lmap entry [lsort -dictionary -index 0 $macros] {lindex $entry 1}]

set problems {}
if {[llength $macros] != $macro_count} {
  lappend problems "[llength $macros] instances of $macro_master, expected $macro_count"
}
set row_west $core_ux
set index 0
foreach inst $macros {
  set name   [$inst getName]
  set group  [expr {$index < $macros_per_row ? 0 : 1}]
  set orient [$inst getOrient]
  set box    [$inst getBBox]
  set row_west [expr {min($row_west, [um [$box xMin]])}]
  incr index

  if {$group == 0} {
    if {$orient ne "R0"} {
      lappend problems "$name of group 0 is $orient, not R0"
    }
    if {abs([um [$box yMax]] - $core_uy) > $tolerance} {
      lappend problems "$name of group 0 is not against the north core edge"
    }
  } else {
    if {$orient ne "MX"} {
      lappend problems "$name of group 1 is $orient, not MX"
    }
    if {abs([um [$box yMin]] - $core_ly) > $tolerance} {
      lappend problems "$name of group 1 is not against the south core edge"
    }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }

  # Every signal pin on the west edge
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$term getBBox]
    if {[$pin_box xMin] - [$box xMin] > [expr {$tolerance * $dbu}]} {
      lappend problems "$name pin [[$term getMTerm] getName] is not on the west edge"
      break
    }
  }

  # Row span between the slot field and the read side
  set west_share [expr {([um [$box xMin]] - $core_lx) / ($core_ux - $core_lx)}]
  set east_share [expr {([um [$box xMax]] - $core_lx) / ($core_ux - $core_lx)}]
  if {$west_share < $macro_row_west_min - 0.01 || $east_share > $macro_row_east + 0.01} {
    lappend problems [format "%s spans %.2f to %.2f of the core width" $name $west_share $east_share]
  }
}
verdict "macro orientation" $problems

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set problems {}
set halo_dbu    [expr {round($macro_halo * $dbu)}]
set channel_dbu [expr {round($macro_channel * $dbu)}]
set soft_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft_blockages [$blockage getBBox]
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend problems "$name has no halo"
  } elseif {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < $halo_dbu} {
    lappend problems "$name has a halo under $macro_halo um"
  }

  # No row within the halo
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo_dbu && [$row_box xMin] < [$box xMax] + $halo_dbu &&
        [$row_box yMax] > [$box yMin] - $halo_dbu && [$row_box yMin] < [$box yMax] + $halo_dbu} {
      lappend problems "row [$row getName] lies within the halo of $name"
      break
    }
  }

  # The pin channel: free of macros and covered by a soft blockage
  set channel_lx [expr {[$box xMin] - $channel_dbu}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMax] > $channel_lx && [$other_box xMin] < [$box xMin] &&
        [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      lappend problems "[$other getName] lies in the pin channel of $name"
    }
  }
  set covered 0
  foreach blockage $soft_blockages {
    if {[$blockage xMin] <= $channel_lx && [$blockage xMax] >= [$box xMin] - $halo_dbu &&
        [$blockage yMin] <= [$box yMin] && [$blockage yMax] >= [$box yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems "the pin channel of $name has no soft blockage"
  }
}
verdict "keep-outs" $problems

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_centre {term} {
  set pins [$term getBPins]
  if {[llength $pins] == 0} {
    return {}
  }
  set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_edge {x y} {
  set die [[ord::get_db_block] getDieArea]
  set edges [list west [expr {abs($x - [um [$die xMin]])}] east [expr {abs($x - [um [$die xMax]])}] \
                  south [expr {abs($y - [um [$die yMin]])}] north [expr {abs($y - [um [$die yMax]])}]]
  set best ""
  foreach {edge distance} $edges {
    if {$distance < 0.5 && $best eq ""} {
      set best $edge
    }
  }
  return $best
}

set problems {}
set core_mid    [expr {($core_ly + $core_uy) / 2}]
set lane_height [expr {($core_uy - $core_ly) / $lane_count}]
set north_east  {"" -1e9}
set north_names {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set centre [pin_centre $term]
  if {$centre eq ""} {
    lappend problems "$name has no pin"
    continue
  }
  lassign $centre x y
  set edge [pin_edge $x $y]
  if {[regexp {^lane_(data|valid)\[(\d+)\]$} $name -> kind bit]} {
    set lane [expr {$kind eq "data" ? $bit / 40 : $bit}]
    set top  [expr {$core_uy - $lane * $lane_height}]
    if {$edge ne "west"} {
      lappend problems "$name is on the $edge edge, not west"
    } elseif {$y > $top + $tolerance || $y < $top - $lane_height - $tolerance} {
      lappend problems [format "%s at y %.2f is outside the eighth of lane %d" $name $y $lane]
    }
  } elseif {[regexp {^blk([01])_} $name -> group]} {
    if {$edge ne "east"} {
      lappend problems "$name is on the $edge edge, not east"
    } elseif {($group == 0 && $y < $core_mid) || ($group == 1 && $y > $core_mid)} {
      lappend problems "$name is in the wrong half of the east edge"
    }
  } elseif {[regexp {^(ring_|core_clk|core_rst_n|scan_)} $name]} {
    if {$edge ne "north"} {
      lappend problems "$name is on the $edge edge, not north"
    } elseif {$x > $row_west} {
      lappend problems "$name is not west of the macro row"
    }
    lappend north_names $name
    if {$x > [lindex $north_east 1]} {
      set north_east [list $name $x]
    }
  } else {
    lappend problems "$name has no assigned side"
  }
}
if {[lindex $north_east 0] ne "core_clk"} {
  lappend problems "[lindex $north_east 0], not core_clk, is the north pin nearest the centre"
}
verdict "pin sides" $problems

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_cells   [dict values $scan_swap_map]
set buffer_cells {^(BUF|INV|CKINV|CKBUF|HB[0-9])}

proc cell_of {inst} {
  regexp {^[A-Za-z0-9]+} [[$inst getMaster] getName] cell
  return $cell
}

# Walks a net back through buffers, inverters and clock gates. Returns the kind of
# source, the source, and the number of inversions on the way.
proc source_of {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [list port [$term getName] $inversions]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {none {}}
    }
    set inst [$driver getInst]
    set cell [cell_of $inst]
    if {$cell in $::scan_cells || [[$inst getMaster] isSequential] && ![string match ICG* $cell]} {
      return [list register $inst]
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp $::buffer_cells $cell] && [llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
      if {[string match *INV* $cell]} {
        incr inversions
      }
    } else {
      return [list logic $inst]
    }
  }
  return {none {}}
}

# The AND that holds scan_out low outside shift, entered on its chain input
proc scan_out_gate {inst pin} {
  if {![regexp {^AND2} [cell_of $inst]] || $pin ne "B"} {
    return 0
  }
  lassign [source_of [[$inst findITerm A] getNet]] kind port inversions
  return [expr {$kind eq "port" && $port eq $::scan_enable_port && $inversions % 2 == 0}]
}

# Walks a net forward through buffers and inverters to the scan inputs and scan
# outputs that it feeds
proc scan_loads {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set cell [cell_of $inst]
    set pin  [[$term getMTerm] getName]
    if {$cell in $::scan_cells && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp $::buffer_cells $cell] || [scan_out_gate $inst $pin]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$out getNet]]
        }
      }
    }
  }
  foreach term [$net getBTerms] {
    if {[string first "$::scan_out_port\[" [$term getName]] == 0} {
      lappend found [list port [$term getName]]
    }
  }
  return $found
}

set problems {}
set domains {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [cell_of $inst]]} {
    continue
  }
  if {[cell_of $inst] ni $scan_cells} {
    lappend problems "[$inst getName] ([$master getName]) is not a scan flop"
    continue
  }
  lassign [source_of [[$inst findITerm CLK] getNet]] kind clock
  if {$kind ne "port"} {
    lappend problems "clock of [$inst getName] does not reach a port"
    continue
  }
  dict set domains $inst $clock
  lassign [source_of [[$inst findITerm SE] getNet]] kind enable inversions
  if {$kind ne "port" || $enable ne $scan_enable_port || $inversions % 2} {
    lappend problems "SE of [$inst getName] is not on $scan_enable_port"
  }
}

# Registers that sample an asynchronous input or another clock domain anywhere in their
# data cone, synchronizer first stages among them
proc crossing_capture {inst} {
  set domain  [dict get $::domains $inst]
  set pending [list [[$inst findITerm D] getNet]]
  set seen    {}
  while {[llength $pending] > 0 && [dict size $seen] < 5000} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach term [$net getBTerms] {
      if {[$term getName] in $::asynchronous_inputs} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[dict exists $::domains $source]} {
      if {[dict get $::domains $source] ne $domain} {
        return 1
      }
    } elseif {![[$source getMaster] isBlock] && ![string match ICG* [cell_of $source]]} {
      foreach term [$source getITerms] {
        if {[$term isInputSignal]} {
          lappend pending [$term getNet]
        }
      }
    }
  }
  return 0
}

set stitched {}
set lengths  {}
set chain_count [expr {$scan_chains_core + $scan_chains_ring}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_term [$block findBTerm "$scan_in_port\[$chain\]"]
  if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    lappend problems "$scan_in_port\[$chain\] drives nothing"
    continue
  }
  set net   [$in_term getNet]
  set flops {}
  set end   ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend problems "chain $chain splits or stops after [llength $flops] flops"
      break
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[dict exists $stitched $item]} {
      lappend problems "chain $chain loops back at [$item getName]"
      break
    }
    dict set stitched $item $chain
    lappend flops $item
    set net [[$item findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $chain stops at [$item getName]"
      break
    }
  }
  if {$end ne "$scan_out_port\[$chain\]"} {
    lappend problems "chain $chain from $scan_in_port\[$chain\] ends at '$end'"
    continue
  }
  set clocks [lsort -unique [lmap flop $flops {dict get $domains $flop}]]
  if {[llength $clocks] != 1} {
    lappend problems "chain $chain mixes clocks $clocks"
    continue
  }
  if {[crossing_capture [lindex $flops end]]} {
    lappend problems "chain $chain ends on the synchronizer first stage [[lindex $flops end] getName]"
  }
  dict lappend lengths [lindex $clocks 0] [llength $flops]
  puts [format "     chain %2d %-8s %5d flops" $chain [lindex $clocks 0] [llength $flops]]
}

foreach inst [dict keys $domains] {
  if {![dict exists $stitched $inst]} {
    lappend problems "[$inst getName] is in no chain"
  }
}
foreach {clock expected} [list core_clk $scan_chains_core ring_clk $scan_chains_ring] {
  set counts [expr {[dict exists $lengths $clock] ? [dict get $lengths $clock] : {}}]
  if {[llength $counts] != $expected} {
    lappend problems "[llength $counts] chains on $clock, expected $expected"
  } elseif {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    lappend problems "$clock chains are unbalanced: $counts"
  }
}
verdict "scan chains" $problems

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

puts "check_floorplan: $passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
exit 0
