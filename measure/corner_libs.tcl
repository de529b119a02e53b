# ============================================================================
# corner_libs.tcl: kit Liberty files of one corner
# ============================================================================

proc require_file {path} {
  if {![file readable $path]} { error "missing input file: $path" }
  return $path
}

# The kit's fast SRAM views are at -55 C, the nearest to the cells' -40 C.
proc read_corner_libraries {corner srams} {
  set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set macros [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  read_liberty [require_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib]
  foreach sram $srams {
    read_liberty [require_file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$macros.lib]
  }
}
