# ----------------------------------------------------------------------------
# scan_chains.tcl
# Netlist and traced scan chains of a layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow layout_settings.tcl]

foreach name {LIB_FILES SCAN_DB SCAN_NETLIST SCAN_CHAINS} {
  if {![info exists ::env($name)]} {
    puts "scan chains: $name is not set"
    exit 1
  }
}
if {![file readable $::env(SCAN_DB)]} {
  puts "scan chains: $::env(SCAN_DB) cannot be read"
  exit 1
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SCAN_DB)

set block      [ord::get_db_block]
set scan_cells [dict values $scan_swap_map]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Taps, fillers and decaps carry no logic and have no model
set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    dict set physical_only [$master getName] 1
  }
}
file mkdir [file dirname $::env(SCAN_NETLIST)]
write_verilog -remove_cells [dict keys $physical_only] $::env(SCAN_NETLIST)

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

proc cell_name {inst} {
  regexp {^[A-Za-z0-9]+} [[$inst getMaster] getName] cell
  return $cell
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

# True for a net that buffers and pairs of inverters carry from the scan enable port
proc from_scan_enable {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      return [expr {[$term getName] eq $::scan_enable_port && $inversions % 2 == 0}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB[0-9]|INV|CKINVDC)} [cell_name [$driver getInst]]]} {
      return 0
    }
    if {[regexp {^(INV|CKINVDC)} [cell_name [$driver getInst]]]} {
      incr inversions
    }
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
  }
  return 0
}

# Loads of a net that continue a chain, found through buffers and inverters that
# repair may have put on it. Repair also inverts with the clock inverters
# (CKINVDC). Each is {kind name inversions}, kind flop or scan output port.
proc chain_loads {net inversions} {
  set loads {}
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT" && [string match "$::scan_out_port\\\[*" [$term getName]]} {
      lappend loads [list port [$term getName] $inversions]
    }
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set cell [cell_name $inst]
    if {$cell in $::scan_cells} {
      if {[[$term getMTerm] getName] eq "SI"} {
        lappend loads [list flop $inst $inversions]
      }
    } elseif {[regexp {^(BUF|HB[0-9])} $cell]} {
      lappend loads {*}[chain_loads [output_net $inst] $inversions]
    } elseif {[regexp {^(INV|CKINVDC)} $cell]} {
      lappend loads {*}[chain_loads [output_net $inst] [expr {$inversions + 1}]]
    } elseif {[regexp {^AND2} $cell] && [[$term getMTerm] getName] eq "B" &&
              [from_scan_enable [[$inst findITerm A] getNet]]} {
      lappend loads {*}[chain_loads [output_net $inst] $inversions]
    }
  }
  return $loads
}

set problems {}
set on_chain {}
set table {}
for {set index 0} {$index < $scan_chains_core + $scan_chains_ring} {incr index} {
  set in_name  "$scan_in_port\[$index\]"
  set out_name "$scan_out_port\[$index\]"
  set term [$block findBTerm $in_name]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    lappend problems "$in_name is missing or unconnected"
    continue
  }
  set net        [$term getNet]
  set inversions 0
  set flops      {}
  set end        ""
  while {1} {
    set loads [chain_loads $net 0]
    if {[llength $loads] != 1} {
      lappend problems "chain $index: [llength $loads] successors after [llength $flops] flops"
      break
    }
    lassign [lindex $loads 0] kind item path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[dict exists $on_chain $item]} {
      lappend problems "chain $index: [$item getName] is reached twice"
      break
    }
    dict set on_chain $item $index
    lappend flops $item

    # The scan flop's only output is QN
    incr inversions
    set net [[$item findITerm QN] getNet]
  }
  if {$end ne "" && $end ne $out_name} {
    lappend problems "chain $index from $in_name ends at $end"
  }
  if {[llength $flops] == 0} {
    lappend problems "chain $index has no flops"
    continue
  }
  lappend table [list $index [llength $flops] [expr {$inversions % 2}] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# Every scan flop on exactly one chain
set flop_count 0
foreach inst [$block getInsts] {
  if {[cell_name $inst] in $scan_cells} {
    incr flop_count
    if {![dict exists $on_chain $inst]} {
      if {[llength $problems] < 20} {
        lappend problems "[$inst getName] is on no chain"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Chain table
# ----------------------------------------------------------------------------

set out [open $::env(SCAN_CHAINS) w]
puts $out "# chain length inverting first_flop last_flop"
foreach row $table {
  puts $out [join $row " "]
}
close $out

puts "scan chains: [llength $table] chains, [dict size $on_chain] of $flop_count scan flops on them"
foreach row $table {
  lassign $row index length inverting
  puts [format "scan chains: chain %2d %5d flops%s" $index $length [expr {$inverting ? ", inverting" : ""}]]
}
if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "scan chains: $problem"
  }
  exit 1
}
