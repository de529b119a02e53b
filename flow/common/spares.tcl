# ============================================================================
# spares.tcl: spare cell groups spread over the logic
# ============================================================================

# Groups go where logic sits, which is found from the placed cells, so the
# script needs no coordinates of either level. It expects spare_reach (um),
# the distance from a logic cell to the farthest cell of its group, a little
# short of the reach that the spare check allows, because later repairs add
# and move cells.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]
set reach [expr {round($spare_reach * $dbu)}]

# ---- group contents ----------------------------------------------------------
set spare_roles {}
set group_file [open flow/common/spare_group.txt]
foreach line [split [read $group_file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line role master
  if {[$db findMaster $master] eq "NULL"} { error "spares: no master $master" }
  lappend spare_roles $role $master
}
close $group_file
set tie_roles [lsearch -all -inline -glob [dict keys $spare_roles] tie*]
set tie_master [dict get $spare_roles [lindex $tie_roles 0]]
foreach mterm [[$db findMaster $tie_master] getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} { set tie_pin [$mterm getName] }
}

# A group stands in three rows, and its farthest cell is up to half the
# widest row and one row off its site on either turned axis. Its cells stand
# two sites apart, which is the padding that legalization keeps.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set widths {0 0 0}
foreach {role master} $spare_roles {
  set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
  lset widths $row [expr {[lindex $widths $row] + [[$db findMaster $master] getWidth] + $gap}]
}
set group_half [expr {[tcl::mathfunc::max {*}$widths] / 2 + $row_height}]

# ---- logic cells ---------------------------------------------------------------
# Every placed standard cell counts, but for fill, decap, antenna and tie
# cells and the spares themselves.
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  if {[string match spare_* [$inst getName]]} { return 0 }
  return [expr {![regexp {^sg13g2_(fill|decap|antenna|tiehi|tielo)} [$master getName]]}]
}

# The level's own legalization, which keeps its corridor clear where it has one
proc legalize_level {} {
  if {[llength [info procs ::legalize]]} { ::legalize } else { detailed_placement }
}

# A later run follows repairs, whose buffers can stand over a macro until
# they are legalized and then end up as far as 440 um away, so the level is
# legalized before the groups are planned. Groups in place are held, because
# legalization scattered the cells of crowded groups by up to 110 um.
set repair_run 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  $inst setPlacementStatus FIRM
  set repair_run 1
}
if {$repair_run} { legalize_level }

set cells {}
foreach inst [$block getInsts] {
  if {![is_logic $inst]} continue
  set box [$inst getBBox]
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $cells]} { error "spares: no placed logic cells" }

# ---- sites on a diamond lattice -------------------------------------------------
# A group serves a diamond of Manhattan radius reach, less its own size,
# around its site. Diamonds tile the plane as squares do after a turn of 45
# degrees (u = x + y, v = x - y), so each cell is filed under its turned
# square. The point that is nearest to all cells of a square is the centre of
# their turned bounding box, and the group goes to the logic cell nearest
# that point, so that it stays on free rows. A square whose cells lie around
# a macro can leave some of them out of reach of that cell, and those then
# get groups of their own.
# A site is kept as the extremes of its cells on the turned axes, where the
# Manhattan distance to the farthest cell of a group is the largest offset.
# A new site spans the group that will stand there, and a placed group has
# all its cells, so the distance is the one that the spare check measures.
proc point_site {x y} {
  set half $::group_half
  list [expr {$x + $y - $half}] [expr {$x + $y + $half}] [expr {$x - $y - $half}] [expr {$x - $y + $half}]
}

