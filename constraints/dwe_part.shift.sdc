# ============================================================================
# dwe_part.shift.sdc: dwe_part constraints, scan shift
# ============================================================================

source /opt/signoff/sdc.tcl

# ---- clock clk -------------------------------------------------------------
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ---- mode ------------------------------------------------------------------
# scan_en is left free, although it is high while shifting, so that its tree
# to every scan-enable pin and clock-gate test pin is timed at the shift
# period and its slews and loads are checked.

# The top holds the distributed reset inactive while scan_en is high, so a
# shifted 0 in its distribution register never reaches these clears.
set_case_analysis 1 [get_ports rst_n]

# ---- drivers and loads -----------------------------------------------------
# The partition's timing views are written without a driver or load, because
# write_timing_model would count the driver into every arc the top reads.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
  set_load 0.010 [all_outputs]
}

# ---- port groups -----------------------------------------------------------
set hop_inputs  [get_ports {inner_fill[*] inner_res_credit outer_res_data[*] outer_res_valid
                            outer_res_last outer_res_source}]
set hop_outputs [get_ports {outer_fill[*] outer_res_credit inner_res_data[*] inner_res_valid
                            inner_res_last inner_res_source}]
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set outside [at_mean_arrival clk]

# ---- chain hops ------------------------------------------------------------
set_input_delay  {*}$outside -max 20.00 $hop_inputs
set_input_delay  {*}$outside -min -0.45 $hop_inputs
set_output_delay {*}$outside -max 20.00 $hop_outputs
set_output_delay {*}$outside -min  0.00 $hop_outputs

# ---- reset and position ----------------------------------------------------
# position is tied in the top, so its minimum equals its maximum, as in the
# functional mode.
set_input_delay  {*}$outside -max 20.00 [get_ports {rst_n position}]
set_input_delay  {*}$outside -min -0.45 [get_ports rst_n]
set_input_delay  {*}$outside -min 20.00 [get_ports position]

# ---- scan chains -----------------------------------------------------------
set_input_delay  {*}$outside -max 16.00 $scan_inputs
set_input_delay  {*}$outside -min  0.00 $scan_inputs
set_output_delay {*}$outside -max 16.00 $scan_outputs
set_output_delay {*}$outside -min  0.00 $scan_outputs
