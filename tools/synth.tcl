# ----------------------------------------------------------------------------
# synth.tcl
# gatesyn synthesis of the RTL to an ASAP7 netlist
# ----------------------------------------------------------------------------

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries and layout views
# ----------------------------------------------------------------------------

# Slow corner, LVT; the macro's view comes last, since the first file sets the units
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}

read_lef $::env(TECH_LEF)
foreach view $::env(CELL_LEFS) {
    read_lef $view
}
flow_source $::env(SET_RC_TCL)

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# The layout swaps every DFFHQN for its scan twin SDFH, so no flop without one
# may appear: DFFHQx4, the negative-edge and set/reset flops, latches. Scan
# flops and clock gates come only from the layout and the RTL's own wrapper.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_ASAP7*
    DFFL*_ASAP7*
    DFFASRHQN*_ASAP7*
    DHL*_ASAP7*
    DLL*_ASAP7*
    SDF*_ASAP7*
    ICG*_ASAP7*
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------------------
# Registers and hierarchy
# ----------------------------------------------------------------------------

# Registers keep their names and the source's polarity, and equal or constant
# ones stay, so that sign-off's RTL check and the equivalence check pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules are kept only to count cells by module; logic is optimised across them
set_keep_hierarchy -all -across

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages [file join $out_dir stages]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist -flat -paths [file join $out_dir $top.v]

report_results                     > [file join $out_dir results.txt]
report_cell_usage                  > [file join $out_dir cells_by_module.txt]
report_estimate -path_count 4      > [file join $out_dir estimate.txt]
report_checks -path_count 20       > [file join $out_dir setup_paths.txt]
report_worst_slack -max -digits 1  > [file join $out_dir worst_slack.txt]
report_check_types -violators      > [file join $out_dir electrical.txt]

# ----------------------------------------------------------------------------
# Cells by module, with every instance counted
# ----------------------------------------------------------------------------

set usage [open [file join $out_dir cells_by_module.txt]]
set module ""
set in_submodules 0
while {[gets $usage line] >= 0} {
    if {[regexp {^=== (.+) ===$} $line -> module]} {
        dict set own $module [list 0 0.0]
        dict set children $module {}
        set in_submodules 0
    } elseif {[regexp {^\s+(\d+)\s+([0-9.]+) cells$} $line -> count area]} {
        dict set own $module [list $count $area]
    } elseif {[regexp {^\s+\d+\s+- submodules$} $line]} {
        set in_submodules 1
    } elseif {$in_submodules && [regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child]} {
        dict lappend children $module $child $count
    } else {
        set in_submodules 0
    }
}
close $usage

proc count_instances {module copies children instances} {
    dict incr instances $module $copies
    foreach {child count} [dict get $children $module] {
        set instances [count_instances $child [expr {$copies * $count}] $children $instances]
    }
    return $instances
}
set instances [count_instances $top 1 $children [dict create]]

# Variants of one module (name$1, name$2) count under its name
set by_module [dict create]
dict for {module copies} $instances {
    lassign [dict get $own $module] count area
    set name [regsub {\$\d+$} $module ""]
    if {![dict exists $by_module $name]} {
        dict set by_module $name {instances 0 cells 0 area 0.0}
    }
    set entry [dict get $by_module $name]
    dict incr entry instances $copies
    dict incr entry cells [expr {$copies * $count}]
    dict set entry area [expr {[dict get $entry area] + $copies * $area}]
    dict set by_module $name $entry
}

set summary [open [file join $out_dir cells_summary.txt] w]
puts $summary [format "%-16s %9s %11s %11s %12s" module instances cells_each cells_total area_um2]
set total_cells 0
set total_area  0.0
foreach name [lsort [dict keys $by_module]] {
    set entry [dict get $by_module $name]
    set copies [dict get $entry instances]
    set cells  [dict get $entry cells]
    set area   [dict get $entry area]
    incr total_cells $cells
    set total_area [expr {$total_area + $area}]
    puts $summary [format "%-16s %9d %11.0f %11d %12.1f" $name $copies [expr {double($cells) / $copies}] $cells $area]
}
puts $summary [format "%-16s %9s %11s %11d %12.1f" total "" "" $total_cells $total_area]
close $summary
