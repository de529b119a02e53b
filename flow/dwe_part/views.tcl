# ============================================================================
# views.tcl: dwe_part timing view of one corner
# ============================================================================

# One corner a session, because with several loaded the fast view takes the
# slow corner's clock-to-output and hides hold misses at the top.
set corner   $::env(CORNER)
source flow/$::env(DESIGN)/config.tcl
set build    $::env(BUILD_DIR)
set_thread_count $threads

set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typ)  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_lib(slow) $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
set sram_lib(typ)  $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib
set sram_lib(fast) $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib
read_db $build/6_final.odb
read_liberty $cell_lib($corner)
read_liberty $sram_lib($corner)

# The sign-off extraction of this corner, as handed off (maximum RC at slow,
# minimum RC at fast and typical RC at typ)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(SDC_FILE)
write_timing_model -library_name dwe_part_$corner $build/views/dwe_part_$corner.lib
