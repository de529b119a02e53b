..
   ===========================================================================
   r21-scan-enable.rst: planned scan enable tree in the partition
   ===========================================================================

==========================================================
r21-scan-enable: planned scan enable tree in the partition
==========================================================

1 Cause
=======

Up to release 1.2 the partition's ``scan_en`` net was left to fanout repair.
The scan stitcher connects every scan-enable pin straight to the port, and the
electrical repair after placement then splits the 1,644-pin net into chains of
``sg13g2_buf_1``. The final database of release run ``r20-release`` holds 300
of them in nine levels, with two hold cells of the ECO stage in the tree. On
the sign-off extraction of that run, the worst slew on the tree is 1.59 ns at
the slow corner and the sinks are reached 1.8 to 7.2 ns after the port.

The sinks were found by a walk from the port through buffers and delay cells
on the placed database. They are the ``SCE`` pins of the 1,643 scan flops
(``sg13g2_sdfrbpq_1``) and the ``SCE`` pin of the filter clock gate
(``u_clock_gate.u_gate``, ``sg13g2_slgcp_1``). Nothing else reads
``scan_en`` in the partition. From the routing stage on, antenna diodes
(``sg13g2_antennanp``) also stand on the tree's nets.

2 Fix
=====

The reset tree's method now serves both nets. ``flow/dwe_part/buffer_tree.tcl``
holds ``build_buffer_tree``, which removes any buffers of global placement on
the port's net and then builds the tree from the leaves up, each level cut by
location into clusters of at most the fanout limit with one buffer at each
cluster's centre. ``place.tcl`` calls it for ``rst_n`` and then for
``scan_en``, after scan stitching. The reset tree comes out as before (36
``sg13g2_buf_4``, 5 and 1 ``sg13g2_buf_8``, five root delay cells). The scan
enable tree takes 206 ``sg13g2_buf_2``, 26 ``sg13g2_buf_4``, 4 and 1
``sg13g2_buf_8`` from ``config.tcl``. The plan and its reasons are in the
Alfreton-DWE specification, section 7.3. The placement log shows::

    Scan: 1643 flops in 4 chains of 410, 411, 411, 411
    Reset tree: level 2, 5 sinks in 1 clusters on sg13g2_buf_8
    Scan enable tree: 0 buffers of global placement removed
    Scan enable tree: level 0, 1644 sinks in 206 clusters on sg13g2_buf_2
    Scan enable tree: level 1, 206 sinks in 26 clusters on sg13g2_buf_4
    Scan enable tree: level 2, 26 sinks in 4 clusters on sg13g2_buf_8
    Scan enable tree: level 3, 4 sinks in 1 clusters on sg13g2_buf_8

The other placement steps interact with the tree as follows.

- ``capture.tcl`` moves the 128 read-data registers into the pin channels
  before the chains are stitched, so the tree is built on their final places.
  15 leaves, two level-1 and two level-2 buffers stand in the pin channels.
- ``legalize`` moves a cell east of the logic region to where most of its
  loads are. No buffer of the tree stands in the corridor of the final
  database.
- The hold repair of the clock tree stage frees ``scan_en`` against the
  functional minimum input delay of -0.45 ns and adds one
  ``sg13g2_dlygate4sd3_1`` in front of the root. The repairs of the routing
  stage and the ECO stage leave the tree alone except for two antenna diodes.
  Eight sink flops become ``sg13g2_sdfrbpq_2`` there for the load on their
  ``Q``, which leaves their ``SCE`` pins as they were.
- The shift constraints still time all 1,644 sinks from ``scan_en``.

3 Results
=========

The tree was measured with an OpenROAD script that is not committed. It walks
the tree from the port and reads the slew and arrival at every pin with the
shift constraints, ideal clocks and the slow corner's Liberty. Parasitics are
the flow's placement estimate, or the sign-off extraction at the slow corner
where the table says so. The figures of this run come from a development build
of commit ``0a180b9`` through ``6_final``, and the release run will give the
final figures. They are in the following table, beside those of run
``r20-release``.

==========================  ==============================  =========  ============
Database                    Tree from the port              Slew (ns)  Arrival (ns)
==========================  ==============================  =========  ============
``r20-release``, 3_place    298 ``sg13g2_buf_1``, 8 levels  1.308      1.42 to 5.50
``r20-release``, 4_cts      as 3_place                      1.299      1.42 to 5.53
``r20-release``, 6_final    300 ``sg13g2_buf_1`` and 2      1.346      1.71 to 6.45
                            delay cells, 9 levels
