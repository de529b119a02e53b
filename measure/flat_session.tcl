# ============================================================================
# flat_session.tcl: flat timing of both levels, one mode and corner
# ============================================================================

set mode     $::env(MEASURE_MODE)
set corner   $::env(MEASURE_CORNER)
set output   $::env(MEASURE_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
file mkdir $output

proc require_file {path} {
  if {![file readable $path]} { error "missing input file: $path" }
  return $path
}

proc ns {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set cell_lib(slow) sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_pvt(slow) slow_1p08V_125C
set sram_pvt(fast) fast_1p32V_m55C
read_liberty [require_file $platform/$cell_lib($corner)]
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty [require_file $sram_dir/${sram}_$sram_pvt($corner).lib]
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The partition netlist is read as a module, so every copy is timed through
# its own cells rather than through the partition's timing model.
read_verilog [require_file $::env(PART_NETLIST)]
read_verilog [require_file $::env(TOP_NETLIST)]
link_design dwe_top

set copies {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "dwe_part"} { lappend copies [get_full_name $cell] }
}
set copies [lsort $copies]
if {$copies ne {u_part_e0 u_part_e1 u_part_w0 u_part_w1}} {
  error "partition copies found: $copies"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set top_spef  $::env(TOP_SPEF)
set part_spef $::env(PART_SPEF)
set kind      $::env(PARASITICS_KIND)
if {$top_spef eq "" && $part_spef eq ""} {
  set kind       none
  set parasitics "no SPEF read, wire delays not counted"
} elseif {$top_spef eq "" || $part_spef eq ""} {
  error "give both the top and the partition SPEF, or neither"
} else {
  read_spef [require_file $top_spef]
  foreach copy $copies { read_spef -path $copy [require_file $part_spef] }
  set parasitics "$top_spef, $part_spef (each copy)"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc [require_file constraints/dwe_top.$mode.sdc]
set_propagated_clock [all_clocks]

# The top's SDC cuts scan data into the partitions at their scan_in pins,
# which are leaf pins of the partition macro there. Here they are
# hierarchical, so -to matches nothing, and the same cut is made through them.
if {$mode eq "func"} {
  set_false_path -through [get_pins {u_part_*/scan_in[*]}]
}

# ----------------------------------------------------------------------------
# Slack summary
# ----------------------------------------------------------------------------
set summary [open $output/summary.txt w]
puts $summary "mode        $mode"
puts $summary "corner      $corner"
puts $summary "top_netlist $::env(TOP_NETLIST)"
puts $summary "part_netlist $::env(PART_NETLIST)"
puts $summary "parasitics_kind $kind"
puts $summary "parasitics  $parasitics"
foreach {check side} {setup max hold min} {
  puts $summary "${check}_wns   [ns [sta::worst_slack_cmd $side]]"
  puts $summary "${check}_tns   [ns [sta::total_negative_slack_cmd $side]]"
  puts $summary "${check}_fails [sta::endpoint_violation_count $side]"
}
puts $summary "endpoints   [sta::endpoint_count]"

# Drivers left without parasitics only count where their net has a load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set unresolved 0
foreach line [split $annotation "\n"] {
  if {![string match " *" $line]} continue
  set name [string trim $line]
  set driver [get_pins -quiet $name]
  if {$driver eq "" && [get_ports -quiet $name] ne ""} { set driver [sta::find_pin $name] }
  if {$driver eq "" || $driver eq "NULL"} { incr unresolved; continue }
  set connected [$driver connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {[$pin is_leaf] && [$pin is_load]} { incr unannotated; break }
  }
  $connected finish
}
puts $summary "unannotated $unannotated"
puts $summary "unresolved  $unresolved"
set file [open $output/annotation.txt w]
puts $file $annotation
close $file

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
foreach {check side} {setup max hold min} {
  set report $output/paths_$check.rpt
  report_checks -path_delay $side -group_path_count 20 -format end > $report
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
}

# Hops and clock arrivals are measured in functional mode only.
if {$mode ne "func"} {
  puts $summary "complete    yes"
  close $summary
  exit
}

# ----------------------------------------------------------------------------
# Hops
# ----------------------------------------------------------------------------
# Each hop is named by the partition pins that every one of its paths crosses.
set result_in  {outer_res_data[*] outer_res_valid outer_res_last outer_res_source}
set result_out {inner_res_data[*] inner_res_valid inner_res_last inner_res_source}
set hops {}
foreach side {e w} {
  set inner u_part_${side}0
  set outer u_part_${side}1
  lappend hops "fill top->${side}0"         top    $inner [list $inner/inner_fill[*]]
  lappend hops "fill ${side}0->${side}1"    $inner $outer [list $outer/inner_fill[*]]
  lappend hops "result ${side}1->${side}0"  $outer $inner [lmap pin $result_in {string cat $inner/ $pin}]
  lappend hops "result ${side}0->top"       $inner top    [lmap pin $result_out {string cat $inner/ $pin}]
  lappend hops "credit top->${side}0"       top    $inner [list $inner/inner_res_credit]
  lappend hops "credit ${side}0->${side}1"  $inner $outer [list $outer/inner_res_credit]
}

set table [open $output/hops.tsv w]
puts $table "hop\tcheck\tlaunch\tcapture\tbits\tslack\tstartpoint\tendpoint"
foreach {hop launch capture patterns} $hops {
  set pins [get_pins $patterns]
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -through $pins -path_delay $side \
                -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} {
      puts $table "$hop\t$check\t$launch\t$capture\t[llength $pins]\t-\t-\t-"
    }
    foreach end $ends {
      set start ""
      foreach pin [[$end path] pins] {
        if {[get_property $pin is_register_clock]} { set start $pin; break }
      }
      puts $table "$hop\t$check\t$launch\t$capture\t[llength $pins]\t[ns [$end slack]]\t[expr {$start eq "" ? "-" : [get_full_name $start]}]\t[get_full_name [$end pin]]"
    }
  }
}
close $table

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Arrival of the active edge at every flop and SRAM clock pin, early and late,
# from the clk port. Latches are left out.
proc active_edge {pin} {
  set edge rise
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set arc_edge [$edges next]
    if {[$arc_edge role] eq "Reg Clk to Q"} {
      set edge [[lindex [$arc_edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return [expr {$edge eq "fall" ? "fall" : "rise"}]
}

proc arrival {pin edge side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $side]
  if {$path eq "NULL"} { return "-" }
  return [ns [$path arrival]]
}

# Spare flops have their clock tied low and are no clock sinks, so they are
# left out and counted.
set sinks [open $output/clock_pins.tsv w]
puts $sinks "pin\tcell\tedge\tearly\tlate"
set spare_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[regexp {(^|/)spare_[0-9]+_flop/} [get_full_name $pin]]} {
    incr spare_flops
    continue
  }
  set edge [active_edge $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  puts $sinks "[get_full_name $pin]\t$cell\t$edge\t[arrival $pin $edge min]\t[arrival $pin $edge max]"
}
close $sinks
puts "clock pins: $spare_flops spare flops left out"

# A tap is the partition's clk pin. It is hierarchical here, so its arrival
# is read at the cell inputs on the copy's own clk net.
set taps [open $output/taps.tsv w]
puts $taps "copy\tpin\tearly\tlate"
foreach copy $copies {
  foreach pin [get_pins -of_objects [get_nets $copy/clk]] {
    if {[$pin is_leaf] && [$pin is_load]} {
      puts $taps "$copy\t[get_full_name $pin]\t[arrival $pin rise min]\t[arrival $pin rise max]"
    }
  }
}
close $taps

puts $summary "complete    yes"
close $summary
