# ============================================================================
# dwe_top.shift.sdc: top level, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The reset is held inactive, so the synchronizer and the reset distribution
# registers, which are in no chain, stay released. scan_en is left free, so
# that its paths to every scan-enable and clock-gate test pin, and its slew
# and load, are timed at the shift period.
set_case_analysis 1 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {cmd_* sts_*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Scan chains, tester at 25 MHz
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 16.0 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0.0  [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 16.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0  [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Functional ports, quiet during shift
# ----------------------------------------------------------------------------
set functional_inputs  [get_ports -filter "direction == input" {axi_* cmd_* sts_*}]
set functional_outputs [get_ports -filter "direction == output" {axi_* cmd_* sts_*}]
set_input_delay  {*}$outside -max 16.0 $functional_inputs
set_input_delay  {*}$outside -min 0.0  $functional_inputs
set_output_delay {*}$outside -max 16.0 $functional_outputs
set_output_delay {*}$outside -min 0.0  $functional_outputs
