# ============================================================================
# place.tcl: dwe_part placement with scan stitching and repair
# ============================================================================

source flow/common/stage.tcl
read_db $build/2_floorplan.odb
source $platform_dir/setRC.tcl
read_flow_sdc

set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $place_dont_use

# ---- global placement ------------------------------------------------------
# Timing-driven placement is left off: it stopped on the scan-replaced netlist.
global_placement -density $place_density
source flow/common/scan_stitch.tcl

# ---- electrical repair -----------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/[lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/[lindex $tie_low 0]/[lindex $tie_low 1]

# ---- timing repair ---------------------------------------------------------
repair_timing -setup -setup_margin $repair_setup_margin

# ---- legal placement -------------------------------------------------------
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose

# ---- reports and database --------------------------------------------------
estimate_parasitics -placement
report_stage place
write_db $build/3_place.odb
write_def $build/3_place.def
