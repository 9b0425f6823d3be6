# ----------------------------------------------------------------------------
# scan_swap.tcl
# Replace every flip-flop by its scan twin
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_common.tcl]

# Liberty marks the sequential cells; no timing is needed here
load_libraries
read_db [file join $results_dir 2_2_taps.odb]

set db     [ord::get_db]
set block  [ord::get_db_block]
set enable [[$block findBTerm $scan_enable_port] getNet]

# The placer has no scan commands, so the swap is done on the database. A twin has the
# flop's CLK, D and QN plus SE and SI. SI is looped back to the flop's own QN until
# stitching, so that no input floats and the placer sees no extra pull.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_.*)$} $master_name -> cell suffix]} {
    continue
  }
  if {![dict exists $scan_swap_map $cell]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_swap_map $cell]$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_scan_q"]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan swap: $swapped flip-flops replaced"

# Every register must now be a scan flop
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set name [$master getName]
  regexp {^[A-Za-z0-9]+} $name cell
  if {[string match ICG* $cell] || $cell in [dict values $scan_swap_map]} {
    continue
  }
  lappend left "[$inst getName] ($name)"
}
if {[llength $left] > 0} {
  error "[llength $left] registers without a scan twin, first: [lindex $left 0]"
}

write_db [file join $results_dir 2_3_scan_swap.odb]
