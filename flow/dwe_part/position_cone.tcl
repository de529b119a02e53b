# ============================================================================
# position_cone.tcl: no hold or delay cell behind the tied input
# ============================================================================

# The top ties position in each copy, so its cone never switches and has no
# hold window. A stage that leaves a hold buffer or a delay cell in that cone
# stops here, because the cell costs setup slack and serves no function.
proc is_hold_cell {inst} {
  if {[regexp {^sg13g2_(dlygate|dlyb)} [[$inst getMaster] getName]]} { return 1 }
  return [regexp {^(hold|eco_hold)} [$inst getName]]
}

proc check_position_cone {stage} {
  set block [ord::get_db_block]
  set port [$block findBTerm position]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "$stage: port position or its net not found"
  }

  # walk forward through combinational cells up to registers and macros
  set seen [dict create]
  set nets [list [$port getNet]]
  set found {}
  set cells 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      incr cells
      if {[is_hold_cell $inst]} { lappend found "[$inst getName] ([$master getName])" }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }

  puts [format "%s: fan-out cone of position, %d combinational cells, %d hold or delay cells" \
          $stage $cells [llength $found]]
  if {$cells == 0} {
    error "$stage: the fan-out cone of position holds no cell"
  }
  if {[llength $found]} {
    error "$stage: hold or delay cells in the fan-out cone of position: [join $found {, }]"
  }
}
