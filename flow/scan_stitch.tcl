# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by placed location
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_common.tcl]

load_stage 4_1_gpl.odb

set block [ord::get_db_block]
set scan_cells [dict values $scan_swap_map]

# ----------------------------------------------------------------------------
# Tracing helpers
# ----------------------------------------------------------------------------

proc cell_name {inst} {
  regexp {^[A-Za-z0-9]+} [[$inst getMaster] getName] cell
  return $cell
}

proc is_scan_flop {inst} {
  return [expr {[cell_name $inst] in $::scan_cells}]
}

proc input_terms {inst} {
  set terms {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      lappend terms $term
    }
  }
  return $terms
}

# Follows a net back through buffers, inverters and clock gates to a port or a
# register. Returns {port NAME}, {register INST} or {other INST}.
proc trace_back {net} {
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [list port [$term getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list other NULL]
    }
    set inst [$driver getInst]
    set cell [cell_name $inst]
    if {[is_scan_flop $inst]} {
      return [list register $inst]
    }
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|CKBUF|HB[0-9])} $cell] && [llength [input_terms $inst]] == 1} {
      set net [[lindex [input_terms $inst] 0] getNet]
    } else {
      return [list other $inst]
    }
  }
  return [list other NULL]
}

proc clock_domain {inst} {
  lassign [trace_back [[$inst findITerm CLK] getNet]] kind source
  if {$kind ne "port"} {
    error "clock of [$inst getName] does not trace back to a clock port"
  }
  return $source
}

# A synchronizer's first stage samples an asynchronous input or a register of another
# clock domain. The search takes in every register whose data cone reaches either, so
# that held data taken across the crossing counts too.
proc is_crossing_capture {inst} {
  set domain  [dict get $::domains $inst]
  set pending [list [[$inst findITerm D] getNet]]
  set seen    {}
  while {[llength $pending] > 0 && [dict size $seen] < 5000} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach term [$net getBTerms] {
      if {[$term getName] in $::asynchronous_inputs} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[dict exists $::domains $source]} {
      if {[dict get $::domains $source] ne $domain} {
        return 1
      }
    } elseif {![[$source getMaster] isBlock] && ![string match ICG* [cell_name $source]]} {
      foreach term [input_terms $source] {
        lappend pending [$term getNet]
      }
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------

set domains {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict set domains $inst [clock_domain $inst]
  }
}

set core_flops {}
set ring_flops {}
dict for {inst domain} $domains {
  switch $domain {
    core_clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default  { error "scan flop [$inst getName] is clocked from $domain" }
  }
}
puts "scan: [llength $core_flops] core_clk flops, [llength $ring_flops] ring_clk flops"

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits the flops into vertical strips of equal count, west to east. Each chain runs
# south along the west half of its strip and back north along the east half, so that
# both of its ends lie near the scan pins on the north edge.
proc strip_chains {flops count} {
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre $inst]}]]
  set chains {}
  set total [llength $by_x]
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $by_x [expr {$chain * $total / $count}] \
                            [expr {($chain + 1) * $total / $count - 1}]]
    set middle [expr {[llength $strip] / 2}]
    set south [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$middle - 1}]]]
    set north [lsort -integer -index 2 [lrange $strip $middle end]]
    lappend chains [lmap entry [concat $south $north] {lindex $entry 0}]
  }
  return $chains
}

# A chain must not end on a synchronizer's first stage: swap the last flop with the
# nearest one up the chain that takes nothing across a crossing
proc fix_chain_end {chain} {
  set index [expr {[llength $chain] - 1}]
  while {$index > 0 && [is_crossing_capture [lindex $chain $index]]} {
    incr index -1
  }
  if {$index < [llength $chain] - 1} {
    puts "scan: [[lindex $chain end] getName] moved off the end of its chain"
  }
  set last [lindex $chain end]
  return [lreplace [lreplace $chain end end [lindex $chain $index]] $index $index $last]
}

set chains [concat [strip_chains $core_flops $scan_chains_core] \
                   [strip_chains $ring_flops $scan_chains_ring]]
set chains [lmap chain $chains {fix_chain_end $chain}]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set term  [$block findBTerm $name]
  if {[$term getNet] eq "NULL"} {
    $term connect [odb::dbNet_create $block "${name}_net"]
  }
  return [$term getNet]
}

set scan_enable          [[$block findBTerm $scan_enable_port] getNet]
set scan_out_gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set index 0
foreach chain $chains {
  set previous [port_net "$scan_in_port\[$index\]"]
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The last flop has no reset, so its QN would leave scan_out unknown after a
  # functional reset. An AND with scan_en holds the port low outside shift.
  set out_term [$block findBTerm "$scan_out_port\[$index\]"]
  set tie_net  [$out_term getNet]
  set gate     [odb::dbInst_create $block $scan_out_gate_master "scan_out_gate_$index"]
  set gated    [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm A] connect $scan_enable
  [$gate findITerm B] connect $previous
  [$gate findITerm Y] connect $gated
  $gate setLocation {*}[[lindex $chain end] getLocation]
  $gate setPlacementStatus PLACED
  $out_term disconnect
  $out_term connect $gated
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach term [$tie_net getITerms] {
      if {[$term isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach term [$tie_net getITerms] {
        odb::dbInst_destroy [$term getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }

  puts [format "scan: chain %2d %-8s %5d flops, %s to %s" $index [dict get $domains [lindex $chain 0]] \
    [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}

write_db  [file join $results_dir 4_2_scan.odb]
write_def [file join $results_dir 4_2_scan.def]
