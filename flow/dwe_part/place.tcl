# ============================================================================
# place.tcl: dwe_part placement with scan stitching and repair
# ============================================================================

source flow/common/stage.tcl
source flow/common/buffer_chains.tcl
read_db $build/2_floorplan.odb
set_wire_parasitics
read_flow_sdc

set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $place_dont_use

# ---- global placement ------------------------------------------------------
# Chains are stitched by location, so only once cells have their places.
global_placement -density $place_density -timing_driven
source flow/dwe_part/capture.tcl
source flow/dwe_part/corridor.tcl
evict_corridor
source flow/common/scan_stitch.tcl

# ---- reset and scan enable trees -------------------------------------------
source flow/dwe_part/buffer_tree.tcl
build_buffer_tree reset $reset_port $reset_tree_fanout $reset_tree_cells
build_buffer_tree scan_enable $scan_enable $scan_enable_tree_fanout $scan_enable_tree_cells

# ---- electrical repair -----------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_electrical $repair_slew_margin $repair_cap_margin
foreach tie [list $tie_high $tie_low] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

# ---- timing repair ---------------------------------------------------------
repair_timing -setup -setup_margin $repair_setup_margin

# ---- spare cells -----------------------------------------------------------
# Placed after stitching, so they stay out of the chains, and after the port
# buffers, whose outer-edge cells in the corridor need groups of their own.
source flow/common/spares.tcl

# ---- legal placement -------------------------------------------------------
legalize
optimize_mirroring
check_placement -verbose

# ---- reports and database --------------------------------------------------
estimate_parasitics -placement
report_stage place
check_buffer_chains place
write_db $build/3_place.odb
write_def $build/3_place.def
