# ============================================================================
# place_global.tcl: netlist clean-up and global placement of the top
# ============================================================================

set stage_input 2_floorplan.odb
source flow/dwe_top/load.tcl

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------
# The mapper's buffers are removed because they were sized for no wire.
# repair_design places its own.
remove_buffers
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# Every switching port gets a buffer of its own, placed at its pin.
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -density 0.60 -pad_left 1 -pad_right 1 -skip_io

write_db $build/3_1_global.odb
