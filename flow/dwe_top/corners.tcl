# ============================================================================
# corners.tcl: top stage loaded with both corners and parasitics
# ============================================================================

set build    $::env(TOP_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $build/$stage_input

define_corners slow fast
foreach lib $::env(TOP_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(TOP_FAST_LIBS) { read_liberty -corner fast $lib }
source $platform/setRC.tcl
source flow/dwe_top/wire_rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# The clock counts as built from here on, so that the SDC's port budgets
# follow the tree and every clock is propagated. A stage reads the functional
# constraints unless it names another mode.
set ::clock_tree_built 1
if {![info exists mode]} { set mode func }
read_sdc constraints/dwe_top.$mode.sdc

# ----------------------------------------------------------------------------
# H-tree cells and nets
# ----------------------------------------------------------------------------
# The trunks are drawn by htree.py and are never resized, buffered or
# rerouted by the repair steps.
set htree_cells [get_cells htree_*]
set htree_nets  [get_nets {clk clk_htree_*}]
set_dont_touch $htree_cells
set_dont_touch $htree_nets

proc report_figures {stage} {
  set setup     [sta::worst_slack -corner slow -max]
  set setup_tns [sta::total_negative_slack -corner slow -max]
  set hold      [sta::worst_slack -corner fast -min]
  set hold_tns  [sta::total_negative_slack -corner fast -min]
  set slow_hold [sta::worst_slack -corner slow -min]
  puts [format "%s: setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns TNS %.3f ns (fast), hold WNS %.3f ns (slow)" \
          $stage $setup $setup_tns $hold $hold_tns $slow_hold]
}

# ----------------------------------------------------------------------------
# Parasitics of the H-tree nets
# ----------------------------------------------------------------------------
# Until extraction the drawn trunks take the pi models that htree.py derived
# from their geometry, after every estimate.
proc estimate {source} {
  estimate_parasitics -$source
  if {[file exists $::build/htree_parasitics.tcl] && [[[ord::get_db_block] findNet clk_htree_root] isSpecial]} {
    source $::build/htree_parasitics.tcl
  }
}
