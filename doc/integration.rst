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
budgets in the Alfreton-DWE specification. Every figure below names the run
that produced it, which is release run ``r12-release`` throughout.

1 Outline and pins
==================

The block is placed in R0 with the ISP to the north and the NoC to the south.
Its pins are in the following table, as the final database of run
``r12-release`` places them. Positions are counted from the block's lower
left corner.

===========================================  ======  ======  ===========================  ====================
Pins                                         Edge    Count   x (um)                       Layer
===========================================  ======  ======  ===========================  ====================
``cmd_*``, ``sts_*``, ``rst_n``, ``scan_*``  north   88      2,704.20 to 2,788.92         Metal2 and Metal4
``clk``                                      north   1       2,737.87 to 2,739.51         TopMetal1
``axi_*``                                    south   224     2,639.40 to 2,853.72         Metal2 and Metal4
``VDD``                                      north   96      17.90 to 5,480.10            TopMetal2
``VDD``                                      south   96      17.90 to 5,480.10            TopMetal2
``VSS``                                      north   98      2.90 to 5,465.10             TopMetal2
``VSS``                                      south   98      2.90 to 5,465.10             TopMetal2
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
command's SDC procedures (``at_mean_arrival``), which the SoC's timer must
provide or replace with the figures of section 3. The views of run
``r12-release`` were collected by ``make handoff`` from its databases and
sign-off runs after its whole sign-off.

3 Clock
=======

``clk`` enters at the north pin and drives the H-tree root buffer through a
575.84 um TopMetal1 drop, which also carries an antenna diode beside the root.
Its input capacitance in the slow timing model is 0.101 pF. The port budgets
count from the mean clock arrival at the top's registers, so the SoC balances
its own registers on the block's ports against that arrival. The figures of run
``r12-release`` are in the following table.

===============================================  ===========  ===========
Figure                                           Slow         Fast
===============================================  ===========  ===========
mean arrival at the top's registers              2.236 ns     0.962 ns
top's clock pins, earliest to latest (late)      2.315 to     0.996 to
                                                 2.383 ns     1.024 ns
insertion delay over both levels                 2.449 ns     1.140 ns
skew over both levels                            0.213 ns     0.145 ns
===============================================  ===========  ===========

The first two rows come from the final stage's report, over the top's 2,794
clock pins of registers, lockup latches and SRAMs. The last two come from
``measure/clock.py`` on the flat netlists of both levels with extracted
parasitics. The top's own tree is delayed so that its registers are clocked in
the middle of the partitions' register arrival range, which keeps the port
registers of both levels at about one arrival. The tree is described in the
hand-off note Clock H-tree, section 1. Scan shift uses the same pin at 40 ns
(25 MHz).

The SoC must balance against the arrivals in this table, not against the
clock-tree path of the top's Liberty views. Those views give 0.22 to 0.85 ns
at fast and 0.45 to 2.05 ns at slow, with a maximum below the minimum on some
edges. Their cause was not found, and they are a known fault of the hand-off
views.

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
functional input and output has 16 ns of the 40 ns period. Every AXI read beat
is captured in a register at the pins and ``axi_rready`` is driven from a
register, so no output of the read channel depends combinationally on an
input. The fixed AXI4 fields that are not brought out as ports (IDs, size,
burst type, strobes) are tied at the NoC port as section 1.1 of the
Alfreton-DWE interface specification states.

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
ports in reset                  no transfer is accepted or offered, so ``cmd_tready``,
                                ``sts_tvalid``, ``axi_arvalid``, ``axi_rready``,
                                ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are 0
first cycle after release       ``cmd_tready`` is 1 and a command word can be accepted
partners                        ``rst_n`` must also reset the NoC's AXI slave port and the
                                ISP's stream logic (ARESETn), so that no partner is left in
                                the middle of a transfer
scan shift and capture          ``rst_n`` must be held at 1
==============================  ===========================================================

There is one reset domain. The synchronizer feeds five distribution registers
in the top, one for the top's own logic and one for each partition, so the SoC
sees only the one pin. Each partition's filter clock gate is held open while
its reset is low, so every register behind it is clocked during reset.

6 Power
=======

The block is fed on TopMetal2 only. Its grid ends in TopMetal2 straps that run
north to south over the whole strip, on top of the TopMetal1 straps of both
levels, and that end in feed pins 10 um long at the north and south edges. The
partitions span the whole height of the strip, so nothing below TopMetal2
joins the grid of one partition or channel to the next. Two east-west
TopMetal2 bars, 4 um wide and 24 um inside the die edge, join every strap of
their net (VDD at the north edge, VSS at the south edge). A strap of the
other net stops short of a bar and passes under it on its own TopMetal1 strap,
so every strap still reaches both edges. The SoC's supply straps must meet
every feed pin at both edges. The straps of run ``r12-release`` are in the
following table.

============  ======  ==========  =============================  ==============================
Net           Straps  Width (um)  Pitch (um)                     Joining bar, y (um)
============  ======  ==========  =============================  ==============================
``VDD``       96      2.2         30.0 to 83.6                   1,140.02 to 1,144.02 (north)
``VSS``       98      2.2         24.0 to 91.2                   24.00 to 28.00 (south)
============  ======  ==========  =============================  ==============================

