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
that produced it. Release 1.4 (run ``r31-release``) is a revision of the base
layers of both levels (section 13). Sections 1 to 8 give the figures of
release run ``r18-release`` (release 1.1.1) unless a figure is marked
otherwise, section 9 describes the mesh format, section 10 the spare cells
and section 11 gives the figures of release 1.4, which the hand-off notes and
views of that run carry as well.

1 Outline and pins
==================

The block is placed in R0 with the ISP to the north and the NoC to the south.
Its pins are in the following table, as the final database of run
``r18-release`` places them. Positions are counted from the block's lower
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
``dwe_top_typ.spef``     parasitics with nominal RC, from the sign-off extraction
``dwe_top_fast.spef``    parasitics with minimum RC, from the sign-off extraction
``dwe_top.func.sdc``     constraints in functional mode
``dwe_top.shift.sdc``    constraints in scan shift
``dwe_top_spares.csv``   spare cells: group, instance, master, centre (um), orientation
=======================  ==============================================================

Each timing model is written in a session of its own, with no driving cell or
load on the ports, so that the SoC's own drivers and loads apply. The model
writer sets the 5% OCV derates and the clock uncertainty aside, so every arc
is a nominal delay at its corner and the SoC adds its own margins. The SDC
files take the mean clock arrival at the registers from the sign-off
command's SDC procedures (``at_mean_arrival``), which the SoC's timer must
provide or replace with the figures of section 3. From release 1.1.1 on,
``make signoff`` collects the hand-off folder itself, after the views, the
checks and the generated hand-off notes of the same run. ``RELEASE.txt`` in
the folder names the run and the commit, and ``SHA256SUMS`` lists every file.

The spare lists of both levels (section 10) are handed off beside the views.

2.1 Parasitics and netlists of the views
----------------------------------------

Every timing model is built on the netlists and parasitics that are handed
off beside it, as listed in the following table. The slow and fast SPEF files
and the typical SPEF files are those of the sign-off command's own extraction,
with maximum, nominal and minimum RC, and each corner's model is written from
the files of that corner.

============================  ==========================================================
Model                         Built from
============================  ==========================================================
``dwe_part_CORNER.lib``       final database of the partition, with the partition's
                              sign-off extraction of that corner
``dwe_top_CORNER.lib``        netlists of the top and of the partition (``dwe_top.v``,
                              ``dwe_part.v``), with the top's sign-off extraction and
                              the partition's on each of the four copies, of that corner
============================  ==========================================================

The partition's views are therefore written after its sign-off run, and the
top is built on them (``make signoff`` keeps that order). The views of
release 1.0 (run ``r12-release``) were written from the flow's own nominal
extraction and fail the check of section 2.2. The views of run
``r18-release`` are written on the sign-off extraction and pass it.

The top's models are written from the netlists of both levels, not from the
top's database with the partitions' models. The model writer
(``write_timing_model``, OpenROAD 26Q2) takes the clock-tree path of a model
from the clock network alone. Where the earliest or latest register is the
clock pin of a hardened block, it writes the arrival at that pin and leaves
out the block's own tree, although it chose that pin by the arrival with the
tree. For that reason the release 1.0 views of run ``r12-release`` gave 0.22 to 0.85 ns
at fast, with a maximum below the minimum on the falling edge. Read from both
netlists, every register is a cell of its own and the clock-tree path is that
of the registers.

``rst_n`` has no arc in the top's models. Its constraint is a maximum delay of
4.0 ns to the synchronizer with no hold check (section 4), which a Liberty
arc can't hold. The model writer turned it into a setup arc against ``clk``
less the clock latency (-1.60 ns at slow in run ``r12-release``), which would
have let the SoC take more than 10 ns.

2.2 Views check
---------------

``make views_check`` holds each model, placed alone in a harness with the
block's ports, to static timing of the final netlists with the same sign-off
extraction at the same corner. Both sides are timed with no OCV and no
uncertainty, a load of 10 fF on every output and no input delay. The check
compares the earliest and latest clock arrival at the registers, the setup
and hold of inputs, and the earliest and latest clock-to-output delay of
outputs on the ports in the following table, at slow, typical and fast.