proc nearest_site {x y sites} {
  set u [expr {$x + $y}]
  set v [expr {$x - $y}]
  set best ""
  foreach site $sites {
    lassign $site u_low u_high v_low v_high
    set distance [expr {max($u_high - $u, $u - $u_low, $v_high - $v, $v - $v_low)}]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  return $best
}

# Cells out of reach get groups one at a time, each at the cell that brings
# the most of the others into reach.
proc top_up {cells reach sites} {
  set left [lmap cell $cells {
    if {[nearest_site {*}$cell $sites] <= $reach} continue
    set cell
  }]
  while {[llength $left]} {
    set best_count 0
    foreach cell $left {
      set count [llength [lmap other $left {
        if {[nearest_site {*}$other [list [point_site {*}$cell]]] > $reach} continue
        set other
      }]]
      if {$count > $best_count} {
        set best $cell
        set best_count $count
      }
    }
    lappend sites [point_site {*}$best]
    set left [lmap cell $left {
      if {[nearest_site {*}$cell [list [point_site {*}$best]]] <= $reach} continue
      set cell
    }]
  }
  return $sites
}

proc lattice_sites {cells reach tile shift_u shift_v} {
  set tiles [dict create]
  foreach cell $cells {
    lassign $cell x y
    set i [expr {round(($x + $y - $shift_u) / (2.0 * $tile))}]
    set j [expr {round(($x - $y - $shift_v) / (2.0 * $tile))}]
    dict lappend tiles [list $i $j] $cell
  }
  set sites {}
  foreach key [lsort [dict keys $tiles]] {
    set members [dict get $tiles $key]
    set us [lmap cell $members { expr {[lindex $cell 0] + [lindex $cell 1]} }]
    set vs [lmap cell $members { expr {[lindex $cell 0] - [lindex $cell 1]} }]
    set centre_u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2.0}]
    set centre_v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2.0}]
    set point_x [expr {($centre_u + $centre_v) / 2.0}]
    set point_y [expr {($centre_u - $centre_v) / 2.0}]
    set best ""
    foreach cell $members {
      lassign $cell x y
      set distance [expr {abs($x - $point_x) + abs($y - $point_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $cell
        set best_distance $distance
      }
    }
    lappend sites [point_site {*}$best]
  }
  return [top_up $cells $reach $sites]
}

