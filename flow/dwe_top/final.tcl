# ============================================================================
# final.tcl: fill, extraction, netlist and reports of the top
# ============================================================================

set build   $::env(TOP_BUILD)
set reports $build/reports

# ----------------------------------------------------------------------------
# Timing of one corner
# ----------------------------------------------------------------------------
source flow/common/corner_timing.tcl
if {[info exists ::env(FINAL_CORNER)]} {
  set corner $::env(FINAL_CORNER)
  foreach lib $::env([dict get {slow TOP_SLOW_LIBS fast TOP_FAST_LIBS} $corner]) { read_liberty $lib }
  time_corner $build $corner constraints/dwe_top.func.sdc
  exit
}

set stage_input 5_route.odb
source flow/dwe_top/corners.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Only plain fill is placed, because the kit's decap cells break Metal1
# spacing beside routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# global_connect passes over dont-touch cells, which left the H-tree buffers'
# supply pins on no net, so their flag is lifted around it.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held { $inst setDoNotTouch 1 }
check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/6_final.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/6_final_nominal.spef
write_corner_spefs $build/6_final_nominal.spef $build/6_final {slow fast}
file delete $build/6_final_nominal.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final_$corner.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
# report_clock_skew counts the partitions' clock pins as registers with no
# insertion delay of their own, so the spread of the top's register clock
# pins is listed here instead.
sta::worst_slack -max
set summary [open $reports/final_clock.rpt w]
foreach corner {slow fast} {
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match "u_part_*" [get_full_name $pin]]} continue
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner} { lappend times [sta::time_sta_ui [$path arrival]] }
    }
    $paths finish
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $summary [format "%-5s %5d top clock pins, arrival %.3f .. %.3f ns, spread %.3f ns, mean %.3f ns" \
                   $corner [llength $times] $low $high [expr {$high - $low}] [mean_clock_arrival clk $corner]]
}
close $summary
puts [exec cat $reports/final_clock.rpt]
check_antennas -report_file $reports/final_antenna.rpt

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------
set slack [time_corners flow/dwe_top/final.tcl $reports [sta::thread_count]]
lassign [dict get $slack slow setup] setup setup_tns
lassign [dict get $slack fast hold] hold hold_tns
puts [format "final: setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns TNS %.3f ns (fast), hold WNS %.3f ns (slow)" \
        $setup $setup_tns $hold $hold_tns [lindex [dict get $slack slow hold] 0]]
report_design_area
