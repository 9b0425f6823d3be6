# ----------------------------------------------------------------------------
# views_check.tcl
# Checks of the LEF abstract and one timing model
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_settings.tcl]

set results_dir $::env(RESULTS_DIR)
set view_corner $::env(VIEW_CORNER)
set views_dir   [file join $results_dir views]
set check_dir   [file join $results_dir views_check]
file mkdir $check_dir

set failures 0

proc verdict {item problems} {
  if {[llength $problems] == 0} {
    puts "PASS $::view_corner $item"
  } else {
    puts "FAIL $::view_corner $item: [llength $problems] problem(s)"
    foreach problem [lrange $problems 0 19] {
      puts "     $problem"
    }
    incr ::failures
  }
}

proc compare_names {expected found} {
  set problems {}
  foreach name $expected {
    if {![dict exists $found $name]} {
      lappend problems "missing $name"
    }
  }
  foreach name [dict keys $found] {
    if {$name ni $expected} {
      lappend problems "not a port of the netlist: $name"
    }
  }
  return $problems
}

# ----------------------------------------------------------------------------
# Ports of the routed netlist
# ----------------------------------------------------------------------------

set netlist_ports {}
set channel [open [file join $results_dir 6_final.v]]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*endmodule} $line]} {
    break
  }
  if {![regexp {^\s*(input|output|inout)\s} $line]} {
    continue
  }
  if {[regexp {^\s*(?:input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+);$} $line -> msb lsb name]} {
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      lappend netlist_ports "$name\[$bit\]"
    }
  } elseif {[regexp {^\s*(?:input|output|inout)\s+(\S+);$} $line -> name]} {
    lappend netlist_ports $name
  } else {
    close $channel
    error "views_check: port declaration not understood: $line"
  }
}
close $channel

if {[llength $netlist_ports] == 0} {
  error "views_check: no ports found in 6_final.v"
}

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

set lef_file [file join $views_dir $design_name.lef]
read_lef $::env(TECH_LEF)
read_lef $lef_file

set tech      [ord::get_db_tech]
set top_layer [lindex $routing_layers end]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# The layer names are taken from the text as well, since a layer that the
# technology lacks may not reach the database
proc layer_problem {layer_name} {
  set layer [$::tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    return "unknown layer $layer_name"
  }
  if {[$layer getType] eq "CUT"} {
    set layer [$layer getUpperLayer]
  }
  if {$layer ne "NULL" && [$layer getRoutingLevel] > $::top_level} {
    return "shape on $layer_name, above $::top_layer"
  }
  return ""
}

set channel [open $lef_file]
set lef_text [read $channel]
close $channel

set problems {}
foreach {match layer_name} [regexp -all -inline -line {^\s*LAYER\s+(\S+)\s*;} $lef_text] {
  set problem [layer_problem $layer_name]
  if {$problem ne "" && $problem ni $problems} {
    lappend problems $problem
  }
}

set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL"} {
  error "views_check: $lef_file has no macro $design_name"
}

set signal_pins [dict create]
set supply_pins [dict create]
set shape_count 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_pins $name {}
  } else {
    dict set signal_pins $name {}
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shape_count
      set layer_name [[$box getTechLayer] getName]
      if {[dict exists $supply_pins $name]} {
        dict lappend supply_pins $name $layer_name
      }
      set problem [layer_problem $layer_name]
      if {$problem ne "" && $problem ni $problems} {
        lappend problems $problem
      }
    }
  }
}
foreach box [$master getObstructions] {
  incr shape_count
  set problem [layer_problem [[$box getTechLayer] getName]]
  if {$problem ne "" && $problem ni $problems} {
    lappend problems $problem
  }
}
verdict "lef layers: $shape_count shapes, none above $top_layer" $problems

verdict "lef pins: [dict size $signal_pins] signal pins against [llength $netlist_ports] netlist ports" \
  [compare_names $netlist_ports $signal_pins]

set problems     {}
set strap_counts {}
foreach name {VDD VSS} {
  if {![dict exists $supply_pins $name]} {
    lappend problems "no supply pin $name"
    continue
  }
  set layers [dict get $supply_pins $name]
  if {[llength $layers] == 0 || [lsort -unique $layers] ne $top_layer} {
    lappend problems "$name has shapes on [lsort -unique $layers]"
  }
  lappend strap_counts "$name [llength $layers]"
}
verdict "lef supply pins on $top_layer: [join $strap_counts {, }] straps" $problems

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