=============  ==================================================================================
Level          Ports
=============  ==================================================================================
``dwe_part``   ``inner_fill[0]``, ``inner_fill[79]``, ``inner_res_credit``, ``outer_res_data[0]``,
               ``outer_res_data[31]``, ``outer_res_valid``, ``outer_res_last``, ``rst_n``,
               ``position``, ``scan_en``, ``scan_in[0]``, ``scan_in[3]``, ``outer_fill[0]``,
               ``outer_fill[79]``, ``outer_res_credit``, ``inner_res_data[0]``,
               ``inner_res_data[31]``, ``inner_res_valid``, ``inner_res_last``, ``scan_out[0]``,
               ``scan_out[3]``
``dwe_top``    ``axi_arready``, ``axi_rvalid``, ``axi_rdata[0]``, ``axi_rdata[63]``,
               ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``cmd_tdata[0]``,
               ``cmd_tdata[31]``, ``cmd_tvalid``, ``cmd_tlast``, ``sts_tready``, ``scan_en``,
               ``scan_in[0]``, ``rst_n`` (no arc allowed), ``axi_arvalid``, ``axi_araddr[31]``,
               ``axi_rready``, ``axi_awvalid``, ``axi_awaddr[31]``, ``axi_wdata[0]``,
               ``axi_wdata[63]``, ``axi_wvalid``, ``axi_bready``, ``cmd_tready``, ``sts_tvalid``,
               ``sts_tdata[0]``, ``sts_tlast``, ``scan_out[0]``, ``scan_out[7]``
=============  ==================================================================================

Every item must agree within 20 ps. A correct model differs from the layout
only where the writer rebuilds an output's delay table from the port driver's
own table, by up to 9 ps in the table below, and 20 ps is less than half of
the 50 ps hold uncertainty. An earliest output change that comes before the
model's single delay by more than 20 ps is listed as beyond the model, and
every such output of the layout must be given in section 4.1. The check ends
with ``views check: PASS`` or ``views check: FAIL``, and ``make signoff`` runs
it after the top's views. Run ``r18-release`` ended it with
``views check: PASS (318 items, 3 earliest output changes beyond the view)``.
Its results are in the following table, beside those of the release 1.0
views of run ``r12-release``. An item with no path on either side (``scan_en``
and, at the top, ``scan_in[0]`` and ``rst_n``) counts as a pass.

=============  ====================================  ==================================
Level, corner  Release 1.0 views (r12-release)       Release 1.1.1 views (r18-release)
=============  ====================================  ==================================
dwe_part slow  38 of 44 fail                         44 pass, worst 0.5 ps
dwe_part typ   44 pass                               44 pass, worst 0.6 ps
dwe_part fast  26 of 44 fail                         44 pass, worst 0.5 ps
dwe_top slow   53 of 62 fail                         61 pass, worst 6.0 ps, 1 beyond
dwe_top typ    3 of 62 fail                          61 pass, worst 6.2 ps, 1 beyond
dwe_top fast   34 of 62 fail                         61 pass, worst 6.9 ps, 1 beyond
=============  ====================================  ==================================

The release 1.0 views were checked against the layout of run ``r13-release``,
which repeats run ``r12-release``. Their worst items were clock arrivals at the
top, up to 1,500 ps low at slow. The item beyond the model is the earliest
change of ``cmd_tready``, which section 4.1 gives. The per-item lists are in
``build/release/views_check.log`` and ``build/measure/views_check.txt`` of
run ``r18-release``.

3 Clock
=======

``clk`` enters at the north pin and drives the H-tree root buffer through a
575.84 um TopMetal1 drop, which also carries an antenna diode beside the root.
Its input capacitance in the slow timing model of run ``r18-release`` is
0.111 pF (0.101 pF in the release 1.0 model of run ``r12-release``). The port budgets
count from the mean clock arrival at the top's registers, so the SoC balances
its own registers on the block's ports against that arrival. The figures of run
``r18-release`` are in the following table.

