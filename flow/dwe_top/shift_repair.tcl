# ============================================================================
# shift_repair.tcl: scan enable repair at the shift period
# ============================================================================

set stage_input 4_2_cts_func.odb
set mode shift
source flow/dwe_top/corners.tcl
set reports $build/reports

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The shift constraints leave scan_en free, so its tree to every scan-enable
# and clock-gate test pin and its crossings into the outer copies are repaired
# for slew, load and hold here, together with the shift-only paths into and out
# of the partition chains. Setup is repaired as well, because scan_en reaches
# the stream ready outputs through the reset logic, and that path has only
# the 8 ns left between the 16 ns budgets on either side.
#
# The later stages repair in functional mode only, so setup is repaired here
# against a scan_en budget 0.5 ns above the SDC's, as margin for routing. A
# margin given to repair_timing instead stops it at the lockup latches,
# whose borrowed time always leaves them at zero slack.
estimate placement
report_figures "shift, before repair"
set_input_delay {*}[at_mean_arrival clk] -max 16.5 [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 10
set_input_delay {*}[at_mean_arrival clk] -max 16.0 [get_ports scan_en]
detailed_placement
check_placement -verbose
estimate placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/shift_electrical.rpt
report_checks -from [get_ports scan_en] -path_delay max -scenes slow -group_path_count 10 \
    -fields {slew cap fanout} -digits 3 > $reports/shift_scan_en_setup.rpt
report_checks -from [get_ports scan_en] -path_delay min -scenes fast -group_path_count 10 \
    -fields {slew cap fanout} -digits 3 > $reports/shift_scan_en_hold.rpt
report_figures "shift"

write_db $build/4_cts.odb
