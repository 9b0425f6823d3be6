# ----------------------------------------------------------------------------
# views_check.tcl
# Read-back and cross-checks of the hand-off views
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_settings.tcl]

# VIEW_CHECK is a corner (ss, tt, ff), whose session reads the abstract and
# that corner's model, or netlist, whose session reads the netlist, the
# parasitics and the constraints of both modes
set view_check $::env(VIEW_CHECK)
set views_dir  $::env(VIEWS_DIR)
set check_dir  $::env(VIEWS_CHECK_DIR)
file mkdir $check_dir

set corners {ss tt ff}
set modes   {func shift}

set failures 0

proc verdict {item problems} {
  if {[llength $problems] == 0} {
    puts "PASS $::view_check $item"
  } else {
    puts "FAIL $::view_check $item: [llength $problems] problem(s)"
    foreach problem [lrange $problems 0 19] {
      puts "     $problem"
    }
    incr ::failures
  }
}

proc finish {} {
  puts "views_check: $::view_check, $::failures failed"
  if {$::failures > 0} {
    exit 1
  }
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# ----------------------------------------------------------------------------
# Every view present
# ----------------------------------------------------------------------------

set view_files [list $design_name.gds $design_name.lef $design_name.v $design_name.spef]
foreach corner $corners {
  lappend view_files ${design_name}_$corner.lib
}
foreach mode $modes {
  lappend view_files ${design_name}_$mode.sdc
}

set problems {}
foreach name $view_files {
  set path [file join $views_dir $name]
  if {![file exists $path]} {
    lappend problems "missing $name"
  } elseif {[file size $path] == 0} {
    lappend problems "empty $name"
  }
}
verdict "views present: [llength $view_files] files in $views_dir" $problems
if {[llength $problems] > 0} {
  finish
}

# ----------------------------------------------------------------------------
# Ports of the netlist view
# ----------------------------------------------------------------------------

# The port declarations come first, before the wires and the cells
set netlist_file [file join $views_dir $design_name.v]
set netlist_ports [dict create]
set module_count 0
set channel [open $netlist_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*module\s} $line]} {
    incr module_count
    continue
  }
  if {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
  if {![regexp {^\s*(input|output|inout)\s} $line]} {
    continue
  }
  if {[regexp {^\s*(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+);$} $line -> direction msb lsb name]} {
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set netlist_ports "$name\[$bit\]" $direction
    }
  } elseif {[regexp {^\s*(input|output|inout)\s+(\S+);$} $line -> direction name]} {
    dict set netlist_ports $name $direction
  } else {
    close $channel
    error "views_check: port declaration not understood: $line"
  }
}
close $channel

if {$module_count != 1 || [dict size $netlist_ports] == 0} {
  error "views_check: no module with ports at the head of $netlist_file"
}

# Names and directions of one view against the netlist's
proc compare_ports {found} {
  set problems {}
  dict for {name direction} $::netlist_ports {
    if {![dict exists $found $name]} {
      lappend problems "missing $name"
    } elseif {[dict get $found $name] ne $direction} {
      lappend problems "$name is [dict get $found $name], the netlist's is $direction"
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $::netlist_ports $name]} {
      lappend problems "not a port of the netlist: $name"
    }
  }
  return $problems
}

# Edge and clock of a port, as the interface specification assigns them
proc port_edge {name} {
  if {[string match lane_* $name]} {
    return west
  }
  if {[string match blk* $name]} {
    return east
  }
  return north
}

proc port_clock {name} {
  if {[string match lane_* $name] || [string match blk* $name]} {
    return core_clk
  }
  if {[string match ring_in_* $name] || [string match ring_out_* $name]} {
    return ring_clk
  }
  return ""
}

# ============================================================================
# Netlist session: netlist, parasitics and constraints
# ============================================================================

