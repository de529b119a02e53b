# ============================================================================
# place_detail.tcl: repair, legalization and timing of the placed top
# ============================================================================

set stage_input 3_2_stitched.odb
source flow/dwe_top/load.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The synchronizer and the reset registers stay single cells: a clone of the
# first stage would feed logic other than the second stage.
set_dont_touch [get_cells {u_reset_sync.stage_* u_reset_*.released*}]

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -skip_pin_swap

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set reports $build/reports
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts "place: worst setup slack [format %.3f $wns] ns, total [format %.3f $tns] ns"
report_design_area
report_cell_usage

write_db $build/3_place.odb
write_verilog $build/3_place.v
