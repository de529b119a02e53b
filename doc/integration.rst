..
   ===========================================================================
   integration.rst: integration notes for the SoC
   ===========================================================================

==================================
Alfreton-DWE integration notes
==================================

Alfreton-DWE is delivered as one hard block, ``dwe_top``, a strip of
5492.80 x 1168.02 um that holds the top level with its two SRAMs at the center
and four copies of the hardened partition ``dwe_part``. It runs on one clock,
``clk`` at 117.5 MHz, with one asynchronous reset, ``rst_n``. It takes its
commands from the ISP to the north on a 32-bit AXI4-Stream input, returns
status on a 32-bit AXI4-Stream output, and reads and writes memory through a
64-bit AXI4 master at the NoC port to the south. The ports and their behavior
are given in the Alfreton-DWE interface specification, and the structure and
budgets in the Alfreton-DWE specification. These notes give what the SoC must
provide around the block. Every figure names the run that produced it.

1 Outline and pins
==================

The block is placed in R0 with the ISP to the north and the NoC to the south.
Its pins are in the following table, as the abstract of run
``r10-first-pass`` places them. Positions are counted from the block's lower
left corner.

===========================================  ======  ======  ===========================  ====================
Pins                                         Edge    Count   x (um)                       Layer
===========================================  ======  ======  ===========================  ====================
``cmd_*``, ``sts_*``, ``rst_n``, ``scan_*``  north   88      2,704.20 to 2,788.92         Metal2 and Metal4
``clk``                                      north   1       2,737.87 to 2,739.51         TopMetal1
``axi_*``                                    south   224     2,639.40 to 2,853.72         Metal2 and Metal4
``VDD``, ``VSS``                             north   194     2.90 to 5,480.10             TopMetal2
``VDD``, ``VSS``                             south   194     2.90 to 5,480.10             TopMetal2
===========================================  ======  ======  ===========================  ====================

The signal pins on Metal2 and Metal4 alternate on a pitch of 0.96 um, each
0.24 um wide and 1 um deep. There are no pins on the east and west ends. The
clock pin is 1.64 um square on TopMetal1, at the top of the H-tree's drop to
its root buffer, so the SoC's clock net must reach it on TopMetal1.

2 Hand-off views
================

``make handoff`` collects the views of both levels into ``build/handoff`` from
the routed databases and the sign-off runs, with a SHA-256 list of every file.
The views of ``dwe_top`` are in the following table. The partition's views are
handed over beside them for flat analysis.

=======================  ==============================================================
File                     Content
=======================  ==============================================================
``dwe_top.gds``          layout of the whole block, with the partitions and SRAMs merged
``dwe_top.lef``          abstract: pins, supply straps and blockages
``dwe_top_slow.lib``     timing model at 1.08 V, 125 C
``dwe_top_typ.lib``      timing model at 1.20 V, 25 C
``dwe_top_fast.lib``     timing model at 1.32 V, -40 C
``dwe_top.v``            netlist of the top, with the partitions as instances
``dwe_top_slow.spef``    parasitics with maximum RC, from the sign-off extraction
``dwe_top_fast.spef``    parasitics with minimum RC, from the sign-off extraction
``dwe_top.func.sdc``     constraints in functional mode
``dwe_top.shift.sdc``    constraints in scan shift
=======================  ==============================================================

Each timing model is written in a session of its own, with no driving cell or
load on the ports, so that the SoC's own drivers and loads apply. The SDC
files take the mean clock arrival at the registers from the sign-off
command's SDC procedures (``at_mean_arrival``), which the SoC's timer must provide
or replace with the figures of section 3.

3 Clock
=======

``clk`` enters at the north pin and drives the H-tree root buffer through a
575.84 um TopMetal1 drop. Its input capacitance in the slow timing model is
0.099 pF. The port budgets count from the mean clock arrival at the top's
registers, so the SoC balances its own registers on the block's ports against
that arrival. The figures of run ``r10-first-pass`` are in the following
table.

===============================================  ===========  ===========
Figure                                           Slow         Fast
===============================================  ===========  ===========
mean arrival at the top's registers              2.999 ns     1.274 ns
top's registers, earliest to latest (late)       3.002 to     1.276 to
                                                 3.194 ns     1.359 ns
maximum clock tree path in the timing model      2.830 ns     1.212 ns
insertion delay over both levels                 3.194 ns     1.359 ns
===============================================  ===========  ===========

The first two rows come from the final stage's report, the third from the
slow and fast timing models, and the last from the flat timing of both levels
with extracted parasitics. The tree is described in the hand-off note Clock
H-tree. Scan shift uses the same pin at 40 ns (25 MHz).

4 Port timing
=============

Each port budget is the delay that the SoC may take outside the block, counted
from the mean clock arrival at the top's registers (section 3). The budgets of
the functional mode are in the following table. The constraints assume an
``sg13g2_buf_4`` driving every input, a load of 20 fF on the ``cmd_*`` and
``sts_*`` ports and 10 fF on the other outputs.

=====================================  ============  ==========================================
Ports                                  In and out    Reason
=====================================  ============  ==========================================
``cmd_*``, ``sts_*``                   4.3 ns        the ISP's stream logic is on its far side
``axi_*``                              3.4 ns        the NoC port is at the south edge
``scan_*``                             3.4 ns        16 ns in scan shift
``rst_n``                              4.0 ns max    asynchronous, no hold check
=====================================  ============  ==========================================

The minimum delay of every input and output is 0. In scan shift, every
functional input and output has 16 ns of the 40 ns period. The fixed AXI4
fields that are not brought out as ports (IDs, size, burst type, strobes) are
tied at the NoC port as section 1.1 of the Alfreton-DWE interface
specification states.