===============================================  ===========  ===========
Figure                                           Slow         Fast
===============================================  ===========  ===========
mean arrival at the top's registers              2.234 ns     0.958 ns
top's clock pins, earliest to latest (late)      2.310 to     0.990 to
                                                 2.386 ns     1.025 ns
insertion delay over both levels                 2.496 ns     1.173 ns
skew over both levels                            0.242 ns     0.184 ns
===============================================  ===========  ===========

The first two rows come from the final stage's report
(``build/dwe_top/reports/final_clock.rpt``), over the top's 2,794
clock pins of registers, lockup latches and SRAMs. The last two come from
``measure/clock.py`` on the flat netlists of both levels with extracted
parasitics (``build/measure/clock.txt``). The top's own tree is delayed so that its registers are clocked in
the middle of the partitions' register arrival range, which keeps the port
registers of both levels at about one arrival. The tree is described in the
hand-off note Clock H-tree, section 1. Scan shift uses the same pin at 40 ns
(25 MHz).

The clock-tree path of the top's timing models gives the earliest and latest
arrival at the registers of both levels and the SRAM clock pins, without OCV.
The values of the models of run ``r18-release`` (section 2.1) are in the
following table, for a rising edge at ``clk``. Those of the release 1.0 models (run ``r12-release``) were wrong,
at 0.22 to 0.85 ns at fast and 0.45 to 2.05 ns at slow, and the SoC must not
balance against them.

=======================================  ==========  ==========  ==========
Clock-tree path of ``dwe_top``           Slow        Typical     Fast
=======================================  ==========  ==========  ==========
``min_clock_tree_path`` (rise)           1.973 ns    1.263 ns    0.837 ns
``max_clock_tree_path`` (rise)           2.229 ns    1.443 ns    0.997 ns
=======================================  ==========  ==========  ==========

The insertion delay in the first table is larger. It counts the 5% late
derate and the ``sg13g2_buf_4`` that the constraints put on ``clk``, both of
which the models leave to the SoC, and it reads the flow's nominal extraction.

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
Alfreton-DWE interface specification states. The read port keeps up to 64
bursts outstanding on its one read ID, and the NoC must accept that many to
keep the camera rate at a read latency of 64 cycles (interface specification,
section 8.3).

The timing models carry no arc on ``rst_n`` (section 2.1), so the SoC must
constrain its reset path to the budget in the table above by its own SDC.

4.1 Earliest output changes
---------------------------

A Liberty arc holds one clock-to-output delay for each edge, and the model
writer takes it from the latest path, so an output whose paths differ in
depth changes earlier than the timing models say. The views check lists every
such output whose earliest change comes more than 20 ps before its latest
(section 2.2). Only ``cmd_tready`` does, because it is decoded from several
of the command decoder's registers through logic of different depth. Its arrivals after the rising edge at
``clk`` are in the following table, from the views check of run
``r31-release`` on its layout with a load of 10 fF and no OCV. The SoC must check hold on ``cmd_tready``
against the earliest arrival, not against the timing model.

==================  ==========  ==========  ==========
``cmd_tready``      Slow        Typical     Fast
==================  ==========  ==========  ==========
earliest change     3.042 ns    1.891 ns    1.265 ns
latest change       5.266 ns    3.217 ns    2.086 ns
==================  ==========  ==========  ==========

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
                                are written again, except the missing points of a short
                                mesh row, which are then undefined.
release                         every register leaves reset on the third rising edge of
                                ``clk`` after ``rst_n`` rises
ports in reset                  no transfer is accepted or offered, so ``cmd_tready``,
                                ``sts_tvalid``, ``axi_arvalid``, ``axi_rready``,
                                ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are 0
first cycle after release       ``cmd_tready`` is 1 and a command word can be accepted.
                                ``axi_rready`` rises one cycle later.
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
every feed pin at both edges. The TopMetal1 straps of the top run from edge
to edge, and in run ``r18-release`` every strap, bar and feed pin of both
supply nets lies inside the die (0 to 5,492.80 um by 0 to 1,168.02 um). The
TopMetal2 straps of that run are in the following table.

