# ============================================================================
# detail_route.tcl: detailed routing and antenna repair of the top
# ============================================================================

set build $::env(TOP_BUILD)
read_db $build/5_1_grt.odb
set reports $build/reports

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Antenna repair
# ----------------------------------------------------------------------------
# Detailed routes differ from the global ones that the diodes were placed
# for, so the routed nets that still break the rule get diodes of their own
# and the router completes them, until none is left.
set violations [check_antennas -report_file $reports/route_antenna_0.rpt]
for {set round 1} {$violations > 0 && $round <= 4} {incr round} {
  puts "route: antenna round $round, $violations nets"
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  set violations [check_antennas -report_file $reports/route_antenna_$round.rpt]
}
file copy -force $reports/route_antenna_[expr {$round - 1}].rpt $reports/route_antenna.rpt
puts "route: $violations antenna nets after [expr {$round - 1}] repair rounds"

write_db $build/5_2_droute.odb
