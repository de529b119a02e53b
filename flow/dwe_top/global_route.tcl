# ============================================================================
# global_route.tcl: antenna diodes, global routing and repair of the top
# ============================================================================

set stage_input 5_0_diodes.odb
source flow/dwe_top/corners.tcl
source flow/common/buffer_chains.tcl
set reports $build/reports

# ----------------------------------------------------------------------------
# Legalization of the diodes
# ----------------------------------------------------------------------------
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Top signals use Metal1 to Metal5. TopMetal1 holds only the drawn trunks and
# TopMetal2 only the supply.
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.30
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
global_route -congestion_iterations 100 -congestion_report_file $reports/grt_congestion.rpt -verbose

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas -report_file $reports/grt_antenna.rpt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Legalization after each round moves cells and reroutes their nets, so a
# second round takes up what the first left. Scan enable is freed for the
# electrical and the hold repair, as in the shift mode, where it switches.
# Hold does not depend on the period, so its paths to the scan-enable pins
# and along the chains are padded here as they would be at 40 ns.
# Hold at the staging SRAM's data pins came out 0.1 ns below its global-route
# figure once routed, so hold is repaired to 0.15 ns here.
# Setup is repaired to 0.45 ns, the top's setup target of 0.40 ns with 0.05 ns
# for detailed routing, since the estimate follows sign-off's extraction.
# Slew is repaired to half its limit, because the estimate gave a nor3_1 on
# a 380 um net in the corridor band 0.086 pF where the extraction has 0.110,
# and its 2.1 ns slew cost that path 0.33 ns after routing.
estimate global_routing
report_figures "global route, before repair"
for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 50 -cap_margin 20
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 0.45 -skip_pin_swap
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 0.15 -max_buffer_percent 10
  set_case_analysis 0 [get_ports scan_en]
  # Spare groups for cells that repair placed out of reach. The groups are
  # held from here on, so only the router's own repairs can move a cell.
  set spare_reach 145
  source flow/common/spares.tcl
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
  estimate global_routing
  report_figures "global route, repair round $round"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -digits 3 \
    > $reports/grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 3 \
    > $reports/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt
report_figures "global route"
report_design_area
check_buffer_chains "global route"

write_db $build/5_1_grt.odb