same, extracted             as above                        1.590      1.84 to 7.21
``r21-scan-enable``,        1, 4, 26, 206 buffers,          0.329      1.02 to 1.51
3_place                     4 levels
``r21-scan-enable``, 4_cts  one delay cell at the root      0.328      1.76 to 2.30
``r21-scan-enable``,        as 4_cts                        0.319      1.76 to 2.29
5_route
``r21-scan-enable``,        as 4_cts                        0.319      1.76 to 2.30
6_final
same, extracted             as above                        0.366      1.76 to 2.33
==========================  ==============================  =========  ============

Slew is the worst at any pin of the tree. In run ``r20-release`` that is a
buffer input, and the worst slew at a sink is 0.92 ns extracted. Every net of
the new tree has a fanout of 8 or less, and its cells take 2,380 um2 against
2,206 um2.

Sign-off's figures for the paths from ``scan_en`` are in the following table.
Those of ``r20-release`` come from that run's sign-off, and those of this run
from ``signoff run signoff/dwe_part.toml --only
parasitics,slack,electrical,clocks`` on its final database. Both are on
extracted parasitics with propagated clocks and 5% OCV.

====================================  ===============  ===================
Figure                                ``r20-release``  ``r21-scan-enable``
====================================  ===============  ===================
shift setup from ``scan_en``, slow    +15.869 ns       +20.105 ns
shift hold from ``scan_en``, fast     +0.584 ns        +0.637 ns
shift hold from ``scan_en``, slow     +1.869 ns        +1.758 ns
removal from ``rst_n``, fast          +0.150 ns        +0.166 ns
recovery from ``rst_n``, slow         +2.715 ns        +2.598 ns
func setup, worst, slow               +0.189 ns        -0.243 ns
func hold, worst, fast                +0.034 ns        +0.109 ns
cell area                             292,636 um2      292,512 um2
====================================  ===============  ===================

In run ``r20-release`` the scan enable paths set the worst shift setup slack.
In this run it is 15.497 ns, on ``outer_res_valid``. The electrical check
passes in both modes. In shift mode its worst fanout is the 8 of a level-1
buffer of the new tree.

4 Functional setup miss
=======================

The sign-off run of this build fails functional setup at the slow corner on
two outer hop inputs::

    FAIL  slack        35 of 36 items passed, 44 s
            fail setup/func/slow_1p08V_125C: -0.24347 ns (at least 0), outer_res_valid
            to u_return.outer_valid$_DFF_PN0_/D; 2 of 3503 endpoints miss, by 0.2787 ns in all

The other is ``outer_res_source`` at -0.035 ns. In run ``r20-release`` these
were the two worst functional setup paths of the hop inputs, at +0.540 and
+0.411 ns. Both builds place the cells of the ``outer_res_valid`` path on the
same sites. A hold cell (``sg13g2_dlygate4sd3_1``) at the pin drives a wire
routed 707 um through the corridor to the input buffer at the logic region's
edge, and a second hold cell follows it. In this build that wire was routed
beside the nets of ``outer_fill[65]`` and ``outer_fill[71]``. Its extracted
capacitance rose from 73 to 158 fF, 119 fF of it coupling to those two nets,
and the weak hold cell's delay rose from 0.98 to 1.38 ns.

The flow is deterministic. A rebuild of commit ``da2cb50`` through
``6_final`` on the same machine wrote a placed and a final DEF identical to
those of ``r20-release``. The miss therefore follows from the change of
routing in the corridor that the new tree brings, although no net of the tree
enters the corridor. It is not fixed in this run. The weakness lies in the
outer hop inputs, whose hold delay drives the longest wire of the path. A
delay cell at the register, as the ECO stage places its own, or a port buffer
kept at the pin would take the coupling off the weak cell.

5 Runs and checks
=================

The runs of this record are in the following table.

================================================  =================================================
Command                                           Result
================================================  =================================================
``make`` through ``6_final``, working tree of     ``6_final`` written, 0 routing violations, no
commit ``0a180b9``                                global routing overflow
``make build/dwe_part/4_cts.odb`` from a clean    placed DEF and clock tree report identical to
export of ``0a180b9``                             the build above, whose ``buffer_tree.tcl``
                                                  differed only in its opening comment
``make`` through ``6_final``, commit ``da2cb50``  placed and final DEF identical to
                                                  ``r20-release``
``signoff run signoff/dwe_part.toml``             FAIL: slack (functional setup at slow, section
``--only parasitics,slack,electrical,clocks``     4), the other three checks pass
``signoff run signoff/dwe_part.toml``             PARTIAL: lock, sdc, constrained and exceptions
``--early build/dwe_part/3_place.odb``            pass
``tests/check_floorplan.py`` on ``3_place.odb``   pass, every scan enable reaches ``scan_en``
``make scan_shift_part``                          PASS, 8,225 bits compared, no reset net fell
================================================  =================================================

Sign-off was not run whole on this build. Its remaining checks were not run,
among them bench, equivalence, routing, antenna, DRC, LVS and IR. No GDS or
timing views were written, and the top was not rebuilt on the new partition.
