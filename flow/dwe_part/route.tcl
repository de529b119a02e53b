# ============================================================================
# route.tcl: dwe_part global and detailed routing
# ============================================================================

source flow/common/stage.tcl
source flow/common/buffer_chains.tcl
source flow/dwe_part/position_cone.tcl
source flow/dwe_part/corridor.tcl
read_db $build/4_cts.odb
set_wire_parasitics
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_dont_use $place_dont_use

# ---- global route ----------------------------------------------------------
# Metal2 carries the pin access of every row, so it keeps half its tracks in
# reserve. Metal3 is the only horizontal layer in reach of the pin channels.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build/reports/congestion.rpt

# ---- antennas and timing at global route -----------------------------------
repair_antennas -ratio_margin $antenna_margin
estimate_parasitics -global_routing
report_stage global_route
global_route -start_incremental
repair_electrical $repair_slew_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin
repair_hold $repair_hold_margin

# ---- spare groups for cells that repair placed out of reach ---------------
set spare_reach $spare_reach_repair
source flow/common/spares.tcl

legalize
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_stage global_route_repair
check_buffer_chains "global route"
check_position_cone "global route"
write_db $build/5_1_grt.odb

# ---- fill and detailed route -----------------------------------------------
# Fill cells go in before detailed routing. Decap cells are left out because
# they break the kit's Metal1 rule M1.b.
filler_placement $fill_cells
check_placement -verbose
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $build/reports/antenna.rpt

# ---- database --------------------------------------------------------------
write_db $build/5_route.odb
