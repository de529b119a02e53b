..
   ===========================================================================
   r03-part-place.rst: partition placement
   ===========================================================================

================================
r03-part-place: dwe_part placed
================================

``make place`` took the partition from synthesis to a legal placement with
scan flops stitched into four chains (398, 398, 398 and 399 flops). The die is
950.88 x 1168.02 um. The outline follows the synthesized cell area at 52%
utilization of the area outside the SRAMs and their 8 um halos, and the
measured figure is 50.3% for the netlist's cells and 58.5% for everything
placed. The SRAM column stands on the outer (east) edge with 80 um pin
channels and a 121.4 um corridor. ``make check_floorplan`` passed all 32 items
and was seen to fail on three damaged copies (a flipped bank, a flop in the
trunk slot rows, a missing grid strap).

Timing at the slow corner, functional SDC, is in the following table.

========================================================  =========
Path                                                      Slack (ns)
========================================================  =========
``rst_n`` to ``descriptor_fields[14]`` (recovery)         +0.41
``u_weights/weights_x[38]`` to the horizontal product     +0.52
SRAM read data to its capture register                    +1.5
========================================================  =========

Hold is -0.57 ns with ideal clocks at the SRAM inputs and is left to the
clock-tree stage. A global-route probe outside the flow (Metal2 to Metal4,
adjustments 0.65, 0.15, 0.15) overflowed by 7,357, about 6,700 of it over the
SRAMs on tracks that the macro LEF leaves partly open and 445 in the corridor.
The route stage needs routing blockages over the banks and a wider logic
region (228 um now against the specification's first estimate of 320 um)
before detailed routing.
