# ============================================================================
# worst_paths.tcl: worst setup or hold paths of one level
# ============================================================================

set level  $::env(PATHS_LEVEL)
set check  $::env(PATHS_CHECK)
set corner $::env(PATHS_CORNER)
set output $::env(PATHS_OUT)
set side   [dict get {setup max hold min} $check]
file mkdir $output

source measure/corner_libs.tcl

# ---- libraries -------------------------------------------------------------
# The top reads each partition copy as its timing view of the corner, as its
# sign-off run does.
read_corner_libraries $corner {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set view ""
if {$level eq "dwe_top"} {
  set view [require_file $::env(PATHS_VIEW)]
  read_liberty $view
}

# ---- layout ----------------------------------------------------------------
set odb  [require_file $::env(PATHS_ODB)]
set spef [require_file $::env(PATHS_SPEF)]
set sdc  [require_file $::env(PATHS_SDC)]
source flow/common/corner_timing.tcl
read_corner_session $odb $spef $sdc

# ---- slack -----------------------------------------------------------------
set worst [format %.6f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]

# A driver without parasitics counts only where its net has a load, which
# leaves out the clock tree's dummy loads and unused SRAM outputs.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "cannot read report_parasitic_annotation"
}
set unannotated 0
foreach line [split $annotation "\n"] {
  if {![string match " *" $line]} continue
  set driver [sta::find_pin [string trim $line]]
  if {$driver eq "NULL"} { error "unannotated driver [string trim $line] not found" }
  set connected [$driver connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {[$pin is_leaf] && [$pin is_load]} { incr unannotated; break }
  }
  $connected finish
}

# ---- paths -----------------------------------------------------------------
# The worst path of each group, and the worst path from an SRAM (setup) or
# into one (hold). Input pins are listed, so every arc is a cell or a net.
set format {-format full_clock_expanded -fields {input_pin slew cap fanout} -digits 4 -no_line_splits}
report_checks -path_delay $side -group_path_count 1 {*}$format > $output/paths.rpt
if {[llength $srams]} {
  set through [dict get {setup -from hold -to} $check]
  report_checks -path_delay $side $through $srams {*}$format > $output/sram.rpt
}

# The worst path to each of the worst endpoints, for their depth
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack {*}$format > $output/ends.rpt

# The worst endpoints of every group, one path each, worst first
set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set table [open $output/endpoints.tsv w]
puts $table "slack\tstartpoint\tendpoint"
foreach end [lrange $ends 0 9] {
  set start [get_property $end startpoint]
  puts $table "[format %.4f [sta::time_sta_ui [$end slack]]]\t[get_full_name $start]\t[get_full_name [$end pin]]"
}
close $table

# ---- session ---------------------------------------------------------------
set session [open $output/summary.txt w]
puts $session "level       $level"
puts $session "check       $check"
puts $session "corner      $corner"
puts $session "odb         $odb"
puts $session "spef        $spef"
puts $session "sdc         $sdc"
puts $session "view        [expr {$view eq "" ? "-" : $view}]"
puts $session "srams       [llength $srams]"
puts $session "unannotated $unannotated"
puts $session "worst_slack $worst"
puts $session "complete    yes"
close $session
