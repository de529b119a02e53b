# ============================================================================
# final.tcl: dwe_part final database, netlist, parasitics and abstract
# ============================================================================

# ---- timing of one corner --------------------------------------------------
if {[info exists ::env(FINAL_CORNER)]} {
  source flow/dwe_part/config.tcl
  source flow/common/corner_timing.tcl
  set corner $::env(FINAL_CORNER)
  set_thread_count $threads
  foreach lib [set ${corner}_libs] { read_liberty $lib }
  time_corner $::env(BUILD_DIR) $corner $::env(SDC_FILE)
  exit
}

source flow/common/stage.tcl
source flow/common/corner_timing.tcl
source flow/dwe_part/position_cone.tcl
read_db $build/5_3_eco.odb
check_position_cone final
source $platform_dir/setRC.tcl
set views $build/views
file mkdir $views $build/reports

# ---- database and netlists -------------------------------------------------
# Cells added after the grid (repair, clock tree, hold and fill) get their
# supply pins tied here. Both are written before extraction, which drops the
# router's patches.
global_connect
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -remove_cells $fill_cells $views/dwe_part.v

# ---- parasitics ------------------------------------------------------------
# The nominal extraction is kept for the views folder, and each corner's file
# takes it with the corner's capacitance factor.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/dwe_part.spef
write_corner_spefs $views/dwe_part.spef $build/6_final {slow fast}

# ---- abstract --------------------------------------------------------------
write_abstract_lef $views/dwe_part.lef
exec python3 flow/common/abstract_slot.py $views/dwe_part.lef

# ---- slack by corner -------------------------------------------------------
set slack [time_corners flow/dwe_part/final.tcl $build/reports $threads]
puts [format "Final: setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns TNS %.3f ns (fast), hold WNS %.3f ns (slow)" \
        {*}[dict get $slack slow setup] {*}[dict get $slack fast hold] [lindex [dict get $slack slow hold] 0]]
