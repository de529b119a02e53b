# ============================================================================
# corridor.tcl: corridor kept free of cells but the outer port buffers
# ============================================================================

# A cell in the corridor that joins a pin channel must cross a bank, which
# has no routing resource on Metal2 to Metal4, so global routing overflows.
# The corridor is soft during global placement, made hard once the ports
# have their buffers, and cleared after each legalisation of the cells that
# were put into the strip left open for those buffers.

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

proc harden_corridor {} {
  set block [ord::get_db_block]
  lassign [corridor_box] x_low y_low x_high y_high
  set x_high [expr {$x_high - round($::port_strip * [$block getDbUnitsPerMicron])}]
  odb::dbBlockage_create $block $x_low $y_low $x_high $y_high
  puts "Corridor: hard blockage from y = [expr {$y_low / 1000.0}] to [expr {$y_high / 1000.0}] um"
}

proc on_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match $::outer_port_pattern [$bterm getName]]} { return 1 }
    }
  }
  return 0
}

# Each cell goes to the side where most of the pins that it drives are: the
# pin channel beyond the bank to the south or north, or the logic region.
proc clear_corridor {} {
  set block [ord::get_db_block]
  lassign [corridor_box] x_low y_low x_high y_high
  set halo  [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
  set south_top    0
  set north_bottom 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    set box [$inst getBBox]
    if {[$box yMax] == $y_low} { set south_top [expr {[$box yMin] - $halo}] }
    if {[$box yMin] == $y_high} { set north_bottom [expr {[$box yMax] + $halo}] }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    if {$x < $x_low || $y < $y_low || $y >= $y_high || [on_port $inst]} continue
    set side(south) 0
    set side(north) 0
    set side(west)  0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set box [$other getBBox]
        set other_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$other_y < $y_low} {
          incr side(south)
        } elseif {$other_y >= $y_high} {
          incr side(north)
        } else {
          incr side(west)
        }
      }
    }
    set best west
    foreach name {south north} { if {$side($name) > $side($best)} { set best $name } }
    switch $best {
      south { $inst setLocation $x [expr {$south_top - [$master getHeight]}] }
      north { $inst setLocation $x $north_bottom }
      west  { $inst setLocation [expr {$x_low - $halo - [$master getWidth]}] $y }
    }
    incr moved
  }
  puts "Corridor: $moved cells moved out"
  if {$moved > 0} { detailed_placement }
}
