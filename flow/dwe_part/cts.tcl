# ============================================================================
# cts.tcl: dwe_part clock tree from the tap, then timing repair
# ============================================================================

source flow/common/stage.tcl
source flow/common/buffer_chains.tcl
source flow/dwe_part/position_cone.tcl
source flow/dwe_part/corridor.tcl
read_db $build/3_place.odb
set_wire_parasitics
read_flow_sdc
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $place_dont_use

# ---- clock tree ------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree too, so leaves are clustered by
# eight at most.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets
set_propagated_clock [all_clocks]

# ---- budgets against the built tree ----------------------------------------
# The port budgets count from the mean register arrival, so the SDC is read
# again once the tree exists.
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement

# ---- reset removal pad -----------------------------------------------------
# The reset arrives up to 0.45 ns before the mean clock and must still reach
# every clear after the latest register clock at the fast corner, which the
# buffer tree alone does not. Delay cells go in at the root, one at a time,
# until the worst removal slack reaches the hold margin. Each one costs about
# three times its fast delay in recovery slack at slow.
proc reset_slack {role corner} {
  set delay [expr {$role eq "removal" ? "min" : "max"}]
  set worst 1e3
  foreach path [find_timing_paths -from [get_ports $::reset_port] -path_delay $delay -corner $corner] {
    if {[$path check_role] eq $role} { set worst [expr {min($worst, [$path slack] * 1e9)}] }
  }
  return $worst
}

set root_input [get_pins -of_objects [get_cells reset_root*] -filter "direction == input"]
lassign [[sta::sta_to_db_pin $root_input] getAvgXY] found root_x root_y
set root_location [list [expr {double($root_x) / [[ord::get_db_block] getDbUnitsPerMicron]}] \
                        [expr {double($root_y) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
set pads 0
while {[reset_slack removal fast] < $repair_hold_margin && $pads < $reset_pad_limit} {
  insert_buffer -buffer_cell $reset_pad_cell -load_pins $root_input -location $root_location \
    -buffer_name reset_pad -net_name reset_pad_net
  estimate_parasitics -placement
  incr pads
}
puts [format "Reset pad: %d x %s, removal %.3f ns at fast, recovery %.3f ns at slow" \
  $pads $reset_pad_cell [reset_slack removal fast] [reset_slack recovery slow]]

# ---- timing repair ---------------------------------------------------------
repair_electrical $repair_slew_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin
repair_hold $repair_hold_margin
repair_timing -setup -setup_margin $repair_setup_margin
legalize
optimize_mirroring
check_placement -verbose

# ---- reports and database --------------------------------------------------
estimate_parasitics -placement
report_stage cts
report_checks -path_delay min -corner fast -group_path_count 3 -format end >> $build/cts.rpt
report_clock_latency -include_internal_latency >> $build/cts.rpt
check_buffer_chains cts
check_position_cone cts
write_db $build/4_cts.odb