read_liberty [file join $views_dir ${design_name}_$view_corner.lib]

set cells [get_lib_cells -quiet */$design_name]
if {[llength $cells] != 1 || [get_full_name [lindex $cells 0]] ne "$design_name/$design_name"} {
  error "views_check: no library and cell $design_name/$design_name in the model"
}
set model_ports [dict create]
foreach port [get_lib_pins -of_objects [lindex $cells 0]] {
  dict set model_ports [get_name $port] {}
}
verdict "liberty ports: [dict size $model_ports] against [llength $netlist_ports] netlist ports" \
  [compare_names $netlist_ports $model_ports]

# One instance of the block links the model to the abstract
set wrapper [file join $check_dir views_check.v]
set channel [open $wrapper w]
puts $channel "module views_check;\n  $design_name block ();\nendmodule"
close $channel
read_verilog $wrapper
link_design views_check

# Every port but the clocks has a check or an arc from a clock. Scan enable
# is held at 0 in the functional mode, which holds scan_out low, so neither
# has one.
set problems {}
foreach pin [get_pins block/*] {
  set name [get_name $pin]
  if {[get_property $pin is_clock] || $name eq $scan_enable_port ||
      [string match "$scan_out_port\\\[*" $name]} {
    continue
  }
  if {[llength [get_timing_edges -to $pin]] == 0} {
    lappend problems "no timing at $name"
  }
}
verdict "liberty timing: every port but the clocks, $scan_enable_port and $scan_out_port" $problems

# Clock-to-output arcs, unloaded, from a clock edge of zero slew. The model
# holds a late and an early arc for each output.
set arcs [dict create]
foreach edge [get_timing_edges -from [get_pins block/core_clk]] {
  set output [get_property $edge to_pin]
  if {[get_property $output direction] ne "output"} {
    continue
  }
  set name  [get_name $output]
  set times [lmap property {delay_max_rise delay_max_fall delay_min_rise delay_min_fall} {
    get_property $edge $property
  }]
  if {[dict exists $arcs $name]} {
    lassign [dict get $arcs $name] late early
    dict set arcs $name [list [tcl::mathfunc::max $late {*}$times] [tcl::mathfunc::min $early {*}$times]]
  } else {
    dict set arcs $name [list [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$times]]
  }
}

set problems {}
if {[dict size $arcs] == 0} {
  lappend problems "no core_clk to output arc"
}
verdict "liberty arcs: core_clk to [dict size $arcs] outputs" $problems

set arc_file [file join $check_dir arcs_$view_corner.txt]
set channel [open $arc_file w]
dict for {name times} $arcs {
  puts $channel "$name $times"
}
close $channel

# The fast model against the slow one, written by the session before
if {$view_corner eq "ff"} {
  set slow_file [file join $check_dir arcs_ss.txt]
  set channel [open $slow_file]
  set slow_arcs [dict create]
  while {[gets $channel line] >= 0} {
    dict set slow_arcs [lindex $line 0] [lrange $line 1 2]
  }
  close $channel

  set problems {}
  set least_gain 1e9
  set ratios {}
  foreach name [lsort -unique [concat [dict keys $arcs] [dict keys $slow_arcs]]] {
    if {![dict exists $arcs $name] || ![dict exists $slow_arcs $name]} {
      lappend problems "$name has a core_clk arc at one corner only"
      continue
    }
    lassign [dict get $arcs $name] fast_late fast_early
    lassign [dict get $slow_arcs $name] slow_late slow_early
    if {$fast_late >= $slow_late || $fast_early >= $slow_early} {
      lappend problems [format "%s: ff %.1f/%.1f ps, ss %.1f/%.1f ps (late/early)" \
        $name $fast_late $fast_early $slow_late $slow_early]
    }
    set least_gain [expr {min($least_gain, $slow_early - $fast_early, $slow_late - $fast_late)}]
    lappend ratios [expr {$fast_late / $slow_late}]
  }
  set mean_ratio [expr {[tcl::mathop::+ {*}$ratios] / max(1, [llength $ratios])}]
  verdict [format "liberty ff faster than ss: %d arcs, least gain %.1f ps, late ff/ss %.2f on average" \
    [llength $ratios] $least_gain $mean_ratio] $problems
}

puts "views_check: $view_corner, $failures failed"
if {$failures > 0} {
  exit 1
}
