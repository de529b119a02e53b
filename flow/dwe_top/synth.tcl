# ============================================================================
# synth.tcl: top-level synthesis with the partition as a black box
# ============================================================================

yosys -import

set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_lib    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set build       $::env(TOP_BUILD)
set dont_use    {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
read_liberty -lib -overwrite $cell_lib
read_liberty -lib $sram_lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# The partition is hardened on its own, so only its ports are read here.
read_slang --top dwe_top --blackboxed-module dwe_part {*}$::env(TOP_RTL)
hierarchy -check -top dwe_top

# Every partition and the top logic get a reset register of their own, placed
# near the logic it clears. Kept, or synthesis merges the five into one.
yosys proc
yosys {setattr -set keep 1 w:u_reset_*.released %ci1 t:* %i}
chformal -remove
# The netlist reader of the timer takes no parameters on a macro instance.
setparam -unset COEF_BITS t:dwe_part
delete {t:$print}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
synth -top dwe_top -flatten -run begin:fine
synth -top dwe_top -run fine:check
opt -purge
yosys rename -wire

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
techmap -map $platform/cells_latch.v
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# The delay script was slower here than the area one, which sizes as it maps.
abc -liberty $cell_lib {*}$dont_use_args -D 8510 \
    -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $build/reports/synth_check.txt check
tee -o $build/reports/synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