# ---- groups already placed -----------------------------------------------------
# A later stage runs the script again after its repairs, and then only the
# cells that those repairs placed out of reach get new groups.
set placed [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> number]} continue
  set box [$inst getBBox]
  dict lappend placed [scan $number %d] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                              [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set existing {}
dict for {number centres} $placed {
  set us [lmap centre $centres { expr {[lindex $centre 0] + [lindex $centre 1]} }]
  set vs [lmap centre $centres { expr {[lindex $centre 0] - [lindex $centre 1]} }]
  lappend existing [list [tcl::mathfunc::min {*}$us] [tcl::mathfunc::max {*}$us] \
                         [tcl::mathfunc::min {*}$vs] [tcl::mathfunc::max {*}$vs]]
}
set first_group [expr {[dict size $placed] ? [tcl::mathfunc::max {*}[dict keys $placed]] + 1 : 0}]

# The lattice is shifted in quarter steps of its pitch along both turned
# axes, and the shift that needs the fewest groups is kept. A group stands
# at a logic cell a few microns off its diamond's centre, which puts the
# diamond's far corners out of reach and once cost a quarter of the groups
# in added ones, so diamonds 4 um smaller are tried as well.
if {[llength $existing]} {
  set sites [lrange [top_up $cells $reach $existing] [llength $existing] end]
} else {
  set sites {}
  foreach shrink {0 4} {
    set tile [expr {$reach - $group_half - round($shrink * $dbu)}]
    foreach step_u {0 1 2 3} {
      foreach step_v {0 1 2 3} {
        set trial [lattice_sites $cells $reach $tile [expr {$step_u * $tile / 2}] [expr {$step_v * $tile / 2}]]
        if {![llength $sites] || [llength $trial] < [llength $sites]} { set sites $trial }
      }
    }
  }
}
# A site whose every cell is also within reach of another site is dropped,
# as when the lattice cuts a channel's few cells in two.
set counts [lmap cell $cells {
  llength [lmap site $sites { if {[nearest_site {*}$cell [list $site]] > $reach} continue; set site }]
}]
set kept {}
foreach site $sites {
  set served [lsearch -all -exact [lmap cell $cells { expr {[nearest_site {*}$cell [list $site]] <= $reach} }] 1]
  if {[llength $served] && [llength [lmap index $served { if {[lindex $counts $index] > 1} continue; set index }]]} {
    lappend kept $site
    continue
  }
  foreach index $served { lset counts $index [expr {[lindex $counts $index] - 1}] }
}
set sites $kept

puts "spares: [llength $cells] logic cells, [llength $existing] groups in place,\
      [llength $sites] added to reach every cell within $spare_reach um"

# ---- groups ------------------------------------------------------------------------
# Every input, the flop's clock and clear included, is tied low. The spares
# then draw no clock power and stay out of the clock tree, and none can be
# taken as the mean-arrival register of the port budgets. A group has three
# tie cells, and the inputs of each cell go to different ones in turn: where
# two pins of one cell shared a tie net, the router joined them through a pin
# shape, which the extraction reads as an open.
proc overlaps {x_low y_low x_high y_high boxes} {
  foreach box $boxes {
    lassign $box other_x_low other_y_low other_x_high other_y_high
    if {$x_low < $other_x_high && $other_x_low < $x_high && $y_low < $other_y_high && $other_y_low < $y_high} {
      return 1
    }
  }
  return 0
}

# Rows, blockages and fixed cells
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set taken {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The cells of a group stand in three rows centred on the site. Where those
# rows are free the group is put on legal sites and held from then on, and
# legalization moves the logic aside. Left to legalization, the cells of a
# group spread over 20 to 50 um and took that much of the reach.
set group $first_group
set held {}
foreach site $sites {
  lassign $site u_low u_high v_low v_high
  set site_x [expr {($u_low + $u_high + $v_low + $v_high) / 4}]
  set site_y [expr {($u_low + $u_high - $v_low - $v_high) / 4}]
  set name  [format spare_%03d $group]
  set lows  {}
  set rows  {{} {} {}}
  set widths {0 0 0}
  foreach {role master} $spare_roles {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$role]
    set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset rows $row [concat [lindex $rows $row] $inst]
    lset widths $row [expr {[lindex $widths $row] + [[$inst getMaster] getWidth] + $gap}]
    if {$role in $tie_roles} {
      set low [odb::dbNet_create $block ${name}_low_[string range $role 4 end]]
      [$inst findITerm $tie_pin] connect $low
      lappend lows $low
    }
  }
  foreach {role master} $spare_roles {
    if {$role in $tie_roles} continue
    set pin 0
    foreach iterm [[$block findInst ${name}_$role] getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm connect [lindex $lows [expr {$pin % [llength $lows]}]]
      incr pin
    }
  }

  # Legal sites for the three rows
  set width [tcl::mathfunc::max {*}$widths]
  set bottom ""
  foreach y [dict keys $row_spans] {
    if {$bottom eq "" || abs($y + $row_height - $site_y) < abs($bottom + $row_height - $site_y)} { set bottom $y }
  }
  set places {}
  foreach row {0 1 2} {
    set y [expr {$bottom + $row * $row_height}]
    set span ""
    if {[dict exists $row_spans $y]} {
      foreach candidate [dict get $row_spans $y] {
        lassign $candidate x_low x_high
        if {$x_low <= $site_x && $site_x <= $x_high} { set span $candidate }
      }
    }
    if {$span eq ""} break
    lassign $span x_low x_high orient site_width
    set x [expr {$x_low + round(($site_x - [lindex $widths $row] / 2 - $x_low) / double($site_width)) * $site_width}]
    if {$x < $x_low || $x + [lindex $widths $row] > $x_high} break
    lappend places [list $x $y $orient]
  }
  set free [expr {[llength $places] == 3}]
  if {$free} {
    set x_low  [tcl::mathfunc::min {*}[lmap place $places { lindex $place 0 }]]
    set y_high [expr {$bottom + 3 * $row_height}]
    set free [expr {![overlaps $x_low [expr {$bottom - $row_height}] [expr {$x_low + $width + $row_height}] \
                                 [expr {$y_high + $row_height}] $taken]}]
  }

  foreach row {0 1 2} {
    if {$free} {
      lassign [lindex $places $row] x y orient
    } else {
      set x [expr {$site_x - [lindex $widths $row] / 2}]
      set y [expr {$site_y + ($row - 1) * $row_height}]
    }
    foreach inst [lindex $rows $row] {
      if {$free} { $inst setOrient $orient }
      $inst setLocation $x $y
      if {$free} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      } else {
        $inst setPlacementStatus PLACED
      }
      set x [expr {$x + [[$inst getMaster] getWidth] + $gap}]
    }
  }
  if {$free} {
    set box [list $x_low $bottom [expr {$x_low + $width + $row_height}] $y_high]
    lappend taken $box
  }
  incr group
}
set added [expr {$group - $first_group}]
puts "spares: $added groups added, [expr {$added * ([llength $spare_roles] / 2 - [llength $tie_roles])}]\
      spare cells and [expr {$added * [llength $tie_roles]}] tie cells,\
      [expr {[llength $held] / ([llength $spare_roles] / 2)}] of them on free legal sites"

# Legalization around the held groups. A held group keeps a row clear of
# every blockage and fixed cell, so that the clock tree's buffers, which
# stand beside the trunk slot, never meet it.
if {$added} { legalize_level }

# ---- supplies and protection -------------------------------------------------------
# global_connect passes over dont-touch cells, so the supply pins are tied
# before the spares are held.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[string match spare_*_low_* [$net getName]]} { $net setDoNotTouch 1 }
}