============  ======  ==========  =============================  ==============================
Net           Straps  Width (um)  Pitch (um)                     Joining bar, y (um)
============  ======  ==========  =============================  ==============================
``VDD``       96      2.2         30.0 to 83.6                   1,140.02 to 1,144.02 (north)
``VSS``       98      2.2         24.0 to 91.2                   24.00 to 28.00 (south)
============  ======  ==========  =============================  ==============================

The static IR drop limit of 3% per rail is split between the levels, whose
drops add. The shares and the figures of run ``r18-release`` are in the
following table. Each level's drop is that of its own sign-off run, and
``measure/ir_total.py`` adds them.

=======  ===================  ==================  =================  =====
Rail     ``dwe_part`` (1.5%)  ``dwe_top`` (1.5%)  Total              Limit
=======  ===================  ==================  =================  =====
``VDD``  0.118%               0.141%              0.259% (3.11 mV)   3%
``VSS``  0.133%               0.166%              0.299% (3.59 mV)   3%
=======  ===================  ==================  =================  =====

Each drop is static, with ideal supplies at the level's own pins, which are
the partition's 28 TopMetal1 pin shapes of each net and the top's TopMetal2
feed pins (192 for VDD, 196 for VSS). The worst current density that
``measure/current_density.py`` found against the technology LEF's DC limits
in run ``r18-release`` was 0.193 of the limit in the partition and 0.134 in
the top, both on Metal1 VSS rails.

In run ``r18-release`` the sign-off power check gave 184.5 mW for the whole
block on the top-level testbench's sustained workload (test ``workload``,
functional mode at 117.5 MHz, typical corner, 1.20 V and 25 C). The four
partitions count 39.63 mW each in that figure, from the partition's own
sign-off run on its own bench's workload (test ``part_workload``), because
their Liberty views carry no power data, so the top's own logic and its two
SRAMs take about 26.0 mW. The activity comes from a simulation without cell
delays, so glitch power is left out.

The timing models of both levels carry no power data, because the model
writer writes none. ``make part_power`` reports the partition's power at
each corner from its final database, the activity of its sign-off run's
workload and its sign-off extraction of that corner, and the hand-off note
Partition power by corner gives the figures. Those of run ``r18-release`` are
in the following table, in mW for one copy.

========  =====================  ========  =========  =======  ======
Corner    Library                Internal  Switching  Leakage  Total
========  =====================  ========  =========  =======  ======
slow      1.08 V, 125 C, max RC  25.870    6.186      0.0248   32.081
typical   1.20 V, 25 C, nom RC   32.022    7.469      0.0052   39.496
fast      1.32 V, -40 C, min RC  40.078    8.888      0.0126   48.979
========  =====================  ========  =========  =======  ======

The typical figure differs from the 39.63 mW of the partition's sign-off
power check by 0.14 mW (39.496 against 39.632 mW). Both read the same activity, but the two tools
were not compared further. The whole block's power is given at the typical
corner only.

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
register. The chains of run ``r18-release``, as the scan shift simulation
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
on every chain of both levels in run ``r18-release``, with 46,773 bits
compared at the top and 8,225 in the partition and no miss. Its capture cycle
with ``rst_n`` high lowered none of the 11 reset nets that it watched in the
top.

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

9 Mesh format
=============

From release 1.2 on, register 7 (``MESH_FORMAT``, reset value 0) selects how
mesh points are read. With bit 0 clear, the points are unsigned 12.4 as in
earlier releases. With bit 0 set, they are signed 12.4 in two's complement
(-2048 to 2047.9375), and a negative coordinate clamps to 0 on its axis
before the clamp to the plane's far edge, so meshes whose corners lie beyond
the left or top edge of the source plane can be written as computed. The
register joins the working set at the next frame start, like the others, and
a write to an index above 7 is error 3. On a plane wider or taller than 2,048
samples, points beyond 2047.9375 need unsigned mode. The full rules are in
sections 4.2, 4.3 and 8.2 of the interface specification.

Release 1.2 was an ECO of the top alone. The partition's GDS and views and the
top's pins, outline and clock tree are those of release 1.1.1, every cell of
release 1.1.1 that the ECO keeps stands where it stood, and the top's
hand-off views are written from the ECO's database. Drivers written
for release 1.1.1 that never write index 7 see no change. On release 1.1.1
and earlier a write to index 7 returns error 3.

