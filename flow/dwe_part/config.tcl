# ============================================================================
# config.tcl: dwe_part flow settings by stage
# ============================================================================

set design                dwe_part
set threads               [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# ---- kit -------------------------------------------------------------------
set platform_dir          $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir              $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master           RM_IHPSG13_2P_512x32_c2_bm_bist
set tech_lef              $platform_dir/lef/sg13g2_tech.lef
set cell_lef              $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef              $sram_dir/lef/$sram_master.lef
set slow_libs             [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                                $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs             [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                                $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
set site                  CoreSite
set tie_high              {sg13g2_tiehi L_HI}
set tie_low               {sg13g2_tielo L_LO}

# ---- synthesis -------------------------------------------------------------
set synth_keep_cost       2000
set synth_driver          sg13g2_buf_4
set synth_load_ff         6.0
set synth_period_ps       8510
set synth_dont_use        {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
                           sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2
                           sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_dlygate4sd*
                           sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# ---- floorplan -------------------------------------------------------------
set utilization           0.52
set core_rows             307
set core_margin_x         4.80
set core_margin_y         3.78
# The channels beyond the logic region are kept free of logic, which crossed
# the banks there and overflowed global routing, so the logic region is sized
# for the cells alone and sets the outline.
set min_logic_width       360.0
set bank_pattern          {u_bank_([0-3])}
# Banks 0 and 2 take the same write data, as do 1 and 3, so each pair faces
# one pin channel and its write-data nets stay inside that channel.
set bank_column           {0 2 1 3}
set channel_open_depth    60.0
set outer_port_pattern    outer_*
set pin_channel           80.0
set macro_halo            8.0

# ---- pins ------------------------------------------------------------------
set pin_layer             Metal3
set pin_pitch             0.84
set pin_depth             0.60
set test_pin_gap          6.0
set clock_pin_layer       Metal4
set clock_pin_size        {0.60 2.00}

# ---- power grid ------------------------------------------------------------
set rail_width            0.44
set strap_m4_width        1.2
set strap_m5_width        1.2
set strap_m5_rows         6
set strap_tm1_width       2.2
set strap_tm1_pitch       75.6
set strap_tm1_offset      13.6
set trunk_slot_height     6.0

# ---- placement -------------------------------------------------------------
set place_density         0.60
set place_dont_use        {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set repair_slew_margin    20
set repair_cap_margin     20
# The filter's product path lost about 0.3 ns between its repair at global
# route and sign-off once the spares and the scan-enable tree were in, so
# setup is repaired to 0.25 ns.
set repair_setup_margin   0.25
set capture_pin_pattern   B_DOUT*
set scan_chains           4
set scan_stripe           30.24
set scan_enable           scan_en
set scan_in_pattern       {scan_in[%d]}
set scan_out_pattern      {scan_out[%d]}
set scan_data_pin         SCD
set scan_enable_pin       SCE
set scan_output_pin       Q
set reset_port            rst_n
set reset_tree_fanout     8
set reset_tree_cells      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set scan_enable_tree_fanout 8
set scan_enable_tree_cells  {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8}
set spare_reach           140
set spare_reach_repair    140

# ---- clock tree ------------------------------------------------------------
set clock_root_buffer     sg13g2_buf_16
set clock_buffers         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size    8
set clock_cluster_diameter 60
set clock_buffer_distance 100
set repair_hold_margin    0.10
set reset_pad_cell        sg13g2_dlygate4sd1_1
set reset_pad_limit       6

# ---- routing ---------------------------------------------------------------
set min_signal_layer      Metal2
set max_signal_layer      Metal4
set track_pitch_x         0.48
set track_pitch_y         0.42
set route_adjustments     {Metal2 0.5 Metal3 0.15 Metal4 0.15}
set antenna_margin        30
set fill_cells            {sg13g2_fill_2 sg13g2_fill_1}
set route_end_iteration   64

# Wire parasitics of the partition's own extraction, nominal, in kohm and pF
# per um. Resistance is the rule deck's for a minimum-width wire, and 20 ohm
# per cut as in the technology LEF. Capacitance is the least-squares fit of
# measure/layer_rc.py (make layer_rc) over the 2,509 signal nets of 50 um or
# more in the extracted 1.3 partition of run r27-release. The signal and
# clock values are means over the layers, weighted by the routed length of
# those nets and of its 319 clock nets. Metal1 and Metal5 carry no signal
# wire and keep the platform's values.
set layer_rc {
  Metal2   4.40E-04   1.48E-04
  Metal3   4.40E-04   1.84E-04
  Metal4   4.40E-04   1.56E-04
}
set via_resistance {
  Via1     2.0E-02
  Via2     2.0E-02
  Via3     2.0E-02
}
set signal_rc             {4.40E-04 1.68E-04}
set clock_rc              {4.40E-04 1.55E-04}

# Sign-off reads the one extraction with capacitance 1.12 times nominal at
# slow and 0.88 times at fast, and resistance as extracted.
set capacitance_factor    {slow 1.12 fast 0.88}

proc set_wire_parasitics {} {
  source $::platform_dir/setRC.tcl
  foreach {corner factor} $::capacitance_factor {
    foreach {layer resistance capacitance} $::layer_rc {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $factor}]
    }
    foreach {via resistance} $::via_resistance {
      set_layer_rc -corner $corner -via $via -resistance $resistance
    }
    lassign $::signal_rc resistance capacitance
    set_wire_rc -corner $corner -signal -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    lassign $::clock_rc resistance capacitance
    set_wire_rc -corner $corner -clock -resistance $resistance -capacitance [expr {$capacitance * $factor}]
  }
}

# ---- eco -------------------------------------------------------------------
# Single-drive outputs have the kit's default limit of 0.3 pF.
set eco_cap_limit         0.300
set eco_cap_margin        10
# Rerouting the long port nets from the outer edge moved their hold slack by
# up to 54 ps, so the hold margin covers that.
set eco_hold_margin       0.10
set eco_hold_cell         sg13g2_dlygate4sd1_1
set eco_hold_rounds       4
set eco_antenna_rounds    4

# ---- checks ----------------------------------------------------------------
set check_max_utilization 0.70
