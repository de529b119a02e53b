# ============================================================================
# buffer_tree.tcl: planned buffer trees for high-fanout ports
# ============================================================================

# Left to fanout repair, the reset and scan enable became chains of
# single-drive buffers, with slews near 0.8 and 1.6 ns. Instead each level
# cuts its sinks by location into clusters no larger than the fanout limit,
# like the leaf level of a clock tree, and drives every cluster from one
# buffer at its centre.

proc sink_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $pin $x $y]
}

# Recursive bisection across the wider span, with the counts split in
# proportion, so that every cluster ends up with at most the fanout limit.
proc split_sinks {sinks groups} {
  if {$groups <= 1} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $sinks]
  set low_groups [expr {$groups / 2}]
  set count [expr {int(round(double([llength $sinks]) * $low_groups / $groups))}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$count - 1}]] $low_groups] \
                 [split_sinks [lrange $sorted $count end] [expr {$groups - $low_groups}]]]
}

# The buffers are named after the tree (NAME_tree_LEVEL, NAME_root), so that
# later stages find them by query.
proc build_buffer_tree {name port fanout cells} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set title [string totitle [string map {_ " "} $name]]

  # ---- buffers of global placement -----------------------------------------
  # Timing-driven placement has already buffered the port for fanout. Those
  # buffers are removed by name, so that the tree starts from the sinks.
  set found {}
  set nets  [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      lappend found [$inst getName]
      lappend nets [[$inst findITerm X] getNet]
    }
  }
  if {[llength $found]} { remove_buffers {*}$found }
  puts "$title tree: [llength $found] buffers of global placement removed"

  # ---- levels from the leaves up -------------------------------------------
  set level 0
  while 1 {
    set net   [get_nets [[[$block findBTerm $port] getNet] getName]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set sinks [lmap pin $loads { sink_location $pin }]
    set groups [expr {([llength $sinks] + $fanout - 1) / $fanout}]
    set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
    set buffer [expr {$groups == 1 ? "${name}_root" : "${name}_tree_$level"}]
    foreach cluster [split_sinks $sinks $groups] {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $cluster { lindex $sink 1 }]] / [llength $cluster])}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $cluster { lindex $sink 2 }]] / [llength $cluster])}]
      insert_buffer -buffer_cell $cell -load_pins [lmap sink $cluster { lindex $sink 0 }] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $buffer -net_name ${buffer}_net
    }
    puts "$title tree: level $level, [llength $sinks] sinks in $groups clusters on $cell"
    incr level
    if {$groups == 1} break
  }
}
