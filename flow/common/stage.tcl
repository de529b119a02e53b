# ============================================================================
# stage.tcl: common opening of an OpenROAD stage
# ============================================================================

source flow/$::env(DESIGN)/config.tcl
source flow/common/load.tcl
set build $::env(BUILD_DIR)

proc read_flow_sdc {} {
  read_sdc $::env(SDC_FILE)
}

# Scan enable is freed for electrical and hold repair, so that its net gets a
# buffer tree and the shift paths through the scan inputs get padded too.
# Setup stays in the functional mode, where scan enable is constant.
proc repair_electrical {slew_margin cap_margin} {
  unset_case_analysis [get_ports $::scan_enable]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set_case_analysis 0 [get_ports $::scan_enable]
}

proc repair_hold {margin} {
  unset_case_analysis [get_ports $::scan_enable]
  repair_timing -hold -hold_margin $margin
  set_case_analysis 0 [get_ports $::scan_enable]
}

proc report_stage {name} {
  set file $::build/$name.rpt
  report_worst_slack -max > $file
  report_tns >> $file
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 >> $file
  report_design_area >> $file
  puts "[string totitle $name]: [exec head -2 $file | tr \n { }]"
}
