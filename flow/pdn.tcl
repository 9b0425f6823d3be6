# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid on M1 to M7 and bump feed points
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_common.tcl]

load_stage 2_3_scan_swap.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Straps per layer, VDD and VSS side by side once per pitch. Most of the static drop
# builds up where the current spreads out from the bumps on M7 and M6, so both take
# close to the 18 % target of their tracks, at the widest allowed M7 width. The M7
# pitch puts two straps of each rail under every bump pad. The dense, wide M5 carries
# the current down to the rails and the macros' M4 pins.
#                layer  width  spacing  pitch  offset
set straps {
                 M5     0.216  0.072    3.24   0.300
                 M6     0.416  0.096    6.40   1.500
                 M7     0.544  0.096    7.68   2.000
}

define_pdn_grid -name core_grid -voltage_domains CORE -pins M7

add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width spacing pitch offset} $straps {
  add_pdn_stripe -grid core_grid -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}

# V6 cuts at the default pitch stand 34 nm apart; the deck wants 45
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.08 0.08}

# ----------------------------------------------------------------------------
# Macros: M5 straps cross them and drop onto their M4 supply stripes
# ----------------------------------------------------------------------------

define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $macro_master \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macro_grid -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Strap share of the M6 and M7 tracks
# ----------------------------------------------------------------------------

# A track counts as taken when a least-width wire on it would overlap a strap or
# come closer to it than the layer's spacing to a wire of the strap's width.
proc strap_track_share {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set half_wire [expr {[$layer getWidth] / 2}]
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer || [$box isVia]} {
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
  return [expr {double($taken) / [llength $tracks]}]
}

foreach layer {M6 M7} {
  set share [strap_track_share $layer]
  puts [format "pdn: straps take %.1f %% of the %s tracks" [expr {100 * $share}] $layer]
  if {$share > $strap_share_target} {
    error [format "%s straps take %.1f %% of the tracks, over the %.0f %% target" \
      $layer [expr {100 * $share}] [expr {100 * $strap_share_target}]]
  }
}

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

# Bumps sit on a grid centred on the die, VDD and VSS alternating like a chessboard.
# Each bump feeds every M7 strap of its net under its pad, or the nearest one.
set die        [$block getDieArea]
set die_width  [to_um [$die dx]]
set die_height [to_um [$die dy]]
set columns    [expr {max(1, int($die_width / $bump_pitch))}]
set rows       [expr {max(1, int($die_height / $bump_pitch))}]
set pad_half   8.0

# A bump's pad (16 um) lands on every strap of its rail under it, along its
# whole length, so each strap under the pad gets a feed point every 2 um
set pad_step   2.0
set pad_steps  [expr {int($pad_half / $pad_step)}]

set strap_x {}
foreach net_name {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend centres [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  dict set strap_x $net_name [lsort -real -unique $centres]
}

set feeds {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set bump_x [expr {$die_width / 2 + $bump_pitch * ($column - ($columns - 1) / 2.0)}]
    set bump_y [expr {$die_height / 2 + $bump_pitch * ($row - ($rows - 1) / 2.0)}]
    set under {}
    set nearest ""
    foreach x [dict get $strap_x $net_name] {
      if {abs($x - $bump_x) <= $pad_half} {
        lappend under $x
      }
      if {$nearest eq "" || abs($x - $bump_x) < abs($nearest - $bump_x)} {
        set nearest $x
      }
    }
    if {[llength $under] == 0} {
      set under [list $nearest]
    }
    foreach x $under {
      for {set step -$pad_steps} {$step <= $pad_steps} {incr step} {
        set y [expr {$bump_y + $step * $pad_step}]
        lappend feeds [list $net_name M7 [format %.3f $x] [format %.3f $y]]
      }
    }
  }
}

set feed_file [open [file join $results_dir bump_feeds.tcl] w]
puts $feed_file "# Generated by flow/pdn.tcl from the power grid: net, layer, x and y in um"
puts $feed_file "set bump_feeds {"
foreach feed $feeds {
  puts $feed_file "  {$feed}"
}
puts $feed_file "}"
close $feed_file

set source_file [open [file join $results_dir bump_feeds.toml] w]
puts $source_file "# Generated by flow/pdn.tcl from the power grid: sign-off power sources"
foreach net_name {VDD VSS} {
  set points {}
  foreach feed $feeds {
    lassign $feed feed_net layer x y
    if {$feed_net eq $net_name} {
      lappend points "\[\"$layer\", $x, $y\]"
    }
  }
  puts $source_file "sources.$net_name = \[[join $points {, }]\]"
}
close $source_file
puts "pdn: [llength $feeds] bump feed points on a $columns by $rows grid"

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

write_db [file join $results_dir 3_pdn.odb]
