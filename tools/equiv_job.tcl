# ----------------------------------------------------------------------------
# equiv_job.tcl
# eqcheck job file and netlist copy
# ----------------------------------------------------------------------------

package require json

set required {-design -work -netlist -libraries -hints -remove_ports -constants -golden_x
              -threads -budget}
if {[llength $argv] % 2 != 0} {
    error "options come in pairs: $argv"
}
set options [dict create {*}$argv]
foreach key $required {
    if {![dict exists $options $key]} {
        error "missing option $key"
    }
}
dict for {key value} $options {
    if {$key ni $required} {
        error "unknown option $key"
    }
}

set work_dir  [dict get $options -work]
set input_dir [file join $work_dir in]

proc read_file {name} {
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {name text} {
    set channel [open $name w]
    puts -nonewline $channel $text
    close $channel
}

# eqcheck refuses a path through a symbolic link
proc real_path {name} {
    if {![file exists $name]} {
        error "no such file: $name"
    }
    return [file normalize $name]
}

proc quoted {items} {
    return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

# ----------------------------------------------------------------------------
# Top and clocks
# ----------------------------------------------------------------------------

set design [json::json2dict [read_file [dict get $options -design]]]
set top    [dict get $design top]
set clocks [lmap clock [dict get $design clocks] {dict get $clock port}]
if {[llength $clocks] == 0} {
    error "no clocks in [dict get $options -design]"
}

# ----------------------------------------------------------------------------
# Findings of the reference
# ----------------------------------------------------------------------------

# An x of the reference (a read past the end of an array, an undriven net) is
# listed here. Under golden_x free the netlist must agree whatever it holds;
# dont_care, which lets any value pass there, is only taken when set.
set open_kinds {x z undriven full_case parallel_case}
set open_findings {}
foreach line [split [read_file [file join $input_dir ref.findings]] \n] {
    set kind [lindex [split $line] 0]
    if {$kind eq "stop"} {
        error "no reference was written: $line"
    }
    if {$kind in $open_kinds} {
        lappend open_findings $line
    }
}
set golden_x [dict get $options -golden_x]
if {$golden_x ni {free dont_care}} {
    error "golden_x is free or dont_care, not $golden_x"
}
if {[llength $open_findings] > 0} {
    puts "equivalence: golden_x $golden_x, with [llength $open_findings] findings of the reference:"
    foreach line $open_findings {
        puts "  $line"
    }
}

# ----------------------------------------------------------------------------
# Netlist copy without the removed ports
# ----------------------------------------------------------------------------

# A removed port stays as an internal wire, so its drivers and loads stay valid
set netlist [read_file [dict get $options -netlist]]
set pattern {^module\s+(\S+)\s*\(([^;]*)\);}
if {![regexp -indices -lineanchor $pattern $netlist header top_range ports_range]} {
    error "no module header in [dict get $options -netlist]"
}
set netlist_top [string range $netlist {*}$top_range]
if {$netlist_top ne $top} {
    error "netlist top is $netlist_top, not $top"
}
set ports    [lmap port [split [string range $netlist {*}$ports_range] ,] {string trim $port}]
set preamble [string range $netlist 0 [expr {[lindex $header 0] - 1}]]
set body     [string range $netlist [expr {[lindex $header 1] + 1}] end]

foreach port [dict get $options -remove_ports] {
    if {$port ni $ports} {
        error "netlist has no port $port"
    }
    if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $port]} {
        error "port $port is not a plain name"
    }
    set ports [lsearch -all -inline -not -exact $ports $port]
    set pattern [string cat {^(\s*)output(\s+\[\d+:\d+\])?\s+} $port {;$}]
    if {[regsub -line $pattern $body [string cat {\1wire\2 } $port {;}] body] != 1} {
        error "no single output declaration of $port"
    }
}

set header "module $top ([join $ports ",\n    "]);"
write_file [file join $input_dir net.v] "$preamble$header$body"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

set constants [lmap pair [dict get $options -constants] {
    lassign [split $pair =] name value
    string cat "$name: $value"
}]
set libraries [lmap library [dict get $options -libraries] {real_path $library}]

set hints [real_path [dict get $options -hints]]

# With several clocks the rule on pulses must be off: glitches on clocks and
# resets and the crossings between clocks then go unchecked here
set control_rule [expr {[llength $clocks] > 1 ? "off" : "on"}]

set job {}
lappend job {input_paths:}
lappend job {  - ['in/ref.v', 'in/ref.v.boxes']}
lappend job {  - ['in/net.v', 'in/ref.v.boxes']}
lappend job "verilog_design1_top: '$top'"
lappend job "verilog_design2_top: '$top'"
lappend job "liberty_files: [quoted $libraries]"
lappend job {mode: replace}
lappend job "golden_x: $golden_x"
lappend job {coarse_cells: true}
lappend job "clock: [quoted $clocks]"
lappend job "control_rule: $control_rule"
lappend job "constants: {[join $constants {, }]}"
lappend job "hints: [quoted [list $hints]]"
lappend job "threads: [dict get $options -threads]"
lappend job "budget_wall_s: [dict get $options -budget]"
lappend job {report_json: 'report.json'}
lappend job {log_file: 'checker.log'}
write_file [file join $work_dir job.yaml] "[join $job \n]\n"