if {$view_check eq "netlist"} {

  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEF)] {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $netlist_file
  link_design $design_name

  set problems {}
  set block [ord::get_db_block]
  set bterm_count [llength [$block getBTerms]]
  if {$bterm_count != [dict size $netlist_ports]} {
    lappend problems "$bterm_count ports linked, [dict size $netlist_ports] declared"
  }
  set instance_count [llength [$block getInsts]]
  verdict "netlist: $instance_count instances linked, $bterm_count ports" $problems

  # --------------------------------------------------------------------------
  # Parasitics
  # --------------------------------------------------------------------------

  # The extraction rules hold one process corner, which the flow and sign-off
  # use at SS, TT and FF alike, so one SPEF serves every corner
  set rules_text [read_text $::env(RCX_RULES)]
  set model_count [llength [regexp -all -inline -line {^DensityModel\s+\d+} $rules_text]]
  set problems {}
  if {$model_count != 1} {
    lappend problems "the extraction rules hold $model_count corners, and one SPEF is written"
  }
  verdict "spef corners: $model_count in the extraction rules" $problems

  set spef_file [file join $views_dir $design_name.spef]
  set channel [open $spef_file]
  set spef_head [read $channel 2000]
  close $channel
  set problems {}
  if {![regexp {\*DESIGN\s+"([^"]+)"} $spef_head -> spef_design] || $spef_design ne $design_name} {
    lappend problems "no *DESIGN \"$design_name\" in the header"
  }
  read_spef $spef_file
  set annotation_file [file join $check_dir spef_annotation.txt]
  report_parasitic_annotation -report_unannotated > $annotation_file
  set annotation [split [read_text $annotation_file] \n]

  # A driver whose net has no load has no wire to extract
  set unloaded 0
  set bare {}
  if {![regexp -nocase {^found\s+(\d+)\s+unannotated} [lindex $annotation 0] -> unannotated]} {
    lappend problems "annotation report not understood, see $annotation_file"
  } else {
    foreach line [lrange $annotation 1 $unannotated] {
      set pin [get_pins -quiet [string trim $line]]
      if {$pin eq ""} {
        lappend problems "annotation report names no pin: $line"
        continue
      }
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      set ports [get_ports -quiet -of_objects [get_nets -of_objects $pin]]
      if {[llength $loads] + [llength $ports] == 0} {
        incr unloaded
      } else {
        lappend bare [get_full_name $pin]
      }
    }
  }
  if {[llength $bare] > 0} {
    lappend problems "[llength $bare] loaded drivers without parasitics, such as [lindex $bare 0]"
  }
  if {[regexp -nocase {found\s+(\d+)\s+partially} $annotation -> partial] && $partial > 0} {
    lappend problems "$partial drivers with parasitics in part, see $annotation_file"
  }
  verdict "spef: every loaded net of the netlist annotated ($unloaded drivers without a load)" $problems

  # --------------------------------------------------------------------------
  # Constraints of each mode
  # --------------------------------------------------------------------------

  # Periods of each mode, from the specification's clock table, in ps
  set mode_periods {
    func  {core_clk 909.0 ring_clk 10000.0}
    shift {core_clk 10000.0 ring_clk 10000.0}
  }
  set mode_scan_enable {func 0 shift 1}

  foreach mode $modes {
    read_sdc -mode $mode [file join $views_dir ${design_name}_$mode.sdc]
    define_scene $mode -mode $mode -liberty $::env(LIB_FILES)
  }

  foreach mode $modes {
    set_mode $mode
    set problems {}

    set expected [dict get $mode_periods $mode]
    set found {}
    foreach clock [all_clocks] {
      dict set found [get_name $clock] [get_property $clock period]
    }
    foreach name [lsort [dict keys [dict merge $expected $found]]] {
      if {![dict exists $found $name]} {
        lappend problems "no clock $name"
      } elseif {![dict exists $expected $name]} {
        lappend problems "clock $name is not one of the mode's"
      } elseif {abs([dict get $found $name] - [dict get $expected $name]) > 0.01} {
        lappend problems "$name period [dict get $found $name] ps, [dict get $expected $name] ps expected"
      }
    }

    set sdc_text [read_text [file join $views_dir ${design_name}_$mode.sdc]]
    set cases [regexp -all -inline -line {^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $sdc_text]
    set expected_case [dict get $mode_scan_enable $mode]
    if {[llength $cases] != 3 || [lindex $cases 2] ne $scan_enable_port ||
        [lindex $cases 1] != $expected_case} {
      lappend problems "case analysis is not exactly $scan_enable_port = $expected_case"
    }

    set gaps_file [file join $check_dir check_setup_$mode.txt]
    check_setup -verbose -no_input_delay -no_output_delay -no_clock > $gaps_file
    if {[file size $gaps_file] > 0} {
      lappend problems "ports without delays or registers without a clock, see $gaps_file"
    }

    verdict "sdc $mode: clocks [join [lmap {name period} $found {format "%s %g ps" $name $period}] {, }],\
      $scan_enable_port = $expected_case" $problems
  }

  finish
  exit 0
}

# ============================================================================
# Corner session: abstract and one timing model
# ============================================================================

set view_corner $view_check
if {$view_corner ni $corners} {
  error "views_check: VIEW_CHECK is $view_corner, not netlist or one of $corners"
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

set lef_text [read_text $lef_file]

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
set width  [$master getWidth]
set height [$master getHeight]

set signal_pins [dict create]
set supply_pins [dict create]
set pin_shapes  [dict create]
set shape_count 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_pins $name [$mterm getSigType]
  } else {
    dict set signal_pins $name [string tolower [$mterm getIoType]]
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shape_count
      set layer_name [[$box getTechLayer] getName]
      dict lappend pin_shapes $name [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set problem [layer_problem $layer_name]
      if {$problem ne "" && $problem ni $problems} {
        lappend problems $problem
      }
    }
  }
}

