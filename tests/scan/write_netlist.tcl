# ============================================================================
# write_netlist.tcl: gate netlist from a database for simulation
# ============================================================================

# Fill, tap and decap cells carry no logic. Antenna diodes and ties stay,
# so that every connection of the database is kept.
read_db $::env(NETLIST_DB)

set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {fill|decap|tap} [$master getName]]} {
      lappend removed [$master getName]
    }
  }
}
write_verilog -remove_cells $removed $::env(NETLIST_OUT)
puts "write_netlist: $::env(NETLIST_OUT), [llength $removed] filler masters left out"
