# ============================================================================
# abstract.tcl: partition abstract for the top before its views exist
# ============================================================================

# Each corner runs in a session of its own, because with several corners
# loaded the fast model takes the slow clock-to-output.
set corner   $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set output   $::env(TOP_BUILD)/abstract
file mkdir $output

read_db $::env(PART_DB)
set cell_lib(slow) sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typ)  sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_lib(slow) RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
set sram_lib(typ)  RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
set sram_lib(fast) RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty $platform/lib/$cell_lib($corner)
read_liberty $sram_dir/lib/$sram_lib($corner)
read_sdc constraints/dwe_part.func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# From the partition's clock tree on, the model carries its insertion delay
# and the clock pin loads only the tree's first buffer.
if {[llength [get_cells -quiet clkbuf_*]]} {
  set_propagated_clock [all_clocks]
}

if {$corner eq "slow"} {
  write_abstract_lef $output/dwe_part.lef
  exec python3 flow/common/abstract_slot.py $output/dwe_part.lef
}
write_timing_model -library_name dwe_part_$corner $output/dwe_part_$corner.lib
