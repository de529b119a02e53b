# ============================================================================
# eco.tcl: dwe_part hold, capacitance and antenna repair after routing
# ============================================================================

source flow/dwe_part/config.tcl
source flow/dwe_part/corridor.tcl
source flow/common/corner_timing.tcl
set build $::env(BUILD_DIR)
set spef_dir $build/eco
file mkdir $spef_dir $build/reports

# ---- fast corner -----------------------------------------------------------
# Only the fast corner is loaded. The port budgets count from the register
# nearest the mean clock arrival, and with both corners loaded the SDC picks
# one that is late at the fast corner, which hid the position hold misses.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $fast_libs { read_liberty $lib }
# The second pass starts from the first pass's database and checks hold
# again on the wires that the first pass routed anew. A rerouted port net
# lost 36 fF there and missed hold by 12 ps.
set pass   $::env(ECO_PASS)
set source [expr {$pass == 1 ? "5_route" : "5_3_eco"}]
set suffix [expr {$pass == 1 ? "" : "_$pass"}]
read_db $build/$source.odb
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use
set block [ord::get_db_block]

# ---- extracted parasitics --------------------------------------------------
# The SDC is read after the parasitics, so that the reference register of
# the port budgets is chosen on extracted clock arrivals.
define_process_corner -ext_model_index 0 nominal

proc extract_fast {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::spef_dir/$name.spef
  write_corner_spefs $::spef_dir/$name.spef $::spef_dir/$name fast
  file delete $::spef_dir/$name.spef
  read_spef $::spef_dir/${name}_fast.spef
}

proc report_hold {name} {
  set file $::build/$name.rpt
  report_worst_slack -min -digits 3 > $file
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 >> $file
  report_design_area >> $file
  puts "[string totitle $name]: [exec head -1 $file]"
}

# Extraction rewrites the router's patches as diagonal wires, which the
# router then refuses (DRT-1010), so the routed database is extracted in a
# session of its own.
if {$::env(ECO_STEP) eq "extract"} {
  extract_fast $source
  exit
}
read_spef $spef_dir/${source}_fast.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef_dir/${source}_fast.spef
report_hold eco${suffix}_before

# ---- placement held --------------------------------------------------------
# Every placed cell is locked, so that legalization moves only the diodes and
# hold buffers that this stage adds, and no routed pin moves.
set locked {}

proc lock_placement {} {
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend ::locked $inst
  }
}

remove_fillers
lock_placement

# ---- antennas on the routed wires ------------------------------------------
check_antennas -report_file $build/reports/antenna_eco_0.rpt
repair_antennas -ratio_margin $antenna_margin
lock_placement

# ---- electrical and hold ---------------------------------------------------
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set old_masters {}
foreach inst [$block getInsts] { dict set old_masters [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental

# ---- registers on branch nets ----------------------------------------------
# Sink clustering leaves a register now and then on a branch net above the
# leaf buffers. One that lies farther from the branch's driver than the tree's
# buffer distance sees the branch's slew at the end of a long wire (155.7 ps
# at typical on u_window.data[123] in run r30-development, over the 150 ps
# limit) and gets its clock a stage early. It gets a leaf buffer of its own,
# of its sibling leaves' master, beside it.
if {$pass == 1} {
  set dbu [$block getDbUnitsPerMicron]
  set single_leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set leaves {}
    set registers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match clkbuf* [$inst getName]]} {
        lappend leaves [[$inst getMaster] getName]
      } elseif {[[$inst getMaster] isSequential]} {
        lappend registers $iterm
      }
    }
    if {$driver eq "NULL" || ![llength $leaves]} continue
    lassign [$driver getLocation] driver_x driver_y
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $clock_buffer_distance * $dbu} continue
      lappend single_leaves [list $iterm [lindex $leaves 0] $x $y]
    }
  }
  foreach single $single_leaves {
    lassign $single iterm master x y
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    insert_buffer -buffer_cell $master -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_single -net_name clknet_single
    puts "Eco: leaf buffer $master for [[$iterm getInst] getName]"
  }
  foreach net [$block getNets] {
    if {[string match clknet_single* [$net getName]]} { $net setSigType CLOCK }
  }
}

# The resizer reads no SPEF, so capacitance is checked here on the extracted
# nets, scaled to the slow corner's maximum RC. A single-drive output whose
# net comes within the margin of its limit takes the double-drive cell. The
# margin leaves room for the wires that the router moves around the changes.
set scene [sta::cmd_scene]
set cap_bound [expr {(1 - $eco_cap_margin / 100.0) * $eco_cap_limit * 1e-12
                     * [dict get $capacitance_factor fast] / [dict get $capacitance_factor slow]}]
foreach net [get_nets *] {
  if {[$net capacitance $scene max] < $cap_bound} continue
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set cell [get_cells -of_objects $driver]
  if {![regsub {_1$} [get_property $cell ref_name] _2 stronger] || ![llength [get_lib_cells -quiet */$stronger]]} continue
  puts "Eco: [get_full_name $cell] to $stronger"
  replace_cell $cell $stronger
}

unset_case_analysis [get_ports $scan_enable]

# Every hold endpoint under the margin gets a delay cell at its own data pin,
# one a round. Padding the port instead would also delay the position input
# to the corner registers, which have under 0.8 ns of setup slack at slow.
# Removal paths from the reset are left alone, because they pass and padding
# the reset tree costs recovery at slow. Scan enable stays free, as in the
# flow's hold repair, so that shift paths are padded too.
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
  set pins {}
  foreach end [find_timing_paths -path_delay min -group_path_count 10000 -slack_max $eco_hold_margin] {
    if {[$end check_role] ne "hold"} continue
    lappend pins [$end pin]
  }
  puts "Eco: hold round $round, [llength $pins] endpoints under [format %.3f $eco_hold_margin] ns"
  if {![llength $pins]} break
  foreach pin $pins {
    # Distinct cell and net names, because a net named like a cell is read back
    # from SPEF without its parasitics.
    insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
  }
}
set_case_analysis 0 [get_ports $scan_enable]

# Added and resized cells are legalized and their nets routed again from
# scratch, because the old wires still reach the pins that moved.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_masters $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName]} continue
  $inst setPlacementStatus PLACED
  lappend changed $inst
}
legalize
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "Eco: [llength $changed] cells added or resized, $rerouted nets unrouted"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
lock_placement

# ---- detailed route and antenna rounds -------------------------------------
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
  set violations [check_antennas -report_file $build/reports/antenna_eco_$round.rpt]
  puts "Eco: round $round, $violations antenna nets"
  if {$violations == 0} break
  repair_antennas -ratio_margin $antenna_margin
  lock_placement
  detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
}
check_antennas -report_file $build/reports/antenna.rpt

# ---- fill and database -----------------------------------------------------
foreach inst $locked { $inst setPlacementStatus PLACED }
filler_placement $fill_cells
check_placement -verbose
write_db $build/5_3_eco.odb

# ---- hold after the ECO ----------------------------------------------------
extract_fast eco$suffix
report_hold eco${suffix}_after