5 Reset
=======

``rst_n`` is active low, asserted asynchronously and released synchronously
inside the block. The SoC must hold it low for at least 4 cycles of ``clk``
with the clock running, which covers the two-stage synchronizer and the
distribution register behind it. The block's reset behavior is in the
following table.

==============================  ===========================================================
Item                            Behavior
==============================  ===========================================================
what assertion clears           every control register of the top and the four partitions,
                                at once. SRAM contents are kept and never read before they
                                are written again.
release                         every register leaves reset on the third rising edge of
                                ``clk`` after ``rst_n`` rises
ports in reset                  no transfer is accepted or offered: ``cmd_tready``,
                                ``sts_tvalid``, ``axi_arvalid``, ``axi_rready``,
                                ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are 0
first cycle after release       ``cmd_tready`` is 1 and a command word can be accepted
partners                        ``rst_n`` must also reset the NoC's AXI slave port and the
                                ISP's stream logic (ARESETn), so that no partner is left in
                                the middle of a transfer
scan shift                      ``rst_n`` must be held at 1
==============================  ===========================================================

There is one reset domain. The partitions take their reset from distribution
registers in the top, so the SoC sees only the one pin.

6 Power
=======

The block is fed on TopMetal2 only. Its grid ends in TopMetal2 straps that run
north to south over the whole strip, on top of the TopMetal1 straps of both
levels, and that end in feed pins 10 um long at the north and south edges. The
SoC's supply straps must meet every feed pin at both edges. The straps of run
``r10-first-pass`` are in the following table.

============  ======  ==========  ===================================
Net           Straps  Width (um)  Spacing to the next strap (um)
============  ======  ==========  ===================================
``VDD``       96      2.2         30.0 to 83.6
``VSS``       98      2.2         24.0 to 91.2
============  ======  ==========  ===================================

The static IR drop limit of 3% per rail is split between the levels, whose
drops add. The shares and the figures of run ``r10-first-pass`` are in the
following table.

=============================================  ======  ===========================
Level                                          Share   Measured
=============================================  ======  ===========================
``dwe_part``, TopMetal1 pins to its cells      1.5%    0.136%
``dwe_top``, feed pins to the partition pins   1.5%    not computed
and the top's cells
=============================================  ======  ===========================

The top's drop was not computed in run ``r10-first-pass``, because its VDD and
VSS were cut off from the grid at ``u_part_w1`` and the west end channel. The
partition's sign-off power check gave 42.9 mW for ``u_part_e0`` on the
top-level testbench at 117.5 MHz (run ``r10-first-pass``). No power figure of
the top was recorded in that run.

7 Scan and test
===============

Every register is a scan flop. The block has eight scan chains with the ports
``scan_in[7:0]``, ``scan_out[7:0]`` and ``scan_en``, shifted at 25 MHz. The test
modes are in the following table.

=========  ========  ===========  =========  =======================================
Mode       ``clk``   ``scan_en``  ``rst_n``  Ports
=========  ========  ===========  =========  =======================================
``func``   8.51 ns   0            driven     section 4
``shift``  40 ns     1            1          16 ns in and out of every port
=========  ========  ===========  =========  =======================================

Top chain 2p + k passes through the top's own registers and through chains k
and k + 2 of partition p, counted from 0 at ``u_part_w1``. Each chain has one
lockup latch (``sg13g2_dllrq_1``) where it passes from one clock tap to
another. Clock gates are scan-enabled gates whose test pin is on ``scan_en``.
While ``scan_en`` is 1 the distributed reset is held inactive, so that
shifting never clears a register. The chains of run ``r10-first-pass``, as the
scan shift simulation traced them in the routed netlists, are in the following
table.

===================================  ==========  ===============
Chains                               Flops each  Lockup latches
===================================  ==========  ===============
0, 2, 4                              1,145       1 each
1, 3, 7                              1,147       1 each
5, 6                                 1,146       1 each
Total                                9,168       8
===================================  ==========  ===============

The reset synchronizer and the reset distribution registers are meant to
stand outside the chains, held by ``rst_n`` in test, so that the capture cycle
after a shift cannot clear a partition. In run ``r10-first-pass`` the seven
reset registers were still on chain 7. The scan shift simulation passed on
every chain of both levels in that run.

The SRAMs' BIST ports are tied off inside the block, and their ``*_DLY`` pins
are tied to 1, so the block has no memory test port.

8 Keep-outs and routing over the block
======================================

The SoC must route no signal over the block. Its abstract blocks every layer
from Metal1 to TopMetal2 over the whole outline, and the block's TopMetal2
carries power only. The SoC reaches the signal pins from outside the north and
south edges, and the supply only at the feed pins. The block has no pins on its
east and west ends and needs no routing there. Inside the block the partitions
route on Metal1 to Metal4 with their grid on Metal5 and TopMetal1, the top
routes on Metal1 to Metal5, and the H-tree uses TopMetal1 and Metal5.

9 State of the block
====================

The block is not signed off. Run ``r10-first-pass`` is the first full pass of
both levels to GDS. Its open items that concern the SoC are in the following
table, and every open item stands in the project's pending list with its
figure.

===============================  ===========================================================
Item                             State in run ``r10-first-pass``
===============================  ===========================================================
top setup, slow                  -0.869 ns on 26 endpoints, from ``axi_rvalid`` to the west
                                 fill registers
clock skew, slow                 0.961 ns against 0.7 ns, between the top's and the
                                 partitions' registers
top grid                         VDD and VSS cut off at ``u_part_w1`` and the west end
                                 channel, so the top's IR drop is not computed
top DRC                          no result, because the run had not finished the kit's deck
antennas                         28 nets in the partition and 10 in the top break the rule
===============================  ===========================================================
