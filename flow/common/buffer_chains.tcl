# ============================================================================
# buffer_chains.tcl: longest series run of repair buffers
# ============================================================================

# repair_timing can repeat one buffering move on a driver without gain and
# keep the result, which strings a long run of buffers in front of one load
# (release 1.3 top, 43 in series at the clock tree stage). A stage that
# leaves a run longer than buffer_chain_limit stops here. Clock nets and the
# H-tree's own cells are left out.
set buffer_chain_limit 8

proc is_chain_cell {inst} {
  if {$inst eq "NULL" || [$inst isDoNotTouch]} { return 0 }
  return [regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]]
}

proc single_load {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} { return NULL }
    set loads [lmap load [$net getITerms] { if {![$load isInputSignal]} continue; set load }]
    if {[llength $loads] != 1} { return NULL }
    return [[lindex $loads 0] getInst]
  }
  return NULL
}

proc check_buffer_chains {stage} {
  set next [dict create]
  set has_previous [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_chain_cell $inst]} continue
    set load [single_load $inst]
    if {![is_chain_cell $load]} continue
    dict set next [$inst getName] $load
    dict set has_previous [$load getName] 1
  }

  set longest {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_chain_cell $inst] || [dict exists $has_previous [$inst getName]]} continue
    set run [list [$inst getName]]
    while {[dict exists $next [lindex $run end]]} {
      lappend run [[dict get $next [lindex $run end]] getName]
    }
    if {[llength $run] > [llength $longest]} { set longest $run }
  }

  set count [llength $longest]
  puts [format "%s: longest series run of buffers, inverters and delay cells %d (limit %d), from %s to %s" \
          $stage $count $::buffer_chain_limit [lindex $longest 0] [lindex $longest end]]
  if {$count > $::buffer_chain_limit} {
    error "$stage: $count buffers in series from [lindex $longest 0] to [lindex $longest end], above the limit of $::buffer_chain_limit"
  }
}
