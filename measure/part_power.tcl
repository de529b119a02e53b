# ============================================================================
# part_power.tcl: dwe_part power of one corner
# ============================================================================

set corner $::env(POWER_CORNER)
set output $::env(POWER_OUT)

source measure/corner_libs.tcl

# ---- libraries -------------------------------------------------------------
read_corner_libraries $corner RM_IHPSG13_2P_512x32_c2_bm_bist

# ---- layout ----------------------------------------------------------------
read_db [require_file $::env(PART_ODB)]
read_spef [require_file $::env(PART_SPEF)]
set ::clock_tree_built 1
read_sdc [require_file constraints/dwe_part.func.sdc]
set_propagated_clock [all_clocks]

# ---- activity --------------------------------------------------------------
# The sign-off run's activity of the partition's own workload (part_workload).
# The file fills an array in the namespace ::so, which must exist first.
namespace eval ::so {}
source [require_file $::env(PART_ACTIVITY)]

# ---- power -----------------------------------------------------------------
report_power -digits 4
set total [sta::design_power [sta::cmd_scene]]
lassign $total internal switching leakage all
set result [open $output w]
puts $result [format "corner %s internal_mw %.3f switching_mw %.3f leakage_mw %.4f total_mw %.3f" \
                $corner [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
                [expr {$all * 1e3}]]
close $result
puts [exec cat $output]
