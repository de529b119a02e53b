..
   ===========================================================================
   htree.rst: the top's clock H-tree and how to rebuild it
   ===========================================================================

=============
Clock H-tree
=============

The core clock of ``dwe_top`` enters at the north edge and reaches the four
partitions through an H-tree that ``flow/dwe_top/htree.py`` draws on the placed
database. A TopMetal1 trunk drops from the clock pin to a root buffer at the
height of the partitions' clock pins, which stand in their corridor. From the
root, TopMetal1 trunks run east and west to one buffer in each channel between
an inner and an outer copy. Metal5 branches run from each channel buffer to the
clock pins of its two copies, where the partitions' own trees start. A fifth
branch from the root feeds the top's own tree. That branch is delayed so that
the top's registers are clocked at the tap arrival plus the middle of the
partition's own register arrival range, which places them among the
partitions' registers. The script finds every object by query, so it rebuilds
the tree on a changed floorplan without edits.

1 Structure
===========

The segments of the tree are in the following table. Lengths are those that
the script reported for release run ``r15-release``
(``build/dwe_top/reports/htree.rpt``).

==================  =========  ==========  =============================================  ===========
Net                 Layer      Width (um)  From, to                                       Length (um)
==================  =========  ==========  =============================================  ===========
``clk``             TopMetal1  1.64        clock pin at the north edge to ``htree_root``  579.49
                                           and the clock diode
``clk_htree_root``  TopMetal1  1.64        ``htree_root`` to both channel buffers         3,263.03
``clk_htree_root``  Metal5     0.80        ``htree_root`` to ``htree_top``                4.54
``clk_htree_west``  Metal5     0.80        ``htree_west`` to ``u_part_w1`` and ``w0``     1,110.56
``clk_htree_east``  Metal5     0.80        ``htree_east`` to ``u_part_e0`` and ``e1``     1,110.56
==================  =========  ==========  =============================================  ===========

The trunk width is the minimum width of TopMetal1. TopMetal1 prefers vertical
wires, so the router would not run the horizontal trunks, and the script draws
them itself. Every buffer pin is reached by a stack of Via1 to Via4 and
TopVia1, with 0.42 um landing pads on Metal2 to Metal4. Each branch ends in a
Via4 on the partition's Metal4 clock pin.

Each channel buffer stands at the midpoint between the clock pins of its two
copies, so the four branches differ in length only by the few sites between a
buffer's ideal and its legal position (547.39 to 555.81 um in run
``r15-release``). The root's output column stands 16.1 um west of the die
center in that run, so the west trunk is 1,597.66 um and the east one
1,643.30 um. The wide TopMetal1 trunks are short in RC terms, and the four taps
arrive within 1 ps of one another (section 6).

Until the SoC's clock net is joined to the clock pin, the 576 um drop reaches
only the root's input gate, and its antenna ratio breaks the kit's rule. An
antenna diode (``htree_diode``, ``sg13g2_antennanp``) therefore stands beside
the root on its input side and joins the drop on TopMetal1. The 3.65 um of
that spur are counted in the length of ``clk`` above.

2 Finding the floorplan
=======================

The script reads the placed database of the top and takes the following from
it, in order.

=====================  ====================================================================
Object                 How it is found
=====================  ====================================================================
partitions             instances named ``u_part_w1``, ``u_part_w0``, ``u_part_e0`` and
                       ``u_part_e1`` whose master is a block. Any other set stops the script.
taps                   the center of each partition's ``clk`` pin. The four must stand at one
                       height within 0.01 um, which becomes the trunk height.
slot                   the gap between the top grid's vertical TopMetal1 straps that holds
                       the trunk height. Its edges must clear the trunk by the TopMetal1
                       spacing.
buffer rows            for each buffer, the first row above the slot that spans the wanted x
channel buffer x       the midpoint between the taps of the inner and outer copy of a side
root x                 the x of the clock pin as the floorplan placed it
free columns           x positions where a trunk-wide TopMetal1 column, with its spacing,
                       clears every TopMetal1 strap between the trunk and the pin
=====================  ====================================================================

