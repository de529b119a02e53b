# ============================================================================
# cts.tcl: dwe_part clock tree from the tap, then timing repair
# ============================================================================

source flow/common/stage.tcl
source flow/dwe_part/corridor.tcl
read_db $build/3_place.odb
source $platform_dir/setRC.tcl
read_flow_sdc
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $place_dont_use

# ---- clock tree ------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree too, so leaves are clustered by
# eight at most.
set_wire_rc -clock -layer $clock_wire_layer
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
write_db $build/4_cts.odb
