# ============================================================================
# place_detail.tcl: repair, legalization and timing of the placed top
# ============================================================================

set stage_input 3_3_repeaters.odb
source flow/dwe_top/load.tcl
source flow/common/buffer_chains.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Placed after stitching, so they stay out of the chains, and ahead of repair.
# The groups serve 128 um to their farthest cell, and the 22 um left of the
# 150 um reach is for the cells that repair and legalization add and move.
# At 140 um, legalization took a port buffer at the region's east edge to
# 156.4 um from its group.
set spare_reach 128
source flow/common/spares.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Scan enable is freed while the electrical repair buffers its tree, which
# is skipped under case analysis. Setup is then repaired in functional mode,
# where scan_en also reaches the reset and ready logic.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05 -skip_pin_swap

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
check_buffer_chains place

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
