# ============================================================================
# cts.tcl: top clock tree under the H-tree, and timing repair
# ============================================================================

set stage_input 4_1_htree.odb
source flow/dwe_top/corners.tcl
source flow/common/buffer_chains.tcl
set reports $build/reports
set block [ord::get_db_block]

proc pin_arrival {name corner} {
  sta::worst_slack -max
  set vertex [lindex [[get_pins $name] vertices] 0]
  set best ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] ne $corner} continue
    set time [$path arrival]
    if {$best eq "" || $time > $best} { set best $time }
  }
  $paths finish
  if {$best eq ""} { error "no $corner arrival at $name" }
  return [sta::time_sta_ui $best]
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree builder
# ----------------------------------------------------------------------------
# The tree builder would give the SRAM clock pins a macro tree of their own,
# clocked well ahead of the registers. They are taken off the net here and
# joined to a leaf of the register tree afterwards.
set top_net [$block findNet clk_top]
set sram_pins {}
foreach iterm [$top_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins { $iterm disconnect }
puts "cts: [llength $sram_pins] SRAM clock pins held off the tree builder"

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
# The fanout limit of 8 binds the tree too, so leaves hold at most 8 sinks.
estimate placement
clock_tree_synthesis -clk_nets clk_top -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -balance_levels -apply_ndr none -dont_use_dummy_load -no_obstruction_aware

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------
# Each SRAM clock pin gets a leaf buffer of its own beside the pin, fed from
# the same net as the nearest leaf buffer of the register tree, so that it is
# clocked at the leaf level with the registers around it.
proc iterm_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[string match "clkbuf_leaf_*" [$inst getName]]} { lappend leaf_buffers $inst }
}
foreach iterm $sram_pins {
  lassign [iterm_center $iterm] pin_x pin_y
  set ranked {}
  foreach leaf $leaf_buffers {
    lassign [iterm_center [$leaf findITerm X]] x y
    lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
  }
  set parent ""
  foreach entry [lsort -integer -index 0 $ranked] {
    set net [[[lindex $entry 1] findITerm A] getNet]
    if {[llength [$net getITerms]] - 1 < 8} { set parent $net; set leaf [lindex $entry 1]; break }
  }
  if {$parent eq ""} { error "cts: no parent net with room for [[$iterm getInst] getName]" }
  set sram [$iterm getInst]
  set name "clkbuf_sram_[string map {. _} [$sram getName]]_[[$iterm getMTerm] getName]"
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  # placed at the pin, then moved just outside the SRAM's halo by legalization
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_$name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  $iterm connect $net
  puts [format "cts: %s/%s on its own leaf %s, fed from %s" [$sram getName] [[$iterm getMTerm] getName] \
          $name [$parent getName]]
}

set_propagated_clock [all_clocks]
estimate placement

# ----------------------------------------------------------------------------
# Top branch delay
# ----------------------------------------------------------------------------
# A partition's registers are clocked one tap arrival plus its own tree after
# the root, and its slow view gives that tree's earliest and latest arrival
# (min_clock_tree_path, max_clock_tree_path). The top's branch takes delay
# cells ahead of its tree root until the mean arrival of the top's registers
# at the slow corner reaches the middle of that range, so that every register
# and SRAM clock pin of both levels is clocked at about the same time.
proc clock_tree_path {lib kind} {
  set file [open $lib]
  set text [read $file]
  close $file
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
  if {![regexp $pattern $text -> value]} { error "cts: no $kind clock tree path in $lib" }
  return $value
}

set taps {}
foreach part {u_part_w1 u_part_w0 u_part_e0 u_part_e1} { lappend taps [pin_arrival $part/clk slow] }
set tap_mean [mean $taps]
set tap_spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
set tree_min [clock_tree_path $::env(PART_LIB) min]
set tree_max [clock_tree_path $::env(PART_LIB) max]
set target [expr {$tap_mean + ($tree_min + $tree_max) / 2.0}]
puts [format "cts: taps %s ns, spread %.3f ns; partition registers %.3f to %.3f ns after the tap" \
        [join [lmap tap $taps { format %.3f $tap }] " "] $tap_spread $tree_min $tree_max]

set delay_cells {1.3 sg13g2_dlygate4sd3_1 0.5 sg13g2_dlygate4sd1_1 0.0 sg13g2_buf_4}
lassign [[$block findInst htree_top] getLocation] branch_x branch_y
set inserted 0
for {set round 0} {$round < 24} {incr round} {
  set top_mean [mean_clock_arrival clk slow]
  set late_by [expr {$target - $top_mean}]
  puts [format "cts: top registers at %.3f ns, target %.3f ns" $top_mean $target]
  if {$late_by < 0.05} break
  foreach {above cell} $delay_cells { if {$late_by > $above} break }
  set sinks [get_pins -of_objects [get_nets clk_top] -filter "direction == input"]
  insert_buffer -buffer_cell $cell -load_pins $sinks -location [list [expr {$branch_x / 1000.0}] [expr {$branch_y / 1000.0 + 4.0}]] \
      -buffer_name htree_delay_$round -net_name clk_top_delay_$round
  incr inserted
  estimate placement
}
if {$late_by < -0.1} {
  puts [format "cts: WARNING top registers %.3f ns after the partitions' registers; the tap branches carry no delay cells" \
          [expr {-$late_by}]]
}

# ----------------------------------------------------------------------------
# Legalization and repair
# ----------------------------------------------------------------------------
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate placement
report_figures "cts, before repair"

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

# Setup repair here only sizes. With buffering it repeated one move on the
# driver that cmd_tready shares with u_decoder.input_taken, 42 times without
# gain, and kept the run of buffers that it left (release 1.3). Buffering is
# left to global route, where the wires are known. The margin is global
# route's.
repair_timing -setup -setup_margin 0.45 -skip_pin_swap -skip_buffering
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 10
detailed_placement
optimize_mirroring
check_placement -verbose
estimate placement
check_buffer_chains cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set taps {}
foreach part {u_part_w1 u_part_w0 u_part_e0 u_part_e1} { lappend taps [pin_arrival $part/clk slow] }
set tap_spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
set summary [open $reports/cts_clock.rpt w]
puts $summary [format "taps (slow)               %s ns" [join [lmap tap $taps { format %.3f $tap }] " "]]
puts $summary [format "tap spread (slow)         %.3f ns" $tap_spread]
puts $summary [format "top registers mean (slow) %.3f ns" [mean_clock_arrival clk slow]]
puts $summary [format "top registers mean (fast) %.3f ns" [mean_clock_arrival clk fast]]
puts $summary [format "target (slow)             %.3f ns" $target]
puts $summary [format "branch delay cells        %d" $inserted]
close $summary
puts [exec cat $reports/cts_clock.rpt]
report_clock_skew -digits 3 > $reports/cts_skew.rpt
report_clock_latency -digits 3 > $reports/cts_latency.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -digits 3 \
    > $reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 3 \
    > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_figures "cts"
report_design_area

write_db $build/4_2_cts_func.odb