set blocked {}
foreach box [$master getObstructions] {
  incr shape_count
  set layer_name [[$box getTechLayer] getName]
  set problem [layer_problem $layer_name]
  if {$problem ne "" && $problem ni $problems} {
    lappend problems $problem
  }
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend blocked $layer_name
  }
}
verdict "lef layers: $shape_count shapes, none above $top_layer" $problems

# Obstructions over the whole outline on every routing layer
set problems {}
foreach layer_name $routing_layers {
  if {$layer_name ni $blocked} {
    lappend problems "no obstruction over the outline on $layer_name"
  }
}
verdict "lef obstructions: [join $routing_layers {, }] blocked over the outline" $problems

verdict "lef pins: [dict size $signal_pins] signal pins, names and directions against the netlist" \
  [compare_ports $signal_pins]

# Each signal pin on the edge and layer that the floorplan gives its port
set problems {}
dict for {name shapes} $pin_shapes {
  if {![dict exists $signal_pins $name]} {
    continue
  }
  set edge  [port_edge $name]
  set layer [expr {$edge eq "north" ? $pin_layer_north : $pin_layer_west_east}]
  foreach shape $shapes {
    lassign $shape layer_name x_min y_min x_max y_max
    set touches [dict create west [expr {$x_min <= 0}] east [expr {$x_max >= $width}] \
      north [expr {$y_max >= $height}] south [expr {$y_min <= 0}]]
    if {$layer_name ne $layer} {
      lappend problems "$name is on $layer_name, not $layer"
    } elseif {![dict get $touches $edge]} {
      lappend problems "$name does not reach the $edge edge"
    }
  }
}
verdict "lef pin edges: lane_* west and blk* east on $pin_layer_west_east, the rest north on $pin_layer_north" \
  $problems

# Supply pins: the M6 and M7 straps, each across the whole core
set strap_layers {M6 M7}
set problems     {}
set strap_counts {}
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $supply_pins $name]} {
    lappend problems "no supply pin $name"
    continue
  }
  if {[dict get $supply_pins $name] ne $use} {
    lappend problems "$name has USE [dict get $supply_pins $name], not $use"
  }
  set counts [dict create]
  foreach shape [dict get $pin_shapes $name] {
    lassign $shape layer_name x_min y_min x_max y_max
    if {$layer_name ni $strap_layers} {
      lappend problems "$name has a shape on $layer_name"
      continue
    }
    dict incr counts $layer_name
    set direction [[$tech findLayer $layer_name] getDirection]
    set span [expr {$direction eq "HORIZONTAL" ? double($x_max - $x_min) / $width
                                              : double($y_max - $y_min) / $height}]
    if {$span < 0.95} {
      lappend problems [format "%s strap on %s spans %.0f%% of the block" $name $layer_name [expr {100 * $span}]]
    }
  }
  foreach layer_name $strap_layers {
    if {![dict exists $counts $layer_name]} {
      lappend problems "$name has no strap on $layer_name"
      dict set counts $layer_name 0
    }
  }
  lappend strap_counts "$name [dict get $counts M6] on M6 and [dict get $counts M7] on M7"
}
verdict "lef supply pins: [join $strap_counts {, }]" $problems

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set model_file [file join $views_dir ${design_name}_$view_corner.lib]
read_liberty $model_file

set library_name ${design_name}_$view_corner
set cells [get_lib_cells -quiet $library_name/$design_name]
if {[llength $cells] != 1} {
  error "views_check: no library and cell $library_name/$design_name in the model"
}

# Nominal conditions of the corner, as the cell libraries give them
set corner_conditions {ss {0.63 100} tt {0.70 25} ff {0.77 0}}
lassign [dict get $corner_conditions $view_corner] voltage temperature
set model_text [read_text $model_file]
set problems {}
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $model_text -> model_voltage] ||
    ![regexp -line {^\s*nom_temperature\s*:\s*([-0-9.]+)\s*;} $model_text -> model_temperature]} {
  lappend problems "no nominal voltage or temperature"
} elseif {abs($model_voltage - $voltage) > 1e-3 || abs($model_temperature - $temperature) > 1e-3} {
  lappend problems "model at $model_voltage V and $model_temperature C"
}
verdict "liberty corner: $library_name at $voltage V and $temperature C" $problems

