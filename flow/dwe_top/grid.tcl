# ============================================================================
# grid.tcl: standard-cell and SRAM supply grid
# ============================================================================

set build $::env(TOP_BUILD)
read_db $build/2_1_floorplan.odb
source $build/floorplan.tcl
foreach lib $::env(TOP_SLOW_LIBS) { read_liberty $lib }

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
# The rails reach the grid only where a TopMetal1 strap crosses them. At a
# 30 um pitch every 40 um channel holds a full VDD and VSS strap, so the rows
# of every channel are powered. The Metal5 straps of the top region are drawn
# by power_straps.py, because pdngen cannot repair the short Metal5 pieces it
# would leave in the channels (PDN-0179).
#
# The TopMetal1 straps run to the die edge. Without it pdngen ends them at
# their last rail via, a row short of the edge since floorplan.py removed the
# edge rows, and the Metal5 straps nearest the edges were left unconnected.
set rail_width      0.44
set topmetal1_width 2.2
set topmetal1_pitch 30.0

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
    -offset 4.0 -spacing [expr {$topmetal1_pitch / 2.0 - $topmetal1_width}] -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAM supply pins run upright on Metal4, so Metal5 straps cross them.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} \
    -halo {10 10} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 12.6 -offset 3.0 -spacing 4.1
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# The supply pins are the TopMetal2 straps' ends, drawn by power_straps.py.
pdngen -dont_add_pins

write_db $build/2_2_grid.odb
