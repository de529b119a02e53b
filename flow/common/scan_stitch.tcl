# ============================================================================
# scan_stitch.tcl: scan chains stitched by placed location
# ============================================================================

# Scan flops are found by their scan data pin. The clock gates, which share
# the enable pin name, have none and stay out of the chains.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set stripe [expr {round($scan_stripe * $dbu)}]

proc find_iterm {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} { return $iterm }
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan port $name not found" }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] ne $name} {
    if {$net ne "NULL"} { $bterm disconnect }
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    $bterm connect $net
  }
  return $net
}

# ---- collect flops in serpentine order -------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[find_iterm $inst $scan_data_pin] eq ""} continue
  lassign [$inst getLocation] x y
  set band [expr {$y / $stripe}]
  set x [expr {$band % 2 ? -$x : $x}]
  lappend flops [list $band $x $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < $scan_chains} { error "only $count scan flops found" }

# ---- scan enable -----------------------------------------------------------
set enable [port_net $block $scan_enable]
foreach entry $flops {
  set iterm [find_iterm [lindex $entry 2] $scan_enable_pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $enable
}

# ---- chains ----------------------------------------------------------------
# Outputs that the RTL tied low leave their tie net here. A tie cell that
# then drives nothing is removed with its net.
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
  set previous [port_net $block [format $scan_in_pattern $chain]]
  foreach entry [lrange $flops $first $last] {
    set inst [lindex $entry 2]
    set data [find_iterm $inst $scan_data_pin]
    if {[$data getNet] ne "NULL"} { $data disconnect }
    $data connect $previous
    set output [find_iterm $inst $scan_output_pin]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  set bterm [$block findBTerm [format $scan_out_pattern $chain]]
  set tied [$bterm getNet]
  if {$tied ne "NULL"} { $bterm disconnect }
  $bterm connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  lappend lengths [expr {$last - $first + 1}]
}
puts "Scan: $count flops in $scan_chains chains of [join $lengths {, }]"
