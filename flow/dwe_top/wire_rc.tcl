# ============================================================================
# wire_rc.tcl: signal wire capacitance fitted to the top's extraction
# ============================================================================

# The platform's figures come from small blocks. On the top's long wires they
# gave 60 to 80% of the extracted capacitance, and 40% on Metal5, so repair
# left slew and load misses that only extraction showed. These values are
# fitted to the routed and extracted top of run r10-first-pass, per micron of
# routed length on nets over 50 um. Resistance stays at the platform's. The
# values apply from the clock tree stage on, so the placed database keeps the
# platform's, from which htree.py models the drawn trunks.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 2.5E-04
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 3.0E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 2.5E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 2.9E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.2E-04
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 2.7E-04
