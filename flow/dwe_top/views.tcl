# ============================================================================
# views.tcl: dwe_top abstract and timing view of one corner
# ============================================================================

# One corner a session, because with several loaded the fast view takes the
# slow corner's clock-to-output and hides hold misses in the SoC.
set corner   $::env(CORNER)
set build    $::env(TOP_BUILD)
set views    $::env(TOP_VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set_thread_count $::env(THREADS)
file mkdir $views

# ---- libraries -------------------------------------------------------------
set cell_lib(slow) sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typ)  sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_pvt(slow) slow_1p08V_125C
set sram_pvt(typ)  typ_1p20V_25C
set sram_pvt(fast) fast_1p32V_m55C
read_db $build/6_final.odb
read_liberty $platform/lib/$cell_lib($corner)
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/${sram}_$sram_pvt($corner).lib
}
read_liberty $::env(PART_VIEWS)/dwe_part_$corner.lib

# ---- parasitics ------------------------------------------------------------
# The final stage extracts with one nominal rule deck and writes it under
# both corner names, so the typical view reads the slow file.
set spef(slow) $build/6_final_slow.spef
set spef(typ)  $build/6_final_slow.spef
set spef(fast) $build/6_final_fast.spef
read_spef $spef($corner)

# ---- constraints -----------------------------------------------------------
# The top's SDC sets a driving cell on every input and a load on every output,
# which write_timing_model would count into every arc of the view. Both are
# passed over while it is read, and the SoC applies its own.
rename set_driving_cell sdc_set_driving_cell
rename set_load sdc_set_load
proc set_driving_cell {args} {}
proc set_load {args} {}
set ::clock_tree_built 1
read_sdc constraints/dwe_top.func.sdc
rename set_driving_cell {}
rename set_load {}
rename sdc_set_driving_cell set_driving_cell
rename sdc_set_load set_load

# ---- views -----------------------------------------------------------------
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/dwe_top.lef
}
write_timing_model -library_name dwe_top_$corner $views/dwe_top_$corner.lib
