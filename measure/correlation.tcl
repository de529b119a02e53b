# ============================================================================
# correlation.tcl: endpoint slacks of one level from the flow's parasitics
# ============================================================================
# Source grt is the global-route database with the flow's estimate, in the
# stage's own session with both corners. Source final is the final database
# with the flow's extraction of one corner, in the session of worst_paths.tcl,
# which is the final stage's own. Each writes every path end as sign-off's
# timing records do: side, check, slack and endpoint.

set source $::env(CORRELATION_SOURCE)
set level  $::env(CORRELATION_LEVEL)
set output $::env(CORRELATION_OUT)
file mkdir $output

proc write_ends {file side scenes} {
  foreach end [find_timing_paths -path_delay $side {*}$scenes -group_path_count 10000000] {
    puts $file [format "%s\t%s\t%.6f\t%s" $side [$end check_role] [sta::time_sta_ui [$end slack]] \
                  [get_full_name [$end pin]]]
  }
}

# ---- global route ----------------------------------------------------------
if {$source eq "grt"} {
  if {$level eq "dwe_part"} {
    source flow/common/stage.tcl
    read_db $build/5_1_grt.odb
    set_wire_parasitics
    set ::clock_tree_built 1
    read_flow_sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  } else {
    set stage_input 5_1_grt.odb
    source flow/dwe_top/corners.tcl
    estimate global_routing
  }
  set file [open $output/ends.tsv w]
  write_ends $file max {-scenes slow}
  write_ends $file min {-scenes fast}
  close $file
  exit
}

# ---- final -----------------------------------------------------------------
set ::env(PATHS_LEVEL) $level
set ::env(PATHS_CHECK) [dict get {slow setup fast hold} $::env(PATHS_CORNER)]
set ::env(PATHS_OUT)   $output
source measure/worst_paths.tcl
set file [open $output/ends.tsv w]
write_ends $file $side {}
close $file
