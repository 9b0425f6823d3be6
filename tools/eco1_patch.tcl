# ----------------------------------------------------------------------------
# eco1_patch.tcl
# laypnr netlist comparison that writes the ECO's patch
# ----------------------------------------------------------------------------

# laypnr's update_netlist pairs registers, macros and ports by name and proves
# which nets of the routed design still carry the new netlist's functions. It
# also strips the layout's buffers and scan, so it runs here on a scratch copy,
# and only the logic change is written out for the layout script to apply.

foreach name {SLOW_LIB_FILES ECO_START_DB ECO_NETLIST ECO_PATCH ECO_LAYOUT_PORTS} {
  if {![info exists ::env($name)]} {
    error "eco1 patch: $name is not set"
  }
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# Gates that the comparison adds itself keep to the layout's cell choice
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# ----------------------------------------------------------------------------
# Routed design before the change
# ----------------------------------------------------------------------------

proc signal_pins {inst} {
  set pins {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [[$term getMTerm] getName] [$net getName]
  }
  return $pins
}

proc cell_function {master_name} {
  regsub {x[p0-9]+f?_ASAP7_75t_.*$} $master_name "" function
  return $function
}

# A register keeps its kind across the scan swap, and a cell across sizes
proc cell_kind {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    return register
  }
  return [cell_function [$master getName]]
}

set cells_before [dict create]
set kind_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [signal_pins $inst]
  dict set kind_before [$inst getName] [cell_kind $inst]
}

# Source of each net through buffers and inverter pairs, before the change
set buffer_input [dict create]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set function [cell_function [[$inst getMaster] getName]]
  if {[regexp {^(BUF|HB[1-4])$} $function] || [regexp {^(INV|CKINVDC)$} $function]} {
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        dict set buffer_input [$net getName] [list [expr {[string match *INV* $function]}] [[$term getNet] getName]]
      }
    }
  }
}

proc net_source {name} {
  set inversions 0
  set seen 0
  while {[dict exists $::buffer_input $name] && [incr seen] < 1000} {
    lassign [dict get $::buffer_input $name] inverting input
    set inversions [expr {$inversions + $inverting}]
    set name $input
  }
  return [list $name [expr {$inversions % 2}]]
}

set ports_before [dict create]
foreach term [$block getBTerms] {
  if {[$term getNet] ne "NULL"} {
    dict set ports_before [$term getName] [[$term getNet] getName]
  }
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}

# ----------------------------------------------------------------------------
# Comparison with the new netlist
# ----------------------------------------------------------------------------

set start [clock seconds]
update_netlist $::env(ECO_NETLIST)
puts "eco1 patch: netlist compared in [expr {[clock seconds] - $start}] s"

# A pin that moved only to the source of its buffered net keeps its function
proc same_signal {before after} {
  if {$before eq $after} {
    return 1
  }
  if {![dict exists $::nets_before $after]} {
    return 0
  }
  return [expr {[net_source $before] eq [net_source $after]}]
}

# Scan outputs are the layout's: the RTL ties them low, the chains drive them
proc layout_port {name} {
  foreach pattern $::env(ECO_LAYOUT_PORTS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set new_cells {}
set new_nets [dict create]
set connections {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set pins [signal_pins $inst]

  # A name that the comparison gave to a cell of another kind is a new cell
  if {[dict exists $kind_before $name] && [dict get $kind_before $name] ne [cell_kind $inst]} {
    set name "${name}_eco1"
    set renamed 1
  } else {
    set renamed 0
  }
  if {$renamed || ![dict exists $cells_before $name]} {
    set serves_layout_port 0
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        foreach port [[$term getNet] getBTerms] {
          set serves_layout_port [layout_port [$port getName]]
        }
      }
    }
    if {$serves_layout_port} {
      continue
    }
    lappend new_cells [list $name [[$inst getMaster] getName] $pins]
    dict for {pin net} $pins {
      if {![dict exists $nets_before $net]} {
        dict set new_nets $net 1
      }
    }
    continue
  }
  set old_pins [dict get $cells_before $name]
  dict for {pin net} $pins {
    if {[dict exists $old_pins $pin] && [same_signal [dict get $old_pins $pin] $net]} {
      continue
    }
    if {![dict exists $nets_before $net]} {
      dict set new_nets $net 1
    }
    lappend connections [list $name $pin $net]
  }
}

set port_connections {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getNet] eq "NULL" || ![dict exists $ports_before $name] || [layout_port $name]} {
    continue
  }
  set net [[$term getNet] getName]
  if {![same_signal [dict get $ports_before $name] $net]} {
    lappend port_connections [list $name $net]
  }
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set out [open $::env(ECO_PATCH) w]
puts $out "# Generated by tools/eco1_patch.tcl from $::env(ECO_START_DB) and $::env(ECO_NETLIST); do not edit"
puts $out "set eco_new_nets {"
foreach net [lsort [dict keys $new_nets]] {
  puts $out "  [list $net]"
}
puts $out "}\n\nset eco_cells {"
foreach cell $new_cells {
  puts $out "  [list $cell]"
}
puts $out "}\n\nset eco_connections {"
foreach connection $connections {
  puts $out "  [list $connection]"
}
puts $out "}\n\nset eco_port_connections {"
foreach connection $port_connections {
  puts $out "  [list $connection]"
}
puts $out "}"
close $out

puts [format "eco1 patch: %d new cells, %d new nets, %d pins of standing cells and %d ports reconnected" \
  [llength $new_cells] [dict size $new_nets] [llength $connections] [llength $port_connections]]
