# ============================================================================
# load.tcl: kit views, corners and parasitics for a stage
# ============================================================================

set_thread_count $threads

# ---- physical views --------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# ---- corners ---------------------------------------------------------------
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
