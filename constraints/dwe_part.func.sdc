# ============================================================================
# dwe_part.func.sdc: dwe_part constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ---- clock clk -------------------------------------------------------------
create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ---- mode ------------------------------------------------------------------
# Functional mode: the scan muxes select their data inputs and the clock gate
# follows its enable.
set_case_analysis 0 [get_ports scan_en]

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
set scan_inputs    [get_ports {scan_en scan_in[*]}]
set scan_outputs   [get_ports {scan_out[*]}]
set outside [at_mean_arrival clk]

# ---- chain hops ------------------------------------------------------------
# Half the period each side of a hop. The negative minimum pads every copy's
# inputs for the top-to-inner hop, whose unshared clock path is the longest.
set_input_delay  {*}$outside -max  4.25 $hop_inputs
set_input_delay  {*}$outside -min -0.45 $hop_inputs
set_output_delay {*}$outside -max  4.25 $hop_outputs
set_output_delay {*}$outside -min  0.00 $hop_outputs

# ---- reset -----------------------------------------------------------------
# rst_n comes from the top's distribution register, so it is timed as a hop
# although the partition's registers use it as an asynchronous clear. It gets
# 3.0 ns outside, which leaves the rest of the period to its buffer tree and
# to the delay cells that removal at the fast corner needs at its root.
set_input_delay  {*}$outside -max  3.00 [get_ports rst_n]
set_input_delay  {*}$outside -min -0.45 [get_ports rst_n]

# ---- position --------------------------------------------------------------
# The top ties position in each copy, so it never switches and has no hold
# window. Its minimum equals its maximum, the hop's, so that hold repair
# spends no cell on its cone.
set_input_delay  {*}$outside -max  4.25 [get_ports position]
set_input_delay  {*}$outside -min  4.25 [get_ports position]

# ---- scan ports ------------------------------------------------------------
set_input_delay  {*}$outside -max  4.25 $scan_inputs
set_input_delay  {*}$outside -min -0.45 $scan_inputs
set_output_delay {*}$outside -max  4.25 $scan_outputs
set_output_delay {*}$outside -min  0.00 $scan_outputs