set model_ports [dict create]
foreach port [get_lib_pins -of_objects [lindex $cells 0]] {
  set direction [get_property $port direction]
  if {$direction in {input output}} {
    dict set model_ports [get_name $port] $direction
  }
}
verdict "liberty ports: [dict size $model_ports], names and directions against the netlist" \
  [compare_ports $model_ports]

# One instance of the block links the model to the abstract
set wrapper [file join $check_dir views_check_$view_corner.v]
set channel [open $wrapper w]
puts $channel "module views_check;\n  $design_name block ();\nendmodule"
close $channel
read_verilog $wrapper
link_design views_check

# Every port but the clocks has a check or an arc, and each budgeted port's
# is from its own clock. Scan enable is held at 0 in the functional mode,
# which holds scan_out low, so neither has one.
set problems {}
foreach pin [get_pins block/*] {
  set name [get_name $pin]
  if {[get_property $pin is_clock] || $name eq $scan_enable_port ||
      [string match "$scan_out_port\\\[*" $name]} {
    continue
  }
  set edges [get_timing_edges -to $pin]
  if {[llength $edges] == 0} {
    lappend problems "no timing at $name"
    continue
  }
  set clock [port_clock $name]
  if {$clock eq ""} {
    continue
  }
  foreach edge $edges {
    set from [get_name [get_property $edge from_pin]]
    if {$from ne $clock} {
      lappend problems "$name is timed from $from, not $clock"
      break
    }
  }
}
verdict "liberty timing: every port but the clocks, $scan_enable_port and $scan_out_port,\
  lane_* and blk* from core_clk, ring_* from ring_clk" $problems

# Clock-to-output arcs, unloaded, from a clock edge of zero slew. The model
# holds a late and an early arc for each output.
set arcs [dict create]
foreach clock {core_clk ring_clk} {
  foreach edge [get_timing_edges -from [get_pins block/$clock]] {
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
}

set problems {}
foreach name [dict keys $netlist_ports] {
  if {[dict get $netlist_ports $name] eq "output" && [port_clock $name] ne "" &&
      ![dict exists $arcs $name]} {
    lappend problems "no clock-to-output arc at $name"
  }
}
verdict "liberty arcs: clock to [dict size $arcs] outputs" $problems

set channel [open [file join $check_dir arcs_$view_corner.txt] w]
dict for {name times} $arcs {
  puts $channel "$name $times"
}
close $channel

# ----------------------------------------------------------------------------
# Corners against each other
# ----------------------------------------------------------------------------

# The sessions run SS, TT, FF in turn, and each compares its clock-to-output
# arcs with those of the slower corners, written by the sessions before
proc read_arcs {corner} {
  set path [file join $::check_dir arcs_$corner.txt]
  if {![file exists $path]} {
    error "views_check: no arcs of $corner from an earlier session"
  }
  set found [dict create]
  foreach line [split [read_text $path] \n] {
    if {$line ne ""} {
      dict set found [lindex $line 0] [lrange $line 1 2]
    }
  }
  return $found
}

set slower [lrange $corners 0 [expr {[lsearch $corners $view_corner] - 1}]]
foreach slow_corner $slower {
  set slow_arcs [read_arcs $slow_corner]
  set problems {}
  set least_gain 1e9
  set ratios {}
  foreach name [lsort -unique [concat [dict keys $arcs] [dict keys $slow_arcs]]] {
    if {![dict exists $arcs $name] || ![dict exists $slow_arcs $name]} {
      lappend problems "$name has a clock-to-output arc at one corner only"
      continue
    }
    lassign [dict get $arcs $name] fast_late fast_early
    lassign [dict get $slow_arcs $name] slow_late slow_early
    if {$fast_late >= $slow_late || $fast_early >= $slow_early} {
      lappend problems [format "%s: %s %.1f/%.1f ps, %s %.1f/%.1f ps (late/early)" \
        $name $view_corner $fast_late $fast_early $slow_corner $slow_late $slow_early]
    }
    set least_gain [expr {min($least_gain, $slow_early - $fast_early, $slow_late - $fast_late)}]
    lappend ratios [expr {$fast_late / $slow_late}]
  }
  set mean_ratio [expr {[tcl::mathop::+ {*}$ratios] / max(1, [llength $ratios])}]
  verdict [format "liberty %s faster than %s: %d arcs, least gain %.1f ps, late %s/%s %.2f on average" \
    $view_corner $slow_corner [llength $ratios] $least_gain $view_corner $slow_corner $mean_ratio] $problems
}

finish
