# ----------------------------------------------------------------------------
# write_netlist.tcl
# Verilog netlist of the scan-stitched design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_common.tcl]

load_libraries
read_db [file join $results_dir 4_2_scan.odb]

# Taps carry no logic and have no timing view
write_verilog -remove_cells $::env(TAP_CELL_NAME) [file join $results_dir 4_2_scan.v]
