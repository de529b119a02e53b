# ============================================================================
# synth.tcl: dwe_part synthesis to sg13g2 cells
# ============================================================================

yosys -import
source flow/dwe_part/config.tcl
set out $::env(BUILD_DIR)

# ---- libraries and RTL -----------------------------------------------------
set cell_lib [lindex $slow_libs 0]
set sram_lib [lindex $slow_libs 1]
read_liberty -setattr liberty_cell -lib $cell_lib
read_liberty -setattr liberty_cell -lib $sram_lib
read_slang --top $design --keep-hierarchy -D SYNTHESIS {*}$::env(RTL_FILES)
hierarchy -check -top $design
chformal -remove
setattr -unset init

# ---- coarse synthesis, keep large modules ----------------------------------
# Modules above the keep cost stay whole, so ABC maps the filter and the
# stepper each as its own cone, as their pipelines were written.
synth -top $design -run :fine
cellmatch -derive_luts =A:liberty_cell
set nand_area [rtlil::get_attr -mod -string sg13g2_nand2_1 area]
foreach cell [tee -q -s result.string select -list-mod =A:area =A:liberty_cell %i] {
  set area [rtlil::get_attr -mod -string $cell area]
  rtlil::set_attr -mod -uint $cell gate_cost_equivalent [expr {int($area / $nand_area)}]
}
keep_hierarchy -min_cost $synth_keep_cost
synth -top $design -flatten -run coarse:fine
synth -top $design -run fine:check
opt -purge

# ---- register names --------------------------------------------------------
# Registers take the name of their RTL signal, so that equivalence and the
# scan stitcher see the designer's names.
splitnets
yosys rename -wire t:*DFF*

# ---- mapping ---------------------------------------------------------------
set dont_use {}
foreach cell $synth_dont_use { lappend dont_use -dont_use $cell }
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $synth_driver"
puts $file "set_load $synth_load_ff"
close $file

# The area-recovery script also maps for delay, and on this kit it was
# faster than the speed script with its repeated restructuring.
abc -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c" \
  -liberty $cell_lib {*}$dont_use -constr $constraints -D $synth_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# ---- reports and netlist ---------------------------------------------------
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat -liberty $cell_lib -liberty $sram_lib
check -assert -mapped

# Buffers and ties are left out of the logic count, since placement removes
# ABC's buffers and repair sizes its own.
set all_cells [tee -q -s result.string select -count t:sg13g2_*]
set logic_cells [tee -q -s result.string select -count t:sg13g2_* t:sg13g2_buf_* %d t:sg13g2_tie* %d]
set file [open $out/synth_cells.txt w]
puts $file "cells        [lindex $all_cells end-1]"
puts $file "logic_cells  [lindex $logic_cells end-1]"
close $file
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
