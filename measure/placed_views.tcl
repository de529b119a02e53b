# ============================================================================
# placed_views.tcl: netlist and estimated SPEF of a placed database
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set output   $::env(VIEW_PREFIX)

read_db $::env(VIEW_DB)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $sram_dir/RM_IHPSG13_2P_*_c2_bm_bist_slow_1p08V_125C.lib] { read_liberty $lib }
foreach lib [split [expr {[info exists ::env(VIEW_LIBS)] ? $::env(VIEW_LIBS) : ""}]] {
  if {$lib ne ""} { read_liberty $lib }
}
source $platform/setRC.tcl

# Placement estimates stand in for extraction until the level is routed,
# so every number timed on these views is an estimate.
write_verilog $output.v
estimate_parasitics -placement -spef_file $output.spef