Each buffer is placed at the legal site, within 60 sites of its target, whose
pin lands nearest the target and whose via columns are free of the TopMetal1
straps. The root's input column must be free up to the north edge, because the
drop runs there. A channel buffer's output column must be free too, because
the via stacks from the straps to the rails would meet the Metal5 branch. The
clock diode stands two sites beyond the root's input side, and its pin column
must clear the TopMetal1 straps as well. The clock pin is then moved onto
TopMetal1 at the root's input column, so the drop needs no via stack at the
die edge. Cells that the placer left under a buffer or the diode
are moved off it and legalized again by the clock tree stage.

3 Buffers and the top's branch
==============================

Every H-tree buffer is an ``sg13g2_buf_16`` in the first row above the slot.
The rows under the slot hold no cells. The cells of run ``r15-release`` are in
the following table, with the position of their lower left corner.

================  ====================  ==================================================
Cell              Position (um)         Drives
================  ====================  ==================================================
``htree_root``    2,727.84, 589.68      both trunks and the top's branch
``htree_top``     2,714.88, 589.68      the top's own tree, through its delay cells
``htree_west``    1,121.76, 589.68      branches to ``u_part_w1`` and ``u_part_w0``
``htree_east``    4,362.72, 589.68      branches to ``u_part_e0`` and ``u_part_e1``
``htree_diode``   2,740.80, 589.68      nothing (antenna diode on ``clk``)
================  ====================  ==================================================

The top's branch buffer stands beside the root on its output side and is fed
on Metal5 from the root's output stack, which keeps that wire clear of the
root's input stack. The clock tree stage (``flow/dwe_top/cts.tcl``) builds the
top's register tree under ``htree_top`` and then sets its delay. A partition's
registers are clocked one tap arrival plus its own tree after the root, and
the partition's slow Liberty view gives the earliest and latest arrival of
that tree (``min_clock_tree_path`` and ``max_clock_tree_path``). The target of
the top's registers is the mean tap arrival plus the middle of that range.
Delay cells (``htree_delay_*``) are put ahead of the top's tree, one at a time,
until the mean arrival at the top's registers at the slow corner is less than
50 ps short of the target. The steps of run ``r15-release`` are in the following
table, as the clock tree stage estimated them before routing.

=====================================================  =================
Figure (slow corner, placement estimate)               Value
=====================================================  =================
mean tap arrival                                       0.660 ns
partition registers after the tap (slow Liberty view)  1.390 to 1.649 ns
target of the top's registers                          2.179 ns
mean arrival of the top's registers, no delay cells    1.645 ns
delay cells inserted                                   2
mean arrival of the top's registers, with them         2.147 ns
=====================================================  =================

The delay cells of that run are ``sg13g2_dlygate4sd1_1`` and
``sg13g2_buf_4``, and the mean arrival moved from 2.030 ns after the first to
2.147 ns after the second. The partition's slow view that the stage read is
written on the partition's sign-off extraction, with maximum RC. Release 1.0
(run ``r12-release``) read the flow's nominal extraction, which gave 1.374 to
1.580 ns for the partition's tree and a target of 2.137 ns.

Every H-tree buffer, the diode, the delay cells and the nets ``clk`` and
``clk_htree_*`` are dont-touch in the later stages, so no repair resizes,
buffers or reroutes them.

4 Flow stages
=============

The tree passes through the stages of the top in the following table.

==============  ==================================  ================================================
Stage           Script                              What it does to the tree
==============  ==================================  ================================================
``top_cts``     ``flow/dwe_top/htree.py``           places the buffers and the diode, creates the
                                                    nets, draws the wires as special wiring, writes
                                                    ``4_1_htree.odb``, ``htree.json``,
                                                    ``htree_parasitics.tcl`` and ``reports/htree.rpt``
``top_cts``     ``flow/dwe_top/cts.tcl``            builds the top's tree and its delay cells
``top_route``   ``flow/dwe_top/detail_route.tcl``   routes around the special wiring
``top_route``   ``flow/dwe_top/htree_wires.py``     turns the drawn shapes into routed wires of the
                                                    same geometry, held by a non-default rule
``top_final``   ``flow/dwe_top/final.tcl``          extracts the tree with every other net
==============  ==================================  ================================================

