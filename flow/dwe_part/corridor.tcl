# ============================================================================
# corridor.tcl: corridor clear of all but the outer port buffers
# ============================================================================

# A cell in the corridor that joins a pin channel must cross a bank, which
# has no routing resource on Metal2 to Metal4, so global routing overflows.
# The corridor is a soft blockage, which keeps logic out of it during global
# placement, and repair buffers that serve a pin channel are moved there.

proc corridor_box {} {
  set block   [ord::get_db_block]
  set bottoms {}
  set tops    {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    lappend bottoms [[$inst getBBox] yMin]
    lappend tops    [[$inst getBBox] yMax]
    set x_edge      [[$inst getBBox] xMin]
  }
  set bottoms [lsort -integer $bottoms]
  set tops    [lsort -integer $tops]
  return [list $x_edge [lindex $tops 1] [[$block getCoreArea] xMax] [lindex $bottoms 2]]
}

# Global placement treats the soft blockage as a density target, so it can
# leave some cells in the corridor. They go to the logic region's edge.
proc evict_corridor {} {
  set block [ord::get_db_block]
  lassign [corridor_box] x_low y_low x_high y_high
  set halo  [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    if {$x < $x_low || $y < $y_low || $y >= $y_high} continue
    $inst setLocation [expr {$x_low - $halo - [$master getWidth]}] $y
    incr moved
  }
  puts "Corridor: $moved cells moved to the logic region"
}

# A port's own buffers stay where they are, and so does a cell that a hold
# delay cell or buffer on the port's net drives. Hold repair can put delay
# cells between an outer port and its input buffer, and the buffer, moved to
# its loads' pin channel, would then leave the delay cells' net across a bank.
proc on_port {inst {depth 0}} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match $::outer_port_pattern [$bterm getName]]} { return 1 }
    }
    if {$depth >= 4 || ![$iterm isInputSignal]} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      if {[regexp {^sg13g2_(buf|dlygate|dlyb)} [[$source getMaster] getName]] && [on_port $source [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# A cell east of the logic region goes where its drivers and loads east of
# the logic region are: the pin channel beyond the bank to the south or north,
# or the corridor band at the logic region's edge. A cell whose drivers and
# loads lie on different sides goes to the logic region's edge at its own
# height, so that its nets pass round the bank. Chains of buffers move one
# cell a round, so the rounds repeat until nothing moves.
proc clear_corridor {} {
  set block [ord::get_db_block]
  lassign [corridor_box] x_low y_low x_high y_high
  set halo  [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    set box [$inst getBBox]
    if {[$box yMax] == $y_low} { set south_top [expr {[$box yMin] - $halo}] }
    if {[$box yMin] == $y_high} { set north_bottom [expr {[$box yMax] + $halo}] }
  }
  set total 0
  for {set round 0} {$round < 8} {incr round} {
    set moved 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [$inst isFixed] || [on_port $inst]} continue
      lassign [$inst getLocation] x y
      if {$x < $x_low} continue
      set here [expr {$y < $y_low ? "south" : ($y >= $y_high ? "north" : "corridor")}]
      array set side {south 0 north 0 corridor 0}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst || ($output ? ![$other isInputSignal] : ![$other isOutputSignal])} continue
          set box [$other getBBox]
          if {[$box xMax] < $x_low} continue
          set other_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr side([expr {$other_y < $y_low ? "south" : ($other_y >= $y_high ? "north" : "corridor")}])
        }
        if {[llength [$net getBTerms]] > 0} { incr side(corridor) }
      }
      set used [lmap name {south north corridor} { if {$side($name) == 0} continue; set name }]
      if {[llength $used] > 1} {
        $inst setLocation [expr {$x_low - $halo - [$master getWidth]}] $y
      } else {
        if {![llength $used] || $used eq $here} continue
        switch $used {
          south    { $inst setLocation $x [expr {$south_top - [$master getHeight]}] }
          north    { $inst setLocation $x $north_bottom }
          corridor { $inst setLocation [expr {$x_low - $halo - [$master getWidth]}] [expr {($y_low + $y_high) / 2}] }
        }
      }
      incr moved
    }
    incr total $moved
    if {$moved == 0} break
  }
  puts "Corridor: $total cells moved"
  return $total
}
proc legalize {} {
  clear_corridor
  detailed_placement
  if {[clear_corridor] > 0} { detailed_placement }
}
