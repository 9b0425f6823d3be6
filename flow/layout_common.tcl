# ----------------------------------------------------------------------------
# layout_common.tcl
# Settings and loaders shared by the layout stages
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_settings.tcl]

set results_dir $::env(RESULTS_DIR)
file mkdir $results_dir

set thread_count 4
if {[info exists ::env(NUM_CORES)]} {
  set thread_count $::env(NUM_CORES)
}
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Loaders
# ----------------------------------------------------------------------------

proc load_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc load_stage {file_name} {
  load_libraries
  read_db [file join $::results_dir $file_name]
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  if {[info exists ::env(DONT_USE_CELLS)]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
}

# Stops the stage on an unconstrained endpoint, an unclocked register, a port
# without a delay or a combinational loop
proc check_constraints {stage} {
  set report [file join $::results_dir ${stage}_check_setup.rpt]
  check_setup -verbose > $report
  if {[file size $report] > 0} {
    error "constraint gaps at $stage, see $report"
  }
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc to_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}