Until extraction, placement estimates would take the drawn nets for thin
signal wire, about 100 times their resistance. The script therefore writes a
pi model and Elmore delays for each net from its own geometry and the
technology LEF's layer values, and every stage sources them after each
estimate.

5 Rebuilding on a changed floorplan
===================================

The tree is rebuilt by the ordinary flow. A change to the floorplan changes the
key of the floorplan stage, and make reruns placement and then ``top_cts``,
which runs the script on the new placement::

    make top_gds

The script can also be run alone on a placed database, which writes
``4_1_htree.odb`` and the files above into the top's build folder::

    TOP_BUILD=build/dwe_top openroad -python -exit flow/dwe_top/htree.py 3_place.odb

It must start from a database without the tree, and stops if one of its nets
exists. The following cases need no change to the script.

================================  ============================================================
Change                            Effect
================================  ============================================================
a partition moved east or west    the taps, channel midpoints and branch lengths follow. The
                                  channel buffer must still find a row above the slot near the
                                  new midpoint, which holds while the two copies of a side keep
                                  a channel with rows between them.
other outline or strip length     the root follows the clock pin and the trunks follow the
                                  channel buffers. The floorplan script takes the slot from the
                                  gap in the partitions' TopMetal1 supply pins and the grid
                                  opens the top's straps there, so the slot follows the
                                  partitions' corridor.
other partition height            the tap height comes from the partition's LEF. All four
                                  copies must keep their clock pins at one height, so a moved
                                  copy keeps its y or all four move together.
changed partition tree            the clock tree stage reads the new range from the
                                  partition's slow Liberty view and sets the top's delay
                                  cells to match it.
================================  ============================================================

A floorplan that breaks one of these rules stops the script with a message
naming the rule (taps not at one height, slot too narrow for the trunk, no row
above the slot, no free site near a target). A partition moved north or south
alone, or a fifth copy, needs a change to the script, because the tree is a
single horizontal H with one channel buffer a side.

6 Clock figures
===============

The clock figures are measured by ``measure/clock.py`` (``make clock_report``)
on the flat netlists of both levels with extracted parasitics. The figures of
run ``r15-release`` (``build/measure/clock.txt``) are in the following table,
against the specification's limits.

==========================================  ==========  ==========  ========
Figure                                      Slow        Fast        Limit
==========================================  ==========  ==========  ========
insertion delay (latest clock pin arrival)  2.496 ns    1.173 ns    5.1 ns
skew over every flop and SRAM clock pin     0.242 ns    0.184 ns    0.7 ns
tap spread over the four partitions         0.001 ns    0.001 ns    0.1 ns
tap arrival (late)                          0.709 to    0.329 to
                                            0.710 ns    0.330 ns
partition registers, earliest to latest     2.039 to    0.939 to
                                            2.496 ns    1.173 ns
top registers, earliest to latest           2.090 to    0.895 to
                                            2.386 ns    1.025 ns
==========================================  ==========  ==========  ========

The earliest figures are early arrivals and the latest are late arrivals,
each with 5% OCV. The skew meets its limit at both corners. At slow the top's
registers arrive inside the partitions' range (2.090 to 2.386 ns against
2.039 to 2.496 ns), because the top's branch is matched to the middle of the
partitions' register arrival range at that corner (section 3). At fast the
earliest top register comes 44 ps before the earliest partition register. The
four taps arrive within 1 ps of one another at both corners.

7 Picture
=========

The routed tree of run ``r12-release`` is shown below, drawn from the final
database by ``flow/dwe_top/htree_image.py`` (``make htree_image``). The
picture was not redrawn from run ``r15-release``, which did not run
``make htree_image``. The script reported the same buffer positions and wire
lengths in both runs. Partitions
are light grey and the top's SRAMs dark grey. The TopMetal1 trunks are red and
the Metal5 branches blue, drawn over the trunk where both run from an inner tap
to its channel buffer. The four H-tree buffers are black, the partitions' clock
pins green, and the routed wires and delay cells of the top's own tree orange.
Wires and cells are drawn wider than they are, so that they show at this scale.

.. image:: ../images/dwe_top_htree.png
   :width: 100%
   :alt: Routed clock H-tree of dwe_top
