# ============================================================================
# repair.tcl: legalization and repair of the new cells
# ============================================================================

set reports $::env(ECO_BUILD)/reports

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# The padding of the top's own legalization keeps the new cells a site
# apart. It is lifted for the check, since the frozen repair buffers stand
# without it.
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
estimate placement
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {cap slew fanout} -digits 3 \
    > $reports/patch_setup_legal.rpt
report_figures "eco, patched"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# As in the top's own stages, scan enable is freed for electrical and hold
# repair, where it switches, and held for setup.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.10 -skip_pin_swap
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.15 -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate placement
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -digits 3 \
    > $reports/patch_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 3 \
    > $reports/patch_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/patch_electrical.rpt
report_figures "eco, repaired"
