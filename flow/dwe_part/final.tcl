# ============================================================================
# final.tcl: dwe_part final database, netlist, parasitics and abstract
# ============================================================================

source flow/common/stage.tcl
read_db $build/5_3_eco.odb
source $platform_dir/setRC.tcl
set views $build/views
file mkdir $views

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
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/dwe_part.spef

# ---- abstract --------------------------------------------------------------
write_abstract_lef $views/dwe_part.lef
exec python3 flow/common/abstract_slot.py $views/dwe_part.lef
