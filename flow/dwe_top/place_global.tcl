# ============================================================================
# place_global.tcl: netlist clean-up and global placement of the top
# ============================================================================

set stage_input 3_0_repeaters.odb
source flow/dwe_top/load.tcl

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------
# The mapper's buffers are removed because they were sized for no wire.
# repair_design places its own. The crossing drivers and repeaters are held
# dont-touch only through the removal, because repair_design cannot buffer a
# net that feeds a dont-touch cell.
remove_buffers
unset_dont_touch [get_cells crossing_*]
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# Every switching port gets a buffer of its own, placed at its pin.
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -density 0.60 -pad_left 1 -pad_right 1 -skip_io

write_db $build/3_1_global.odb
