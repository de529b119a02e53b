# ============================================================================
# dwe_top.func.sdc: top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Scan shift is timed in its own mode, so the enable is held at its
# functional value here.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {cmd_* sts_*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# AXI4 master, NoC port at the south edge
# ----------------------------------------------------------------------------
set axi_inputs  [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$outside -max 3.4 $axi_inputs
set_input_delay  {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 3.4 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# ----------------------------------------------------------------------------
# Command and status streams, ISP at the north edge
# ----------------------------------------------------------------------------
set stream_inputs  [get_ports {cmd_tdata* cmd_tvalid cmd_tlast sts_tready}]
set stream_outputs [get_ports {cmd_tready sts_tdata* sts_tvalid sts_tlast}]
set_input_delay  {*}$outside -max 4.3 $stream_inputs
set_input_delay  {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 4.3 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 3.4 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 3.4 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Scan data into the partitions is cut in this mode. scan_en is 0, so every
# partition flop takes D and its scan-data pin is never seen (Q = SCE ? SCD : D),
# but the partition's timing model keeps the scan_in arc without that
# condition. The shift mode times these paths against its 40 ns period.
set_false_path -to [get_pins {u_part_*/scan_in[*]}]

# The same holds for the partitions' last chains. Their scan_out[3:2] pins
# reach only the lockup latches, whose one load is the scan-data pin of the
# top's first flop in each chain, which scan_en = 0 never selects.
# flow/dwe_top/check_floorplan_top.py checks that structure on the placed top.
set_false_path -through [get_pins {u_part_*/scan_out[2] u_part_*/scan_out[3]}]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst_n is asserted without regard to clk and only clears the two stages of
# the reset synchronizer, which release it on clk. Its path is bounded as a
# plain wire delay and has no hold check, because assertion is asynchronous.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
