# ============================================================================
# abstract.tcl: partition abstract for the top before its views exist
# ============================================================================

# The partition's signed views replace this abstract once they are written.
# Until then the top is planned from the partition's latest placed database,
# with a timing model of the slow corner from that placement.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set output   $::env(TOP_BUILD)/abstract
file mkdir $output

read_db $::env(PART_DB)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_sdc constraints/dwe_part.func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_abstract_lef $output/dwe_part.lef
write_timing_model -library_name dwe_part_slow $output/dwe_part_slow.lib
