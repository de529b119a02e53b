# ============================================================================
# wire_rc.tcl: signal wire capacitance fitted to the top's extraction
# ============================================================================

# Capacitance per micron of routed length is fitted to nets over 50 um in the
# extracted top of run r10-first-pass, because the platform's values gave 60
# to 80% of it and 40% on Metal5. Resistance stays at the platform's. These
# values apply from the clock tree stage on, and htree.py models the drawn
# trunks with the platform's.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 2.5E-04
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 3.0E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 2.5E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 2.9E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.2E-04
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 2.7E-04
