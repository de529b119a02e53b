# ============================================================================
# write_def.tcl: DEF of the placed top for its picture
# ============================================================================

read_db $::env(TOP_BUILD)/3_place.odb
write_def $::env(TOP_BUILD)/3_place.def
