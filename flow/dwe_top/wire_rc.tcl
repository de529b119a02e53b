# ============================================================================
# wire_rc.tcl: wire parasitics of the top's extraction, by corner
# ============================================================================

# ----------------------------------------------------------------------------
# Nominal values
# ----------------------------------------------------------------------------
# Resistance per um is the rule deck's for a minimum-width wire and per cut
# the technology LEF's, which the extraction uses. Capacitance per um is the
# least-squares fit of measure/layer_rc.py (make layer_rc) over the 3,346
# signal nets of 50 um or more in the extracted 1.3 top of run r27-release.
# The signal and clock values are means over the layers, weighted by the
# routed length of those nets and of its 493 clock nets of 50 um or more.
# Units are kohm and pF.
set layer_rc {
  Metal1   6.875E-04  1.63E-04
  Metal2   4.40E-04   1.45E-04
  Metal3   4.40E-04   1.70E-04
  Metal4   4.40E-04   1.48E-04
  Metal5   4.40E-04   1.97E-04
}
set via_resistance {
  Via1     2.0E-02
  Via2     2.0E-02
  Via3     2.0E-02
  Via4     2.0E-02
  TopVia1  4.0E-03
  TopVia2  2.2E-03
}
set signal_rc {4.54E-04  1.62E-04}
set clock_rc  {4.43E-04  1.57E-04}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Sign-off reads the one extraction with capacitance 1.12 times nominal at
# slow and 0.88 times at fast, and resistance as extracted. A session with
# one corner (placement) has only slow libraries, so it takes the slow factor.
# The drawn H-tree trunks keep the pi models that htree.py derives from the
# technology LEF, alike at both corners.
set capacitance_factor {slow 1.12 fast 0.88 default 1.12}
foreach corner [sta::scenes] {
  set factor [dict get $capacitance_factor $corner]
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $factor}]
  }
  foreach {via resistance} $via_resistance {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }
  lassign $signal_rc resistance capacitance
  set_wire_rc -corner $corner -signal -resistance $resistance -capacitance [expr {$capacitance * $factor}]
  lassign $clock_rc resistance capacitance
  set_wire_rc -corner $corner -clock -resistance $resistance -capacitance [expr {$capacitance * $factor}]
}
