# ============================================================================
# load.tcl: database, timing views and parasitics for a top stage
# ============================================================================

set build    $::env(TOP_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $build/$stage_input
foreach lib $::env(TOP_SLOW_LIBS) { read_liberty $lib }
read_sdc constraints/dwe_top.func.sdc
source $platform/setRC.tcl
source flow/dwe_top/wire_rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
