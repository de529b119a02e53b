# ============================================================================
# views.tcl: dwe_top abstract, or timing view of one corner
# ============================================================================

set view $::env(VIEW)
set out  $::env(TOP_VIEWS)
file mkdir $out

# ---- abstract --------------------------------------------------------------
# The abstract needs the database, so it is written by OpenROAD in a session
# of its own. The timing views below are written by sta.
if {$view eq "abstract"} {
  read_db $::env(TOP_BUILD)/6_final.odb
  write_abstract_lef -bloat_occupied_layers $out/dwe_top.lef
  exit
}

# ---- libraries -------------------------------------------------------------
# One corner a session, because with several loaded the fast view takes the
# slow corner's clock-to-output and hides hold misses in the SoC.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_lib(slow) sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typ)  sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_pvt(slow) slow_1p08V_125C
set sram_pvt(typ)  typ_1p20V_25C
set sram_pvt(fast) fast_1p32V_m55C
read_liberty $platform/$cell_lib($view)
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/${sram}_$sram_pvt($view).lib
}

# ---- netlists --------------------------------------------------------------
# The partition is read as its netlist, not as its timing view. The model
# writer takes the clock-tree path from the clock net alone and drops the
# latency inside a hardened block, so a view written over the partitions'
# views loses their trees (0.22 ns against 1.14 ns at fast in release 1.0).
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design dwe_top

set copies {}
foreach cell [get_cells -filter "ref_name == dwe_part" *] {
  lappend copies [get_full_name $cell]
}
set copies [lsort $copies]
if {$copies ne {u_part_e0 u_part_e1 u_part_w0 u_part_w1}} {
  error "partition copies found: $copies"
}

# ---- parasitics ------------------------------------------------------------
# The sign-off extraction of each level, as handed off
read_spef $::env(TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(PART_SPEF)
}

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

# The SDC cuts scan data at the partitions' scan_in pins, which are leaf pins
# of the partition macro there. Here they are hierarchical, so -to matches
# nothing, and the same cut is made through them.
set_false_path -through [get_pins {u_part_*/scan_in[*]}]

# rst_n is asynchronous with a bound of 4.0 ns to the synchronizer. The model
# writer turns that bound into a setup arc against clk less the clock
# latency (-1.63 ns at slow), which would let the SoC take over 10 ns. The
# view carries no arc on rst_n, and the integration notes give the bound.
set_false_path -from [get_ports rst_n]

# ---- view ------------------------------------------------------------------
write_timing_model -library_name dwe_top_$view $out/dwe_top_$view.lib
