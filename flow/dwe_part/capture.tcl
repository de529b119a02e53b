# ============================================================================
# capture.tcl: read-data registers beside their SRAM pins
# ============================================================================

# Clock to DOUT takes 7 of the 8.51 ns at the slow corner, so each register
# that captures read data is moved from its global place to the pin channel
# under its DOUT pin. Legalisation then puts each on the nearest free site.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($macro_halo * $dbu)}]

# ---- read-data registers ---------------------------------------------------
set moved 0
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne $sram_master} continue
  set box [$bank getBBox]
  foreach iterm [$bank getITerms] {
    if {![string match $capture_pin_pattern [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pins_low [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2}]
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {$inst eq $bank || ![$sink isInputSignal]} continue
      if {![[$inst getMaster] isSequential]} continue
      set height [[$inst getMaster] getHeight]
      set y [expr {$pins_low ? [$box yMin] - $halo - $height : [$box yMax] + $halo}]
      $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $y
      incr moved
    }
  }
}
puts "Capture registers: $moved moved beside their DOUT pins"
if {$moved == 0} { error "no read-data capture register found" }
