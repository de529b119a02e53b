# ============================================================================
# views_check.tcl: port and clock timing of a layout or its view
# ============================================================================

set side   $::env(CHECK_SIDE)
set level  $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set output $::env(CHECK_OUT)
set inputs  $::env(CHECK_INPUTS)
set outputs $::env(CHECK_OUTPUTS)
set untimed $::env(CHECK_UNTIMED)
set period  8.51
set load_pf 0.010

source measure/corner_libs.tcl

proc ns {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}

# ----------------------------------------------------------------------------
# Layout: final netlists with the sign-off extraction
# ----------------------------------------------------------------------------
if {$side eq "layout"} {
  read_corner_libraries $corner {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

  read_verilog [require_file $::env(PART_NETLIST)]
  if {$level eq "dwe_top"} {
    read_verilog [require_file $::env(TOP_NETLIST)]
  }
  link_design $level

  # A load set after the SPEF is not timed until the SPEF is read again, so
  # it is set first.
  set_load $load_pf [get_ports $outputs]
  if {$level eq "dwe_top"} {
    read_spef [require_file $::env(TOP_SPEF)]
    foreach copy {u_part_w1 u_part_w0 u_part_e0 u_part_e1} {
      read_spef -path $copy [require_file $::env(PART_SPEF)]
    }
  } else {
    read_spef [require_file $::env(PART_SPEF)]
  }

  # The level's own SDC gives clock, case analysis and exceptions. Port
  # delays, drivers and loads are passed over, as the model writer does.
  foreach command {set_input_delay set_output_delay set_driving_cell set_load} {
    rename $command sdc_$command
    proc $command {args} {}
  }
  set ::clock_tree_built 1
  set ::timing_view 1
  read_sdc [require_file constraints/$level.func.sdc]
  foreach command {set_input_delay set_output_delay set_driving_cell set_load} {
    rename $command {}
    rename sdc_$command $command
  }
  if {$level eq "dwe_top"} {
    set_false_path -through [get_pins {u_part_*/scan_in[*]}]
  }

  # Inputs that the view must leave untimed, because a Liberty arc can't
  # carry their exception, are cut here too, so both sides must say none.
  if {$untimed ne ""} {
    set_false_path -from [get_ports $untimed]
  }
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# View: the timing model alone, placed in a harness with the block's ports
# ----------------------------------------------------------------------------
if {$side eq "view"} {
  read_liberty [require_file $::env(VIEW_LIB)]
  read_verilog [require_file $::env(HARNESS)]
  link_design view_harness
  set_load $load_pf [get_ports $outputs]
  create_clock -name clk -period $period [get_ports clk]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Common conditions
# ----------------------------------------------------------------------------
# The model writer sets derates aside, so both sides are timed without OCV
# and without uncertainty.
unset_timing_derate
set_clock_uncertainty -setup 0.0 [get_clocks clk]
set_clock_uncertainty -hold  0.0 [get_clocks clk]
set data_inputs [get_ports [concat [lsearch -all -inline -not -exact $inputs clk] $untimed]]
set_input_delay 0.0 -clock clk $data_inputs
set_output_delay 0.0 -clock clk [get_ports $outputs]

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------
set result [open $output.part w]
puts $result "side $side"
puts $result "level $level"
puts $result "corner $corner"

if {$side eq "layout"} {
  # Every clock pin with a check (flops, latches, clock gates, SRAM ports)
  sta::worst_slack_cmd max
  set early {}
  set late {}
  set count 0
  foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_register_clock]} continue
    incr count
    set vertex [lindex [$pin vertices] 0]
    foreach side_name {min max} {
      set paths [$vertex path_iterator rise $side_name]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![string match "*clk ^*" [$path tag]]} continue
        if {$side_name eq "min"} { lappend early [$path arrival] } else { lappend late [$path arrival] }
      }
      $paths finish
    }
  }
  puts $result "clock_pins $count"
  puts $result "insertion_min [ns [tcl::mathfunc::min {*}$early]]"
  puts $result "insertion_max [ns [tcl::mathfunc::max {*}$late]]"
} else {
  # report_clock_latency adds the view's clock-tree path to the arrival at
  # its clock pin, as a timer of the SoC does.
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 4
  set report [sta::redirect_string_end]
  set block [lindex [split [string map {"rise -> rise" \x01} $report] \x01] 1]
  if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $block -> low high]} {
    error "no rise latency in report_clock_latency:\n$report"
  }
  puts $result "clock_pins 1"
  puts $result "insertion_min $low"
  puts $result "insertion_max $high"
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# An input's setup is the period less its slack with no input delay, and its
# hold is the negated hold slack. An output's delay is the period less its
# setup slack (latest) or its hold slack (earliest).
proc worst_slack {option port side} {
  set ends [find_timing_paths $option $port -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} { return "" }
  return [get_property [lindex $ends 0] slack]
}

foreach name [concat [lsearch -all -inline -not -exact $inputs clk] $untimed] {
  set port [get_ports $name]
  set setup [worst_slack -from $port max]
  set hold  [worst_slack -from $port min]
  puts $result "setup $name [expr {$setup eq "" ? "none" : [format %.4f [expr {$period - $setup}]]}]"
  puts $result "hold $name [expr {$hold eq "" ? "none" : [format %.4f [expr {-$hold}]]}]"
}
foreach name $outputs {
  set port [get_ports $name]
  set late  [worst_slack -to $port max]
  set early [worst_slack -to $port min]
  puts $result "output_max $name [expr {$late eq "" ? "none" : [format %.4f [expr {$period - $late}]]}]"
  puts $result "output_min $name [expr {$early eq "" ? "none" : [format %.4f $early]}]"
}

# ----------------------------------------------------------------------------
# Earliest and latest change of every output
# ----------------------------------------------------------------------------
# A Liberty arc holds one clock-to-output delay for each edge, so the
# earliest and latest change of every output of the layout are listed, for
# the edge on which they lie furthest apart.
proc edge_slack {port edge side} {
  set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} { return "" }
  return [get_property [lindex $ends 0] slack]
}

if {$side eq "layout"} {
  set_output_delay 0.0 -clock clk [all_outputs]
  foreach port [all_outputs] {
    set widest ""
    foreach edge {rise fall} {
      set late  [edge_slack $port $edge max]
      set early [edge_slack $port $edge min]
      if {$late eq "" || $early eq ""} continue
      set latest [expr {$period - $late}]
      if {$widest eq "" || $latest - $early > [lindex $widest 1] - [lindex $widest 0]} {
        set widest [list $early $latest]
      }
    }
    if {$widest ne ""} {
      puts $result [format "spread %s %.4f %.4f" [get_full_name $port] {*}$widest]
    }
  }
}
close $result
file rename -force $output.part $output
puts [exec cat $output]