10 Spare cells
==============

Both levels hold groups of spare cells, so that a fault found after tape-out
can be fixed in the metal layers alone (Alfreton-DWE specification, section
14). A group contains one flop (``sg13g2_dfrbp_1``), a ``sg13g2_mux2_1``, two
``sg13g2_xnor2_1``, a ``sg13g2_nand2_1``, a ``sg13g2_nor2_1``, a
``sg13g2_a21oi_1``, a ``sg13g2_o21ai_1`` and a ``sg13g2_inv_2``, and three
``sg13g2_tielo`` that hold every input low, the flop's clock and clear
included. No spare is a sink of the clock or reset tree or a member of a scan
chain, every spare is ``dont_touch`` in the final databases, and every output
is open. The groups of release run ``r31-release`` are in the following
table, with the largest distance from any logic cell to the farthest cell of
its nearest complete group (limit 150 um).

============  ======  ===========  ===========  ===========
Level         Groups  Spare cells  Tie cells    Worst reach
============  ======  ===========  ===========  ===========
``dwe_part``  44      396          132          135.1 um
``dwe_top``   43      387          129          140.2 um
============  ======  ===========  ===========  ===========

The partition's groups are part of the hardened block, so each of the four
copies carries them, and a metal fix inside the partition changes all four
copies, which share one layout. ``dwe_part_spares.csv`` gives each cell's
group, instance, master, centre and orientation in the partition's own
coordinates, and a copy's positions follow from its placement in the top
(the west copies are mirrored, MY). ``dwe_top_spares.csv`` gives the top's
cells in the block's coordinates. A metal-only fix is a new release of the
block with its own sign-off run, views and spare lists, on the same base
layers. Because the SoC routes nothing over the block (section 8), no SoC
wire has to move for it.

11 State of the block
=====================

Release run ``r31-release`` is a ``make signoff`` from a clean clone of commit
``8e266a0`` (release 1.4) with an empty ``build/``. It built both levels from
the RTL and signed them off under ``--release``, ran the project's
simulations, measurements, spare reach, views check and partition power,
wrote the generated hand-off notes and pictures and collected the hand-off
folder. Every step passed. The figures that concern the SoC are in the
following table, against the specification's limits.

=====================================  ==========================================  =========
Figure                                 Run ``r31-release``                         Limit
=====================================  ==========================================  =========
sign-off setup, ``dwe_top``            +0.517 ns (func, slow)                      0 ns
sign-off hold, ``dwe_top``             +0.127 ns (fast)                            0 ns
sign-off setup and hold, ``dwe_part``  +0.344 ns (slow), +0.104 ns (fast)          0 ns
flat setup, both levels                +0.346 ns (func, slow)                      0 ns
flat hold, both levels                 +0.327 ns (slow), +0.102 ns (fast)          0 ns
insertion delay, slow / fast           2.485 / 1.092 ns                            5.1 ns
skew, slow / fast                      0.344 / 0.170 ns                            0.7 ns
tap spread, slow / fast                0 / 0 ps                                    100 ps
hold buffers, share of cell area       2.57% (partition), 1.29% (top)              below 10%
static IR drop, both levels added      0.282% (VSS)                                3%
power, typical, four partitions        186.73 mW                                   none
spare groups, partition / top          44 / 43, worst reach 135.1 / 140.2 um       150 um
DRC and LVS                            clean at both levels                        no waiver
=====================================  ==========================================  =========

Sections 1 to 8 give figures of earlier runs where they are so marked. The
hand-off notes, views and spare lists in the hand-off folder are those of run
``r31-release``, and they supersede those figures where the two differ.

Release 1.3.1 was signed off by run ``r27-release`` from commit ``6095055``,
as a metal-only ECO of the top of release 1.3, and stays buildable from that
commit.