The static IR drop limit of 3% per rail is split between the levels, whose
drops add. The shares and the figures of run ``r12-release`` are in the
following table. Each level's drop is that of its own sign-off run, and
``measure/ir_total.py`` adds them.

=======  ===================  ==================  =================  =====
Rail     ``dwe_part`` (1.5%)  ``dwe_top`` (1.5%)  Total              Limit
=======  ===================  ==================  =================  =====
``VDD``  0.108%               0.153%              0.261% (3.14 mV)   3%
``VSS``  0.134%               0.180%              0.314% (3.77 mV)   3%
=======  ===================  ==================  =================  =====

Each drop is static, with ideal supplies at the level's own pins, which are
the partition's 28 TopMetal1 pin shapes of each net and the top's TopMetal2
feed pins (192 for VDD, 196 for VSS). The worst current density that
``measure/current_density.py`` found against the technology LEF's DC limits
was 0.189 of the limit in the partition and 0.128 in the top, both on Metal1
rails.

The sign-off power check gave 197.7 mW for the whole block on the top-level
testbench's sustained workload (180 us of functional mode at 117.5 MHz, typical
corner, 1.20 V and 25 C). The four partitions count 42.91 mW each in that
figure, from the partition's own sign-off run of the same workload, because
their Liberty views carry no power data, so the top's own logic and its two
SRAMs take about 26.0 mW. The activity comes from a simulation without cell
delays, so glitch power is left out.

7 Scan and test
===============

Every register is a scan flop except the reset synchronizer's two stages and
the five reset distribution registers, which stay out of the chains so that
the capture cycle after a shift cannot clear a partition. The block has eight
scan chains with the ports ``scan_in[7:0]``, ``scan_out[7:0]`` and
``scan_en``, shifted at 25 MHz. The test modes are in the following table.

=========  ========  ===========  =========  =======================================
Mode       ``clk``   ``scan_en``  ``rst_n``  Ports
=========  ========  ===========  =========  =======================================
``func``   8.51 ns   0            driven     section 4
``shift``  40 ns     1            1          16 ns in and out of every port
=========  ========  ===========  =========  =======================================

Top chain 2p + k enters chain k of partition p at ``scan_in[2p + k]``, passes
through chain k + 2 of the same partition, and then through the top's own
registers to ``scan_out[2p + k]``, with p counted from 0 at ``u_part_w1``. Each
chain has one lockup latch (``sg13g2_dlhq_1``) where it passes from the
partition to the top's registers. The latch is transparent while the top's
clock is high, so it opens on the edge at which the top's first register
captures and an early partition tap cannot race that register. Clock gates
are scan-enabled gates whose test pin is on ``scan_en``. While ``scan_en`` is
1 the distributed reset is held inactive, so that shifting never clears a
register. The chains of run ``r12-release``, as the scan shift simulation
traced them in the routed netlists, are in the following table.

===================================  ==========  ===============
Chains                               Flops each  Lockup latches
===================================  ==========  ===============
0, 2, 6                              1,168       1 each
1, 3, 5, 7                           1,169       1 each
4                                    1,167       1
Total                                9,347       8
===================================  ==========  ===============

Each partition contains 1,643 scan flops in four chains of 410 and 411
flops. The trace found the reset synchronizer's two stages and the five
distribution registers outside every chain. The scan shift simulation passed
on every chain of both levels in run ``r12-release``, shifting 0s, 1s, a
walking 0, alternating and random patterns. Its capture cycle with ``rst_n``
high lowered none of the 11 reset nets that it watched in the top.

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

Release run ``r12-release`` rebuilt both levels from a clean checkout to GDS,
with the partition's ECO stage, and ran the sign-off command on each level
with ``--record``, then the project's simulations and measurements. Both levels
gave SIGNOFF PASS (29 checks of ``dwe_part`` and 30 of ``dwe_top`` passed), and
every project script passed. The figures that concern the SoC are in the
following table, against the specification's limits.

======================================  ===================================  ==============
Figure                                  Run ``r12-release``                  Limit
======================================  ===================================  ==============
sign-off setup, ``dwe_top``             +0.761 ns (func, slow), 0.000 ns     0 ns
                                        (shift, into the lockup latches,
                                        which borrow time)
sign-off hold, ``dwe_top``              +0.063 ns (fast)                     0 ns
sign-off setup and hold, ``dwe_part``   +0.069 ns (slow), +0.048 ns (fast)   0 ns
flat setup, both levels                 +0.452 ns (func, slow)               0 ns
flat hold, both levels                  +0.147 ns (slow), +0.071 ns (fast)   0 ns
insertion delay, slow                   2.449 ns                             5.1 ns
skew, slow                              0.213 ns                             0.7 ns
tap spread, slow                        0.000 ns                             0.1 ns
hold buffers, share of cell area        2.96% (partition), 1.09% (top)       below 10%
static IR drop, both levels added       0.314% (VSS)                         3%
DRC and LVS                             clean at both levels                 no waiver
======================================  ===================================  ==============

The last step of ``make signoff`` in that run printed ``signoff: FAIL`` and
exited with status 2, although both verdicts and every script result that it
printed are passes. That step compares each level's whole verdict line with
the bare words ``SIGNOFF PASS``, so it fails on any verdict line that goes on
to list the checks. The runs were made with ``--record``, not with
``--release``.
