# ----------------------------------------------------------------------------
# views.sdc
# Functional constraints for the block's timing models
# ----------------------------------------------------------------------------

# The functional clocks, derates, mode and budgets, less the set_driving_cell
# line. A model must not hold the drivers of its inputs: at the clock port that
# delay would enter every arc, and the chip's own timing counts its real drivers.
set functional_sdc [file join [file dirname [info script]] func.sdc]
set channel [open $functional_sdc]
set functional_text [read $channel]
close $channel

set driver_count [regsub -all -line {^set_driving_cell .*$} $functional_text {} functional_text]
if {$driver_count != 1} {
    error "views.sdc: $driver_count set_driving_cell lines in $functional_sdc, one expected"
}
eval $functional_text
