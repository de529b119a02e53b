# ============================================================================
# corner_timing.tcl: extracted parasitics and slack by corner
# ============================================================================

# ---- corner SPEF files -------------------------------------------------------
# Each corner's SPEF is the nominal one with its capacitance unit scaled by
# the corner's factor (capacitance_factor). Sign-off's files differ from these
# in that line alone, and their nets are the same.
proc write_corner_spefs {nominal prefix corners} {
  set file [open $nominal]
  set text [read $file]
  close $file
  foreach corner $corners {
    set factor [dict get $::capacitance_factor $corner]
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" scaled]} {
      error "$nominal: no line *C_UNIT 1 PF"
    }
    set file [open ${prefix}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
}

# ---- session of one corner ----------------------------------------------------
# Sign-off's order: the SPEF read before and after the SDC, clocks propagated,
# on-chip variation, and recovery, removal and gating checks. The port budgets
# ask for clock arrivals, after which the timer keeps each net's reduced
# model, so the SPEF is read again. The libraries are read by the caller.
proc read_corner_session {odb spef sdc} {
  read_db $odb
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $spef
}

# ---- slack of one corner -----------------------------------------------------
# A final stage times each corner in a session of its own, because the port
# budgets take their reference register at each loaded corner, and with both
# loaded one register served both (hold at fast 2 ps from sign-off's on the
# 1.3 top).
proc time_corner {build corner sdc} {
  read_corner_session $build/6_final.odb $build/6_final_$corner.spef $sdc
  set side [dict get {slow max fast min} $corner]
  set report [dict get {slow final_setup.rpt fast final_hold.rpt} $corner]
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -digits 3 \
    > $build/reports/$report
  set figures [open $build/reports/final_$corner.txt w]
  foreach {check side} {setup max hold min} {
    puts $figures [format "%s %.6f %.6f" $check [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
                     [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
  close $figures
}

# ---- slack of both corners ---------------------------------------------------
# Runs the calling stage script again once for each corner, with FINAL_CORNER
# set, and returns the figures as slack(corner,check) {worst total}.
proc time_corners {script reports threads} {
  foreach corner {slow fast} {
    set ::env(FINAL_CORNER) $corner
    exec [info nameofexecutable] -no_init -no_splash -threads $threads -exit $script \
      > $reports/final_$corner.log 2>@1
    set file [open $reports/final_$corner.txt]
    foreach {check worst total} [read $file] { dict set slack $corner $check [list $worst $total] }
    close $file
  }
  unset ::env(FINAL_CORNER)
  return $slack
}
