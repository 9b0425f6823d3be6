# ----------------------------------------------------------------------------
# func.sdc
# Functional mode constraints of waveney_pcs
# ----------------------------------------------------------------------------

# Times in ps, capacitance in fF (ASAP7 libraries)

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 909   [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Ideal clocks until the tree is built; the flow sources this file again after it
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The deskew macro has a typical view only, so it carries twice the derate
set typical_only [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shift off, so clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# core_clk: lane inputs
# ----------------------------------------------------------------------------

set lane_inputs [get_ports {lane_data[*] lane_valid[*]}]
set_input_delay {*}$core_outside -max 360 $lane_inputs
set_input_delay {*}$core_outside -min 0   $lane_inputs

# ----------------------------------------------------------------------------
# core_clk: block interface
# ----------------------------------------------------------------------------

set block_inputs  [get_ports {blk*_ready}]
set block_outputs [get_ports {blk*_data[*] blk*_valid[*] blk*_port[*]}]
set_input_delay  {*}$core_outside -max 410 $block_inputs
set_input_delay  {*}$core_outside -min 0   $block_inputs
set_output_delay {*}$core_outside -max 410 $block_outputs
set_output_delay {*}$core_outside -min 0   $block_outputs

# ----------------------------------------------------------------------------
# ring_clk: register ring
# ----------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay  {*}$ring_outside -max 5000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Pins of the ring_clk registers, by name
set ring_data_pins  [dict create]
set ring_clock_pins [dict create]
foreach pin [all_registers -clock ring_clk -data_pins] {
    dict set ring_data_pins [get_full_name $pin] 1
}
foreach pin [all_registers -clock ring_clk -clock_pins] {
    dict set ring_clock_pins [get_full_name $pin] 1
}

proc reaches_any {pins names} {
    foreach pin $pins {
        if {[dict exists $names [get_full_name $pin]]} {
            return 1
        }
    }
    return 0
}

# Each scan port is timed on the clock of the chain that the layout stitches
# to it, found from the registers it reaches. Unstitched ports count as core_clk.
set scan_inputs  [dict create core {} ring {}]
set scan_outputs [dict create core {} ring {}]
foreach port [get_ports {scan_in[*]}] {
    set ring [reaches_any [get_fanout -from $port -endpoints_only -flat] $ring_data_pins]
    dict lappend scan_inputs [expr {$ring ? "ring" : "core"}] $port
}
foreach port [get_ports {scan_out[*]}] {
    set ring [reaches_any [get_fanin -to $port -startpoints_only -flat] $ring_clock_pins]
    dict lappend scan_outputs [expr {$ring ? "ring" : "core"}] $port
}

foreach domain {core ring} {
    set outside [set ${domain}_outside]
    set inputs  [dict get $scan_inputs $domain]
    set outputs [dict get $scan_outputs $domain]
    if {[llength $inputs]} {
        set_input_delay  {*}$outside -max 300 $inputs
        set_input_delay  {*}$outside -min 0   $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max 300 $outputs
        set_output_delay {*}$outside -min 0   $outputs
    }
}

# ----------------------------------------------------------------------------
# Crossings and asynchronous resets
# ----------------------------------------------------------------------------

# The crossing endpoints are found from the ring_clk registers, so that they
# follow the netlist's names: the first stages of the toggle and reset-level
# synchronizers, and the registers that take the held request and reply.
set ring_to_core {}
foreach pin [get_fanout -from [all_registers -clock ring_clk -output_pins] -endpoints_only -flat] {
    if {[$pin is_top_level_port] || [dict exists $ring_data_pins [get_full_name $pin]]} continue
    lappend ring_to_core $pin
}

set core_to_ring {}
foreach pin [all_registers -clock ring_clk -data_pins] {
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {![$start is_top_level_port] && ![dict exists $ring_clock_pins [get_full_name $start]]} {
            lappend core_to_ring $pin
            break
        }
    }
}

if {![llength $ring_to_core] || ![llength $core_to_ring]} {
    error "func.sdc: no register crossing found between core_clk and ring_clk"
}

set crossing_bound 909

# Ring to core: the request toggle is qualified by two more core_clk flops,
# so held data that arrives within one core_clk period is stable when taken.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core

# Ring to core: no hold check across the asynchronous crossing
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core

# Core to ring: the acknowledge toggle and core-in-reset level are synchronized,
# and reply data is held until the ring has seen the toggle two ring_clk flops later.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_ring

# Core to ring: no hold check across the asynchronous crossing
set_false_path -hold -from [get_clocks core_clk] -to $core_to_ring

# Each reset gets a launch on its own clock only so that its path is timed;
# the bound below replaces that clock's period, and no tree latency counts
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# Asynchronous resets enter their own two-flop synchronizers; one core_clk
# period keeps the port-to-synchronizer wire short.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]

# Asynchronous resets: no hold check at their synchronizers
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
