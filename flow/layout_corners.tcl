# ----------------------------------------------------------------------------
# layout_corners.tcl
# Loaders and helpers of the stages after placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_common.tcl]

# Setup is judged at SS and hold at both corners, so every stage from the
# clock tree on holds the slow and the fast libraries in one session.
set corners {slow fast}

proc load_stage_corners {file_name} {
  define_corners {*}$::corners
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_db [file join $::results_dir $file_name]
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  if {[info exists ::env(DONT_USE_CELLS)]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
}

# Worst setup and hold slack, and total negative slack, at each corner
proc report_corners {stage} {
  foreach corner $::corners {
    foreach {check kind} {max setup min hold} {
      set path [lindex [find_timing_paths -path_delay $check -corner $corner -sort_by_slack] 0]
      set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
      puts "$stage: $corner $kind worst slack $slack ps"
    }
  }

  # The timer returns seconds
  foreach {check kind} {max setup min hold} {
    set tns [expr {1e12 * [sta::total_negative_slack_cmd $check]}]
    puts [format "%s: %s tns %.1f ps" $stage $kind $tns]
  }
}

# ----------------------------------------------------------------------------
# Macro pin access
# ----------------------------------------------------------------------------

# The macro pins end 0.1 um short of the macro's M4 obstruction. A V4 dropped
# onto a pin stretches its M4 end into that gap and breaks end-of-line spacing,
# so V4 is kept off the pins while routing and the pins are entered on M4.
proc add_macro_pin_keepouts {} {
  set block [ord::get_db_block]
  set cut   [[ord::get_db_tech] findLayer V4]
  set reach_x [to_dbu 0.060]
  set reach_y [to_dbu 0.012]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$term getBBox]
      lappend keepouts [odb::dbObstruction_create $block $cut \
        [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
        [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
    }
  }
  return $keepouts
}

# The keepouts only steer the router: they leave the database before it is written
proc remove_macro_pin_keepouts {keepouts} {
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
}

# Decap first, then plain fill, in both threshold flavours
set fill_cells {
  DECAPx10_ASAP7_75t_L  DECAPx6_ASAP7_75t_L  DECAPx4_ASAP7_75t_L  DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L   FILLER_ASAP7_75t_L   FILLERxp5_ASAP7_75t_L
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL
  DECAPx1_ASAP7_75t_SL  FILLER_ASAP7_75t_SL  FILLERxp5_ASAP7_75t_SL
}
