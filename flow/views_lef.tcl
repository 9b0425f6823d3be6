# ----------------------------------------------------------------------------
# views_lef.tcl
# LEF abstract of the routed block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_common.tcl]

read_db [file join $results_dir 6_final.odb]

set views_dir [file join $results_dir views]
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# The grid makes only the M7 straps pins. The chip may also join the M6 straps,
# so their shapes are added to the supply pins in this session alone; the
# signed-off database is not written again.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set bpin [lindex [[$block findBTerm $net_name] getBPins] 0]
  set strap_count 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ne "M6"} {
        continue
      }
      odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr strap_count
    }
  }
  puts "views_lef: $strap_count M6 straps added to $net_name"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer that the block uses is blocked over the whole outline, so the
# chip routes over it on none of M1 to M7
write_abstract_lef -bloat_occupied_layers [file join $views_dir $design_name.lef]
