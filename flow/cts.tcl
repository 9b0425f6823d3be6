# ----------------------------------------------------------------------------
# cts.tcl
# Clock trees, scan enable tree and timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_corners.tcl]

load_stage_corners 4_3_place.odb

set block [ord::get_db_block]

# Clock trunks on M5 and M6; leaf nets take the signal layers
set clock_trunk_layers M5-M6
set clock_wire_layer   M5
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
                   -clock  $clock_trunk_layers

# The platform prices clock wires at 51 ohm/um, M5 has 19
set_wire_rc -clock -layer $clock_wire_layer

check_constraints 4_4_cts

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# scan_en is held by case analysis in the functional mode, so repair leaves
# its net alone unless told to buffer it
estimate_parasitics -placement
repair_design -case_ports

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Sign-off wants a buffer or inverter between every switching port and its
# logic. Placement left some inputs on gates or flip-flops, some outputs on
# flip-flops, and scan_en on flip-flops beside its tree; each gets one buffer,
# kept out of later repair.
set port_buffer_cell BUFx4_ASAP7_75t_L
set port_buffers     {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set logic 0
  foreach term [$net getITerms] {
    set master [[[$term getInst] getMaster] getName]
    set facing [expr {[$port getIoType] eq "INPUT" ? [$term isInputSignal] : [$term isOutputSignal]}]
    if {$facing && ![string match BUF* $master] && ![string match INV* $master]} {
      set logic 1
    }
  }
  if {$logic} {
    set name [string map {[ _ ] _} [$port getName]]
    lappend port_buffers [insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell \
                            -buffer_name port_buffer_$name -net_name port_net_$name]
  }
}
set_dont_touch $port_buffers
puts "cts: [llength $port_buffers] ports buffered"

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder puts macro clock pins on a tree of their own, which clocks
# the macros far ahead of their registers. Each macro port's clock gate is kept
# on the register tree, and the macro pin is joined to it again after the tree.
set macro_clock_pin_names {rclk wclk}
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  foreach pin_name $macro_clock_pin_names {
    set term [$inst findITerm $pin_name]
    lappend macro_clock_pins [list $term [$term getNet]]
    $term disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set clock_root_buffer   BUFx12_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_skew_limit    30     ;# ps, the sign-off bound on port registers

clock_tree_synthesis -root_buf $clock_root_buffer \
                     -buf_list $clock_buffers \
                     -max_skew $clock_skew_limit

foreach entry $macro_clock_pins {
  lassign $entry term net
  $term connect $net
}

# ----------------------------------------------------------------------------
# Macro clock gates
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc pin_arrival {term} {
  set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

# The gate in front of each macro clock pin sits on a leaf of the register
# tree, and its own delay then clocks the macro about 160 ps after its
# registers at SS. The gates are upsized, and each gate's clock input moves up
# its branch to the buffer output whose arrival best takes back the gate's delay.
set macro_gate_master ICGx3_ASAP7_75t_L
set gate_master [[ord::get_db] findMaster $macro_gate_master]
foreach entry $macro_clock_pins {
  lassign $entry term net
  [[net_driver $net] getInst] swapMaster $gate_master
}

estimate_parasitics -placement
set gate_moves {}
foreach entry $macro_clock_pins {
  lassign $entry term net
  set gate          [[net_driver $net] getInst]
  set gate_clock    [$gate findITerm CLK]
  set clock_arrival [pin_arrival $gate_clock]
  set gate_delay    [expr {[pin_arrival $term] - $clock_arrival}]
  set target        [expr {$clock_arrival - $gate_delay}]
  set best_net      [$gate_clock getNet]
  set best_error    $gate_delay
  set branch_net    $best_net
  while {[set driver [net_driver $branch_net]] ne ""
         && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set branch_net [[[$driver getInst] findITerm A] getNet]
    set upper [net_driver $branch_net]
    if {$upper eq ""} {
      break
    }
    set error [expr {abs([pin_arrival $upper] - $target)}]
    if {$error < $best_error} {
      set best_net   $branch_net
      set best_error $error
    }
  }
  lappend gate_moves [list $gate_clock $best_net]
}
foreach move $gate_moves {
  lassign $move gate_clock tree_net
  if {$tree_net ne [$gate_clock getNet]} {
    $gate_clock disconnect
    $gate_clock connect $tree_net
  }
}

# Port budgets follow the tree's mean arrival once the clocks are propagated
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

global_connect
estimate_parasitics -placement
foreach entry $macro_clock_pins {
  lassign $entry term net
  puts [format "cts: %s/%s at %.0f ps" [[$term getInst] getName] [[$term getMTerm] getName] \
    [pin_arrival $term]]
}
report_clock_skew
report_corners 4_4_cts_tree

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------

# The margin covers the 4 to 6 ps by which flat timing reads hold worse than
# the block alone. The macros' own 50 ps of hold comes from their Liberty.
set hold_margin 5      ;# ps

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

global_connect

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_cts
report_clock_skew
report_clock_skew -hold
report_corners 4_4_cts
report_design_area

# Largest fanout in the scan enable tree
set scan_nets [list [$block findNet $scan_enable_port]]
set scan_fanout_max 0
set scan_buffers 0
while {[llength $scan_nets]} {
  set net [lindex $scan_nets 0]
  set scan_nets [lrange $scan_nets 1 end]
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  set scan_fanout_max [expr {max($scan_fanout_max, $loads)}]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      incr scan_buffers
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend scan_nets [$out getNet]
        }
      }
    }
  }
}
puts "cts: scan enable tree of $scan_buffers buffers, largest fanout $scan_fanout_max"

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

write_db  [file join $results_dir 4_4_cts.odb]
write_def [file join $results_dir 4_4_cts.def]
