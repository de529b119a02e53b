..
   ===========================================================================
   r22-spares.rst: development builds of the spare cells
   ===========================================================================

=================================================
r22-spares: development builds of the spare cells
=================================================

1 Runs
======

The spare groups were brought in over four development builds of the
partition and one of the top, each at four threads in the working checkout
and, for the top, in a scratch clone built on the partition views of run
``r20-release``. Each build changed only what the fault of the one before it
called for. The top's build had the RTL of release 1.1.1 without the mesh
format, because the mainline fold was not yet merged. Two scratch builds of
the partition to global route then set its setup margin. None of these builds
is a release, and none of their databases was kept.

================  ==========  ===============================================  ======================================
Build             Level       Spares                                           Outcome
================  ==========  ===============================================  ======================================
``part_a``        partition   flop clocked, clear on the reset tree            recovery -0.75 ns at global route
``part_b``        partition   flop clocked, clear tied                         setup -0.71 ns at global route
``part_c``        partition   every input tied, placed before port buffers     116 cells out of reach
``part_d``        partition   after port buffers, one tie cell a group         sign-off FAIL (see section 4)
``top_a``         top         one tie cell a group, placed at placement only   15 cells out of reach
``grt_005``       partition   three tie cells, setup margin 0.05 ns            -0.02 ns after repair at global route
``grt_025``       partition   three tie cells, setup margin 0.25 ns            +0.14 ns after repair at global route
================  ==========  ===============================================  ======================================

2 Spare flops off the clock and reset trees
===========================================

In ``part_a`` the spare flops joined the reset tree, whose clusters then
stretched to reach them. A leaf drove the clear of ``spare_034_flop`` with a
slew of 0.717 ns, removal at the fast corner failed at global route, and
hold repair put a 0.763 ns delay cell (``sg13g2_dlygate4sd3_1``) on
``rst_n`` itself, ahead of the whole tree:

::

   Global_route_repair: worst slack max -0.75 tns max -56.53
   Endpoint: spare_034_flop (recovery check against rising-edge clock clk)

In ``part_b`` the clear was tied, but the flops were still clock sinks. The
port budgets count from the register nearest the mean clock arrival, which
the sign-off command's SDC procedure chooses when the SDC is read. At global
route it chose ``spare_045_flop/CLK``, which arrived at 0.736 ns at the fast
corner against a mean of 0.827 ns, so every input seemed 90 ps early. Hold
repair put two delay cells on ``position`` (0.651 and 0.847 ns at slow), and
setup failed on the corner registers behind it:

::

   Global_route_repair: worst slack max -0.71 tns max -57.51
   4.250    6.195 v input external delay
   0.651    6.855 v hold6147/X (sg13g2_dlygate4sd3_1)
   0.847    7.892 v hold6380/X (sg13g2_dlygate4sd3_1)

From ``part_c`` on, every input of a group is tied, the flop's clock and clear
included, so the spares are neither clock sinks nor reset sinks.

3 Placement and reach
=====================

In ``part_c`` the groups were placed before ``buffer_ports``. The port
buffers of the outer edge, in the corridor at x = 1046 to 1057 um, came later
and lay up to 332.6 um from a group, 116 cells in all (record of run
``r21-spare-reach``). From ``part_d`` on the partition places its groups after
the port buffers and timing repair, just ahead of legalization.

In ``top_a`` the groups were placed at placement only. The top's repair at
global route then placed 15 buffers at the south ends of the channels and of
the top region, up to 661.6 um from a group:

::

   wire4559                                 (  1138.80,     5.67)    661.6 um to spare_034
   wire4557                                 (  4353.84,     5.67)    661.6 um to spare_032
   FAIL  15 logic cells beyond 150 um, worst 661.6 um (wire4559)

Both levels now run the spare script again after the repairs at global route.
It keeps the groups in place and adds groups only for cells farther than
135 um from every group, each at the cell that brings the most others into
reach. On the same global-route database of ``top_a`` it added 6 groups, and
the check passed with a worst reach of 143.5 um.

4 Partition sign-off of part_d
==============================

``signoff run signoff/dwe_part.toml`` on ``part_d`` passed 25 checks and
failed three:

::

   fail slow_1p08V_125C: 2 of 20302 loaded nets have no or partial parasitics (unrouted or open?): spare_000_low, spare_046_low
   fail pins: 1100 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_000_tie/VDD, ...
   fail setup/func/slow_1p08V_125C: -0.11979 ns (at least 0), u_weights/weights_x[4]$_DFFE_PP_/Q to u_filter/horizontal_product[0][79]$_DFF_P_/D

The resistor network of each of the two tie nets fell in two parts. In
``spare_046_low`` the A and B pins of one cell formed a part of their own: the
router had joined the two pins of that cell directly and reached the pair
through a pin shape, which the extraction does not carry as a resistor. A
group now has three tie cells, and the inputs of each cell go to different
ones in turn, so no two pins of one cell share a net. The supply pins of the
spares were on no net because the groups went in after the last
``global_connect`` of the partition's placement, and the spare script now
runs ``global_connect`` itself. The ir check could not run for the same
reason.

The setup miss is on the filter's product path, the partition's worst path in
release 1.2 too (+0.189 ns in run ``r20-release``). Its data arrived 0.34 ns
later than there (9.852 against 9.512 ns), with the same clock. The repair at
global route had reached +0.092 ns before legalization and global routing
moved the resized cells, and ended at -0.21 ns. Builds ``grt_005`` and
``grt_025`` took the three tie cells and the planned scan-enable tree and
differ only in the partition's setup margin of repair:

=================================  ============  ============
Global route, slow                 ``grt_005``   ``grt_025``
=================================  ============  ============
before repair                      -0.49 ns      -0.54 ns
after repair and legalization      -0.02 ns      +0.14 ns
hold buffers inserted              77            65
=================================  ============  ============

The margin is now 0.25 ns. The release run gives the sign-off figures.

5 Top sign-off of top_a
=======================

``signoff run signoff/dwe_top.toml`` on ``top_a``, with the partition views of
run ``r20-release``, passed 25 checks, among them structure, equiv, rtl,
gatesim, clocks, electrical and routing. Power, ir, drc, lvs and levels
stopped because the scratch clone held no partition GDS, and record because
power was not measured. These are not results of the design.

Not checked in these builds: the routed partition with the three tie cells
and the new margin, and the top with the mainline RTL. Both are first built
in the release run.
