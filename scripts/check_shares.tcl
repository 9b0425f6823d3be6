# ----------------------------------------------------------------------------
# check_shares.tcl
# SLVT share, M6 and M7 strap share and utilization
# ----------------------------------------------------------------------------

set slvt_limit         0.25
set strap_limit        0.20
set frozen_core_width  250.668
set frozen_core_height 200.610

set failures 0

proc verdict {item passed figure} {
  puts [format "%-4s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $figure]
  if {!$passed} {
    incr ::failures
  }
}

foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS SHARES_DEF FLOORPLAN_DEF} {
  if {![info exists ::env($name)]} {
    puts "FAIL inputs: $name is not set"
    exit 1
  }
}
foreach path [list $::env(SHARES_DEF) $::env(FLOORPLAN_DEF)] {
  if {![file readable $path]} {
    puts "FAIL inputs: $path cannot be read"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(SHARES_DEF)

set db    [ord::get_db]
set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set dbu   [$tech getDbUnitsPerMicron]

proc um2 {width height} {
  return [expr {double($width) * $height / $::dbu / $::dbu}]
}

puts "shares: [$block getName] from $::env(SHARES_DEF)"

# ----------------------------------------------------------------------------
# SLVT share of the cells
# ----------------------------------------------------------------------------

# Taps, fillers and decaps carry no logic and are not counted
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  verdict "SLVT share" 0 "no standard cells in the layout"
} else {
  set share [expr {double($slvt) / $cells}]
  verdict "SLVT share" [expr {$share <= $slvt_limit}] \
    [format "%.2f %% (%d of %d cells), limit %.0f %%" [expr {100 * $share}] $slvt $cells \
      [expr {100 * $slvt_limit}]]
}

# ----------------------------------------------------------------------------
# Strap share of the M6 and M7 tracks
# ----------------------------------------------------------------------------

# A track is taken when a least-width wire on it would overlap a supply strap or
# come closer to it than the layer's spacing for the strap's width
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {$layer eq "NULL" || $grid eq "NULL"} {
    verdict "$layer_name straps" 0 "no $layer_name tracks in the layout"
    continue
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks     [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set half_wire  [expr {[$layer getWidth] / 2}]

  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set width [expr {$horizontal ? [$box getDY] : [$box getDX]}]
        set keep  [expr {[$layer getSpacing $width] + $half_wire}]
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
  if {[llength $spans] == 0} {
    verdict "$layer_name straps" 0 "no supply straps on $layer_name"
    continue
  }
  set share [expr {double($taken) / [llength $tracks]}]
  verdict "$layer_name straps" [expr {$share <= $strap_limit}] \
    [format "%.2f %% (%d of %d tracks), limit %.0f %%" [expr {100 * $share}] $taken \
      [llength $tracks] [expr {100 * $strap_limit}]]
}

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------

# The floorplan's DEF is read as text, since one session holds one design. Its
# cells and macros are those of the synthesized netlist, before taps and repair.
set core      [$block getCoreArea]
set core_area [um2 [$core dx] [$core dy]]

set cell_area  0.0
set components 0
set unknown    {}
set def [open $::env(FLOORPLAN_DEF)]
set in_components 0
while {[gets $def line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      lappend unknown $master_name
      continue
    }
    set cell_area [expr {$cell_area + [um2 [$master getWidth] [$master getHeight]]}]
    incr components
  }
}
close $def

if {[llength $unknown] > 0} {
  verdict "utilization" 0 "[llength $unknown] components of unknown masters, first [lindex $unknown 0]"
} elseif {$components == 0} {
  verdict "utilization" 0 "no components in $::env(FLOORPLAN_DEF)"
} else {
  set core_width  [expr {double([$core dx]) / $dbu}]
  set core_height [expr {double([$core dy]) / $dbu}]
  verdict "outline" [expr {abs($core_width - $frozen_core_width) < 0.001 && \
                           abs($core_height - $frozen_core_height) < 0.001}] \
    [format "core %.3f x %.3f um, frozen at %.3f x %.3f um; utilization %.2f %% at the floorplan (%.1f um2 in %d components over %.1f um2 of core)" \
      $core_width $core_height $frozen_core_width $frozen_core_height \
      [expr {100 * $cell_area / $core_area}] $cell_area $components $core_area]
}

# Placed figure, for the record only
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um2 [$master getWidth] [$master getHeight]]}]
}
puts [format "     %-18s %.2f %% in the layout read, taps and repair included" "" \
  [expr {100 * $placed_area / $core_area}]]

if {$failures > 0} {
  puts "shares: $failures failed"
  exit 1
}
puts "shares: all passed"
