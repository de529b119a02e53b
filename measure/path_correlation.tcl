# ============================================================================
# path_correlation.tcl: one setup path of the top, timed from one SPEF
# ============================================================================
# Called once with the flow's own extraction and once with the sign-off run's,
# on the same database, view and SDC, so that two reports of the same path
# differ only by their parasitics. path_correlation.py compares them.
#
# The session is that of worst_paths.tcl (libraries, the partition's view,
# database, SPEF read before and after the SDC, propagated clocks, on-chip
# variation), which also writes its own worst-path files into the folder.

set from $::env(PATHS_FROM)
set to   $::env(PATHS_TO)
set ::env(PATHS_LEVEL) dwe_top
set ::env(PATHS_CHECK) setup
source measure/worst_paths.tcl

set start [get_cells $from]
set end   [get_pins $to]
if {[llength $start] != 1 || [llength $end] != 1} {
  error "path ends not found: $from ([llength $start]) to $to ([llength $end])"
}
report_checks -path_delay max -from $start -to $end -format full_clock_expanded \
  -fields {input_pin slew cap fanout} -digits 4 -no_line_splits > $output/path.rpt

set session [open $output/path_summary.txt w]
puts $session "from     $from"
puts $session "to       $to"
puts $session "complete yes"
close $session
