..
   ===========================================================================
   r09-part-route.rst: partition floorplan for routing
   ===========================================================================

==============================================
r09-part-route: dwe_part floorplan for routing
==============================================

The placement of run r03 overflowed global routing by 13,743 (Metal3 7,353)
with the layer adjustments of the final flow (Metal2 0.5, Metal3 and Metal4
0.15). Almost all of it lay over the banks, where Metal2 to Metal4 have no
resource::

    Horizontal congestion  capacity:0 usage:1 overflow:1
    srcs: net:net2677     (driver in the corridor, loads on banks 0 and 2)

The placer had spread logic at its target density over the pin channels and
the corridor, so nets joined cells on both sides of a bank. The SRAM pins span
the whole 685 um of each bank's edge, and the write data of banks 0 and 2 was
one net in two pin channels.

The floorplan was changed in the following steps, each judged by a
global-route probe of the placement or of the clock tree.

=====================================================================  ==============
Change                                                                 Overflow
=====================================================================  ==============
r03 floorplan, logic region 228 um                                     13,743
banks 0 and 2, and 1 and 3, face one pin channel each, logic region
360 um, soft blockages over the channels beyond 60 um and the
corridor                                                               103
read-data registers moved beside their DOUT pins                       116
corridor kept free of cells that serve a pin channel (4_cts)           0
=====================================================================  ==============

Moving the read-data registers beside their pins took the SRAM read path from
+0.21 to +0.69 ns at placement (ideal clock). The wider logic region sets the
outline at 1063.20 x 1168.02 um, with a netlist utilization of 39%.

Three attempts failed on the way and are kept here. Registers of the outer
chain ports placed beside their pins crowded the corridor's outer end and
overflowed by 1,206. A hard blockage over the corridor pushed the port
buffers into the pin channels, 6,041. Leaving scan enable under case analysis
during electrical repair left its 1,645-pin net unbuffered, and global routing
of the clock tree then did not converge in 100 iterations.
