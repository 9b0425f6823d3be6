# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, rows, tracks, macro rows and pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_common.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
load_libraries
foreach netlist $::env(SYNTH_NETLIST_FILES) {
  read_verilog $netlist
}
link_design $design_name
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Area from the netlist
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $macro_master} {
      lappend macros [list [$inst getName] $inst]
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != $macro_count} {
  error "found [llength $macros] instances of $macro_master, expected $macro_count"
}

# Group 0 banks sort first, group 1 banks last
set macros [lmap entry [lsort -dictionary -index 0 $macros] {lindex $entry 1}]

set macro_master_obj [[lindex $macros 0] getMaster]
set macro_width  [to_um [$macro_master_obj getWidth]]
set macro_height [to_um [$macro_master_obj getHeight]]

# ----------------------------------------------------------------------------
# Outline, frozen in the settings
# ----------------------------------------------------------------------------

set site ""
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} {
    set site $found
  }
}
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]

set row_room [expr {$macro_row_east - $macro_row_west_min}]

# A single macro has its own pin channel on the west. A pair faces one shared channel,
# the west macro mirrored so that its pins face east. Each unit ends in a halo.
set single_unit [expr {$macro_channel + $macro_width + $macro_halo}]
set pair_unit   [expr {2 * $macro_width + $macro_channel + $macro_halo}]

# Pair the macros only if a row of singles does not fit the frozen width
set units    {single single single single single}
set row_span [expr {$macros_per_row * $single_unit}]
if {$row_span > $row_room * $core_width} {
  set units    {pair pair single}
  set row_span [expr {2 * $pair_unit + $single_unit}]
}
set paired_macros [expr {"pair" in $units}]

if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 || \
    abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "core $core_width x $core_height um is not a whole number of sites and rows"
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site      $site_name

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "floorplan: utilization %.2f %%, die aspect ratio %.3f, paired macros %d" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$die_width / $die_height}] $paired_macros]

# ----------------------------------------------------------------------------
# Tracks, from the reduced stack's set-up, so M1 to M7 only
# ----------------------------------------------------------------------------

source $::env(MAKE_TRACKS)

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

set core    [$block getCoreArea]
set core_lx [to_um [$core xMin]]
set core_ly [to_um [$core yMin]]
set core_ux [to_um [$core xMax]]
set core_uy [to_um [$core yMax]]

set row_east [expr {$core_lx + $macro_row_east * $core_width}]
set row_west [expr {$row_east - $row_span}]
if {$row_west < $core_lx + $macro_row_west_min * $core_width - 1e-6} {
  error [format "macro row of %.1f um does not fit a core %.1f um wide" $row_span $core_width]
}

# Positions within a row: x, north orientation, south orientation, channel x
set slots {}
set x $row_west
foreach unit $units {
  if {$unit eq "pair"} {
    set channel_x [expr {$x + $macro_width}]
    lappend slots [list $x MY R180 $channel_x]
    lappend slots [list [expr {$channel_x + $macro_channel}] R0 MX $channel_x]
    set x [expr {$channel_x + $macro_channel + $macro_width + $macro_halo}]
  } else {
    lappend slots [list [expr {$x + $macro_channel}] R0 MX $x]
    set x [expr {$x + $macro_channel + $macro_width + $macro_halo}]
  }
}

set pin_grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $macro_pin_layer]]
set pin_ys    [$pin_grid getGridY]
set pin_y0    [lindex $pin_ys 0]
set pin_pitch [expr {[lindex $pin_ys 1] - $pin_y0}]

# Group 0 in the north row, group 1 in the south row
set index 0
foreach inst $macros {
  set group    [expr {$index / $macros_per_row}]
  set position [expr {$index % $macros_per_row}]
  incr index
  lassign [lindex $slots $position] x north_orient south_orient channel_x
  if {$group == 0} {
    set orient $north_orient
    set y [expr {$core_uy - $macro_height}]
  } else {
    set orient $south_orient
    set y $core_ly
  }
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]

  # Shift towards the core centre until the pins sit on the pin layer's tracks
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "SIGNAL"} {
      set pin_box [$term getBBox]
      break
    }
  }
  set offset [expr {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $pin_y0) % $pin_pitch}]
  if {$group == 0} {
    set shift [expr {-$offset}]
  } else {
    set shift [expr {($pin_pitch - $offset) % $pin_pitch}]
  }
  $inst setLocation [to_dbu $x] [expr {[to_dbu $y] + $shift}]
  $inst setPlacementStatus FIRM

  # Halo for the placer, and a soft blockage over the pin channel
  set box [$inst getBBox]
  odb::dbBox_create $inst \
    [to_dbu $macro_halo] [to_dbu $macro_halo] [to_dbu $macro_halo] [to_dbu $macro_halo]
  set channel [odb::dbBlockage_create $block \
    [to_dbu $channel_x] [$box yMin] [to_dbu [expr {$channel_x + $macro_channel}]] [$box yMax]]
  $channel setSoft
  puts [format "macro %s %s at (%.3f, %.3f)" [$inst getName] $orient \
    [to_um [$box xMin]] [to_um [$box yMin]]]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc place_pins_along {names edge from to} {
  set count [llength $names]
  set step  [expr {($to - $from) / $count}]
  set die   [[ord::get_db_block] getDieArea]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0.0 $along]
              set layer $::pin_layer_west_east }
      east  { set location [list [to_um [$die xMax]] $along]
              set layer $::pin_layer_west_east }
      north { set location [list $along [to_um [$die yMax]]]
              set layer $::pin_layer_north }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc port_bits {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}

# Lane n in the n-th eighth from the north, valid first
set lane_height [expr {$core_height / $lane_count}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set names [list "lane_valid\[$lane\]"]
  for {set bit 0} {$bit < 40} {incr bit} {
    lappend names "lane_data\[[expr {40 * $lane + $bit}]\]"
  }
  set top [expr {$core_uy - $lane * $lane_height}]
  place_pins_along [lreverse $names] west [expr {$top - $lane_height}] $top
}

# Group 0 blocks in the north half, group 1 in the south half
set core_mid [expr {($core_ly + $core_uy) / 2}]
foreach group {0 1} from [list $core_mid $core_ly] to [list $core_uy $core_mid] {
  set names [concat [port_bits "blk${group}_data*"] [port_bits "blk${group}_valid*"] \
                    [port_bits "blk${group}_port*"] [port_bits "blk${group}_ready"]]
  place_pins_along [lreverse $names] east $from $to
}

# North, west of the macro row, core_clk nearest the centre
set names [concat [port_bits "scan_in*"] [port_bits "scan_out*"] [port_bits "scan_en"] \
                  [port_bits "ring_in_*"] [port_bits "ring_out_*"] \
                  ring_rst_n ring_clk core_rst_n core_clk]
place_pins_along $names north [expr {$core_lx + $north_pin_gap}] [expr {$row_west - $north_pin_gap}]

foreach term [$block getBTerms] {
  if {[llength [$term getBPins]] == 0} {
    error "port [$term getName] has no pin side"
  }
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

write_db  [file join $results_dir 2_1_floorplan.odb]
write_def [file join $results_dir 2_1_floorplan.def]
