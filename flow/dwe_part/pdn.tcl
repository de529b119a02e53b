# ============================================================================
# pdn.tcl: dwe_part power grid on Metal1, Metal5 and TopMetal1
# ============================================================================

# ---- supply connections ----------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- strap positions -------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Metal5 runs parallel to the rails, and a via stack from a rail to
# TopMetal1 cannot pass a Metal5 strap above it. Every strap therefore lies
# midway between two rails, and the corridor centre line falls midway between
# two straps, where the H-tree branch runs to the clock pin.
set row_height 3.78
set m5_step    [expr {$strap_m5_rows * $row_height}]
set m5_first   [expr {fmod($core_rows / 2.0 - $strap_m5_rows / 2.0, $strap_m5_rows)}]
if {fmod($m5_first, 1.0) != 0.5} {
  error "Metal5 straps would lie on rails: core_rows must be odd and strap_m5_rows even"
}
set m5_offset  [expr {$m5_first * $row_height}]
set m5_spacing [expr {$m5_step - $strap_m5_width}]

# ---- trunk slot ------------------------------------------------------------
# A TopMetal1 obstruction on the corridor centre line makes pdngen cut every
# strap there, so that the top's trunk can cross. pdngen keeps its spacing
# from the obstruction, which is narrowed by that much to give the slot its
# height. The obstruction is removed again after pdngen.
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set slot_half [expr {round(($trunk_slot_height / 2) * $dbu) - [$tm1 getSpacing]}]
set slot_low  [expr {[$die yCenter] - $slot_half}]
set slot_high [expr {[$die yCenter] + $slot_half}]
set slot [odb::dbObstruction_create $block $tm1 [$die xMin] $slot_low [$die xMax] $slot_high]

# ---- core grid -------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_m5_width -spacing $m5_spacing \
  -pitch [expr {2 * $m5_step}] -offset $m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width \
  -pitch $strap_tm1_pitch -offset $strap_tm1_offset

# The slot leaves no vertical supply across the corridor centre line, so one
# Metal4 strap of each net in the logic region joins the grid's two halves.
# Each lies midway between TopMetal1 straps, clear of their via stacks.
add_pdn_stripe -grid core -layer Metal4 -width $strap_m4_width -number_of_straps 1 \
  -spacing [expr {$strap_tm1_pitch / 2 - $strap_m4_width}] -pitch $strap_tm1_pitch \
  -offset [expr {$strap_tm1_offset + $strap_tm1_pitch * 0.75}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ---- SRAM supply pins ------------------------------------------------------
# The banks' supplies run upright on Metal4 and are joined by the Metal5
# straps that cross them.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen
odb::dbObstruction_destroy $slot
