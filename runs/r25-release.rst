..
   ===========================================================================
   r25-release.rst: release run of version 1.3
   ===========================================================================

=======================
r25-release: 1.3
=======================

1 Run
=====

Run ``r25-release`` was a ``make signoff RELEASE_RUN=r25-release`` from a
clean clone of commit ``19cc420`` with an empty ``build/``, at four flow
threads. With no patch in ``eco/`` it printed that no functional ECO is
applied and built and signed both levels from the mainline RTL. It ended
after 5,627 s:

::

   dwe_part           SIGNOFF PASS dwe_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   dwe_top            SIGNOFF PASS dwe_top: 31 passed; not applicable: frozen, rebuilt, faults
   scan_shift_part    PASS
   scan_shift_top     PASS
   spares             PASS
   views_check        PASS (318 items, 3 earliest output changes beyond the view)
   release_docs       PASS (4 documents and 3 pictures of run r25-release, commit 19cc420)
   handoff            PASS (32 files in build/handoff, run r25-release, commit 19cc420)
   signoff: every level, script and hand-off item passes

Every other script passed as well: the four-state reset, both outline
checks, flat timing, hop hold, clock, utilization, hold buffers, current
density, IR total, worst paths and partition power. The hand-off holds the
spare lists of both levels, ``dwe_part/dwe_part_spares.csv`` and
``dwe_top/dwe_top_spares.csv``.

2 Spares and trees
==================

The partition placed 52 groups at placement and 2 more after the repairs at
global route, the top 48 and then 8 and 4. The spare reach of the final
databases is in the following table.

============  ======  ===========  ===========  =====  ============  ===========
Level         Groups  Spare cells  Logic cells  Share  Median reach  Worst reach
============  ======  ===========  ===========  =====  ============  ===========
``dwe_part``  54      486          17,652       2.75%  70.4 um       134.8 um
``dwe_top``   60      540          15,752       3.43%  76.3 um       133.2 um
============  ======  ===========  ===========  =====  ============  ===========

The partition's scan-enable tree has one ``sg13g2_dlygate4sd3_1`` ahead of
1, 4, 26 and 206 buffers, as planned. On the sign-off extraction its worst
slew is 0.385 ns at slow and shift setup from ``scan_en`` has 20.044 ns of
slack, read in a scratch OpenSTA session of this run's database (fanout
repair's tree of ``r20-release``: 1.590 ns and 15.869 ns, run
``r21-scan-enable``).

3 Recorded figures
==================

The record step rewrote the rows of ``runs/signoff.csv`` that moved, as in
the following table.

=========  =========================  =============  =============
Level      Figure                     ``r20``        ``r25``
=========  =========================  =============  =============
dwe_part   setup slack                +0.189 ns      +0.319 ns
dwe_part   hold slack                 +0.034 ns      +0.055 ns
dwe_part   cell area                  292,636 um2    301,176 um2
dwe_part   wire length                950,154 um     962,786 um
dwe_part   power                      39.63 mW       39.37 mW
dwe_top    hold slack                 +0.079 ns      +0.071 ns
dwe_top    cell area                  316,856 um2    328,962 um2
dwe_top    wire length                1,190,270 um   1,202,870 um
dwe_top    power                      184.55 mW      183.49 mW
dwe_top    synthesized cells          13,118         13,201
dwe_top    timed endpoints            18,320         18,334
=========  =========================  =============  =============

The top's rows were last recorded on the frozen top of release 1.1.1. Its
synthesized cells and timed endpoints moved with the mesh format, now in the
mainline RTL (13,201 cells, as the ECO synthesis of release 1.2). Both levels'
cell areas moved with the spare and tie cells (54 groups of 162 um2 in the
partition and 60 in the top) and, in the partition, the scan-enable tree. The
partition's setup slack moved with its setup margin of repair, raised to
0.25 ns (run ``r22-spares``). Wire length, power and hold moved with a new
placement and route of both levels. The spares are tied, so they add leakage
but no switching or clock power.

4 Worst paths
=============

``make worst_paths`` names the worst paths of both levels, each equal to the
sign-off command's slack to 0.1 ps:

::

   dwe_part   setup  slow  +0.3186  taps[0]$_DFF_P_ to u_filter/horizontal_product[0][78]$_DFF_P_/D
   dwe_part   hold   fast  +0.0554  outer_res_data[0] to u_return.outer_data[0]$_DFF_PN0_/D
   dwe_top    setup  slow  +0.1502  tile_row_max[2]$_DFFE_PN0P_ to u_decoder.input_taken$_DFF_PN0_/D
   dwe_top    hold   fast  +0.0714  cmd_tdata[26] to u_decoder.input_word[26]$_DFF_PN0_/D

The following table gives the logic depth and the shares of the data path.

==================  ======  =============  ======  ======  ======  ==========
Path                Depth   Buffers etc.   Cells   Wires   SRAM    Skew (ns)
==================  ======  =============  ======  ======  ======  ==========
partition setup     33      3              99.1%   0.9%    0%      -0.173
partition hold      2       2              90.6%   8.8%    0%      +0.078
top setup           55      46             98.5%   1.5%    0%      -0.250
top hold            1       1              49.3%   0.3%    0%      +0.090
==================  ======  =============  ======  ======  ======  ==========

The partition's setup path is the filter's multiply and sum from a tap
register to a product bit. If its margin were needed, the first step would be
useful skew, since the capture clock comes 0.173 ns before the launch, then
sizing on the sum chain and a narrower or Booth-recoded multiplier. The
SRAM read paths are not the limit (the worst from an SRAM has +0.655 ns).
The top's setup path runs from the decoder's ``tile_row_max`` register to its
input handshake through 46 buffers, inverters and delay cells that repair
strung on the way. The first step would be to remove those chains and repair
again, as the flow's closing notes found for such chains, then useful skew on
``u_decoder.input_taken``, whose clock comes 0.250 ns before the launch. Both
hold paths start at input ports, the partition's at a hop input and the
top's at ``cmd_tdata``. A delay cell at the register would be tried first,
after a check of the setup slack that the same paths leave, which this run
did not read.

Not covered by this run: the documents written by hand after it (README,
release notes, integration notes, specification sections 7.3 and 14, design
review R18 and this record), and the scan-enable figures of section 2, which
came from a scratch session.