Release 1.3 was signed off by run ``r25-release`` from commit ``19cc420``,
and stays buildable from that commit.
Release 1.2 was signed off by run ``r20-release`` from commit ``b1def25``, as
a functional ECO of the top alone on release 1.1.1.
Release 1.1.1 was signed off by run ``r18-release`` from commit ``2359337``,
with SIGNOFF PASS at both levels and every script passing. Its figures equal
those of release 1.1 (runs ``r15-release`` and ``r16-release``). Its first
run, ``r17-release`` from commit ``cfdd392``, signed off both levels as well
but failed its H-tree picture step on a quoting fault in the make rule, which
commit ``2359337`` fixes.

12 Release 1.3.1
================

Release 1.3.1 adds one register rule and changes the metal layers alone. It
is signed off by release run ``r27-release`` from commit ``6095055``, and its
hand-off is the one to integrate. A frame start whose
``DST_STRIDE`` is below the ``OUT_SIZE`` width (both in bytes) is refused
with error 6 and bit 4 of the detail, beside any other broken rule, also when
it is accepted two cycles after the value word of the register's write, the
earliest that it can be accepted (interface specification, sections 3 and
4.5). Releases up to 1.3 accept such a frame and write its
last row beyond the frame's height x ``DST_STRIDE`` bytes, so software that
sizes a destination buffer from those registers should keep the stride at
least as wide as the row on every release.

The fix rewires 29 spare cells of the top and reroutes 72 nets. Its GDS
differs from the 1.3 top on the layers in the following table, from
``make mask_list`` in run ``r27-release``. Every other
layer, Metal5, TopMetal1 and TopMetal2 with their vias included, is
unchanged, as are the partitions, the abstract's pins and the outline, so no
SoC wire and no base mask changes.

=================  ===========  ================  ================
Layer              GDS number   Shapes, 1.3       Shapes, 1.3.1
=================  ===========  ================  ================
Metal1             8/0          33,383,097        33,383,152
Via1               19/0         15,087,418        15,087,474
Metal2             10/0         20,629,787        20,630,176
Via2               29/0         7,669,140         7,669,376
Metal3             30/0         6,939,794         6,940,457
Via3               49/0         3,975,219         3,975,395
Metal4             50/0         526,812           527,043
=================  ===========  ================  ================

The hand-off of release 1.3.1 adds ``dwe_top_mask_list.csv`` with these
counts for every layer, and its top spare list marks the 29 used spares with
the nets they drive. The partitions' hand-off is that of release 1.3, rebuilt
by the same run.

13 Release 1.4
==============

Release 1.4 is the hand-off to integrate (release notes, section 11). The
following changes for the SoC come with it.

- Every mask changes. Release 1.4 is a new placement and routing of both
  levels, so the base layers and every metal and via layer differ from
  release 1.3.1, and no metal-only path leads from 1.3.1 to 1.4.
- The outline, the pins and their layers stay as in section 1, because the
  floorplan and pin scripts are unchanged. The abstracts, netlists, SPEF and
  Liberty views are new and must replace those of 1.3.1 in every SoC run.
- The stride rule of release 1.3.1 is in the base layers, with the same
  behaviour at the ports (interface specification, sections 3 and 4.5).
- The read port keeps up to 64 bursts outstanding on its one read ID, where
  release 1.3.1 kept 32, and the NoC must accept 64 (section 4).
- The RTL of release 1.3.1 indexes the east copies outside their range in
  the tile search (interface specification, section 8.1), so a four-state
  RTL simulation of it reads their enables as unknown. In Icarus Verilog 13
  the east copies then take no tile, and a frame with only east copies
  enabled never finishes. Its netlists and layout are not affected. The RTL
  of 1.4 gives the same search in every simulator.
- The partition's ``position`` input has a budget of its own, 4.25 ns both
  minimum and maximum, because the top ties it (hand-off note Partition port
  budgets). It must stay tied in any other use of the partition.
- The spare lists of both levels are new: 43 groups in the top and 44 in the
  partition, against 60 and 54, so a later metal fix draws on groups farther
  apart (specification, section 14.4).
- The flat timing, hop hold and clock figures of section 11 are read with
  sign-off's capacitance factors, where those of earlier runs (as in section
  3) read the flow's nominal extraction.
