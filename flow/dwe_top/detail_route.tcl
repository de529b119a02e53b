# ============================================================================
# detail_route.tcl: detailed routing of the top
# ============================================================================

set build $::env(TOP_BUILD)
read_db $build/5_1_grt.odb
set reports $build/reports

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
detailed_route \
    -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antenna.rpt

write_db $build/5_2_droute.odb
