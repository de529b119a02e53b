..
   ===========================================================================
   r27-release.rst: release run of version 1.3.1
   ===========================================================================

=======================
r27-release: 1.3.1
=======================

1 Run
=====

Run ``r27-release`` was a ``make signoff RELEASE_RUN=r27-release THREADS=4``
from a clean clone of commit ``6095055`` with an empty ``build/``. It rebuilt
release 1.3 at both levels, signed off ``dwe_part`` and the 1.3 top, built
the metal-only ECO of ``eco/`` on the 1.3 top's final database
(``make eco``), signed off the ECO top with ``signoff/dwe_top_eco.toml``, and
ran every later step on the ECO top. It ended after 14,200 s (``time``: 236 min 40 s):

::

   dwe_part           SIGNOFF PASS dwe_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   dwe_top            SIGNOFF PASS dwe_top: 31 passed; not applicable: frozen, rebuilt, faults
   dwe_top_eco        SIGNOFF PASS dwe_top_eco: 32 passed; not applicable: rebuilt, faults
   scan_shift_part    PASS
   scan_shift_top     PASS
   reset_four_state   PASS
   spares             PASS
   views_check        PASS (318 items, 3 earliest output changes beyond the view)
   mask_list          PASS (Metal1.drawing (8/0), Metal2.drawing (10/0), Via1.drawing (19/0),
                      Via2.drawing (29/0), Metal3.drawing (30/0), Via3.drawing (49/0),
                      Metal4.drawing (50/0) in build/measure/mask_list.csv)
   part_power         PASS
   release_docs       PASS (4 documents and 3 pictures of run r27-release, commit 6095055)
   handoff            PASS (33 files in build/handoff, run r27-release, commit 6095055)
   signoff: every level, script and hand-off item passes

Every other script passed as well: the four-state reset, both outline
checks, flat timing, hop hold, clock, utilization, hold buffers, current
density, IR total, worst paths, mask list and partition power. Each level's
record step, run first with ``--record``, rewrote its rows of
``runs/signoff.csv``; the release runs then compared their figures with
them (``record`` passed at all three). The stage times were 1,999 s for the
partition's route and 1,700 s for its ECO, 1,513 s for the top's route, and
921 s for the stride ECO's route.

2 The ECO
=========

The plan (``build/eco/plan.json``) was byte for byte that of run ``r26-eco``,
and so was the global-route report of the plan's paths. The route stage
finished in its first round: no net beyond the patch moved, none was held,
and the antenna check found no violation. The sign-off run of the ECO top
passed ``[frozen]`` with 13 of 13 items and the goals with no cell added,
removed, moved or resized and 72 nets rerouted, against the goal of 72
committed in ``1801456`` before the first ECO sign-off run.

``make spares`` marks the 29 used spares in the ECO top's spare list. By
master and group they are as in the following table.

===================  ====  ==============================================
Master               Used  Groups
===================  ====  ==============================================
``sg13g2_xnor2_1``   9     012, 019 (2), 025 (2), 026, 039, 044 (2)
``sg13g2_mux2_1``    6     012, 019, 025, 026, 039, 044
``sg13g2_nor2_1``    6     018, 019, 025, 026, 039, 044
``sg13g2_nand2_1``   3     013, 026, 039
``sg13g2_o21ai_1``   2     019, 044
``sg13g2_inv_2``     2     013, 026
``sg13g2_a21oi_1``   1     019
===================  ====  ==============================================

``make mask_list`` compared the flat GDS of the 1.3 top and of the ECO top
layer by layer. Seven of 38 layers differ, as in the following table.
``signoff/dwe_top_eco.toml`` keeps the base layers and freezes Metal5, Via4,
TopVia1, TopMetal1, TopVia2 and TopMetal2, so the routing layers it leaves
free are Metal1 to Metal4 and Via1 to Via3. The seven changed layers are
exactly those; every frozen and base layer, and every pin and text layer,
is equal in shapes and area.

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

The spare reach on the 1.3 top's database, which keeps the 150 um bar, was
133.2 um at worst, as in run ``r25-release``. On the ECO top, the complete
groups left unused (52 of 60) reach every top cell but 2,277 within 150 um,
and the worst reach is 332.7 um, from ``hold4350`` to ``spare_036``: the
eight used groups lie around the decoder, whose cells now have their
nearest complete group farther away.

3 Recorded figures
==================

The record steps of ``dwe_part`` and ``dwe_top`` wrote the figures of run
``r25-release`` again, so their rows did not change. The ECO top's record
step rewrote the rows that moved, which until then held the ECO top of
release 1.2 (run ``r20-release``), as in the following table.

============  =========================  =============  =============
Level         Figure                     ``r20``        ``r27``
============  =========================  =============  =============
dwe_top_eco   cell area                  317,827 um2    328,962 um2
dwe_top_eco   hold slack                 +0.079 ns      +0.072 ns
dwe_top_eco   power                      184.57 mW      183.50 mW
dwe_top_eco   synthesized cells          13,201         13,198
dwe_top_eco   wire length                1,202,200 um   1,210,570 um
============  =========================  =============  =============

The cell area is that of the 1.3 top, spares and ties included, since the
ECO adds no cell. The wire length is 7,704 um longer than the 1.3 top's
(1,202,868 um) with the 72 rerouted nets. The synthesized cells are those
of the patched RTL, which the ECO's equivalence check reads as its
reference.

4 Worst paths
=============

``make worst_paths`` on this run's sign-off folders names the worst paths of
each level, each equal to the sign-off command's slack to 0.1 ps. The
release run measured the ECO top; the 1.3 top was measured afterwards with
the same make target, pointed at this run's 1.3 database and sign-off
folder:

::

   dwe_part     setup  slow  +0.3186  taps[0]$_DFF_P_ to u_filter/horizontal_product[0][78]$_DFF_P_/D
   dwe_part     hold   fast  +0.0554  outer_res_data[0] to u_return.outer_data[0]$_DFF_PN0_/D
   dwe_top      setup  slow  +0.1502  tile_row_max[2]$_DFFE_PN0P_ to u_decoder.input_taken$_DFF_PN0_/D
   dwe_top      hold   fast  +0.0714  cmd_tdata[26] to u_decoder.input_word[26]$_DFF_PN0_/D
   ECO top      setup  slow  +0.1068  u_decoder.tile_column_register[6]$_DFFE_PN0P_ to dst_base[24]$_DFFE_PN0P_/D
   ECO top      hold   fast  +0.0715  cmd_tdata[26] to u_decoder.input_word[26]$_DFF_PN0_/D

The partition's paths and the 1.3 top's are those of run ``r25-release``.
The ECO top's worst setup path is the new term: the register's output
passes five spare cells of the compare (``xnor2``, ``nand2``, ``nor2``,
``mux2``, ``a21oi``) to the frame-start refusal ``_10655_``, and from there
the 1.3 logic to ``dst_base[24]``. Its hold path is that of release 1.3, with
0.1 ps more slack.

5 Correlation of the new term
=============================

The flow's own extraction read +0.572 ns on the new term and sign-off
+0.107 ns. ``make path_correlation``, run after the release run on its ECO
database, its partition view, the flow's slow SPEF and the sign-off run's
slow SPEF, times the path in the session of ``worst_paths.tcl`` from each
SPEF and lists the two reports side by side. Its output is committed as
``runs/r27-path-correlation.txt``. The parts of the slack difference are in
the following table.

==========================================  =========  =========  ============
Item (ns)                                   Flow       Sign-off   Slack effect
==========================================  =========  =========  ============
Launch clock arrival at the register        2.3412     2.4114     -0.0702
Data path, clock pin to D                   7.2163     7.6776     -0.4613
Capture clock arrival at ``dst_base[24]``   10.6090    10.6713    +0.0623
Clock reconvergence credit                  0.1178     0.1221     +0.0043
Library setup time                          -0.3468    -0.3476    -0.0008
Clock uncertainty                           -0.2500    -0.2500    0
Slack                                       +0.5725    +0.1068    -0.4657
==========================================  =========  =========  ============

Both sessions read the same SDC, so the derates are the same (0.95 early and
1.05 late, on cells and nets). The two SPEF files are the same extraction:
the sign-off command extracts with the kit's rule file, of which the flow's
platform holds an identical copy that its final stage reads, and the files differ only in their date and in
``*C_UNIT``, 1.12 pF in sign-off's slow file against 1 pF in the flow's
(0.88 pF in sign-off's fast file). Sign-off's own note says so:
"IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance
times 1.12 and 0.88". Wire resistance is the same in both, net by net. The
0.466 ns therefore comes from capacitance alone. Of it, the data path's
cells take 0.454 ns and its wires 0.007 ns: each cell sees 12% more wire
capacitance in its load and a slower input slew, which adds 5 to 9% to the delay of the cells
that drive long wires (``spare_019_xnor_a`` +0.067 ns on a 54 fF load,
``spare_026_nand`` +0.058 ns, ``spare_019_aoi`` +0.052 ns,
``spare_039_nor`` +0.044 ns, ``fanout2557`` +0.036 ns, ``_10673_``
+0.033 ns, the register's own clock to output +0.030 ns) and little to
those with short ones. The launch clock comes 0.070 ns later and the
capture clock 0.062 ns later, so the clock costs 0.008 ns net, less the
0.004 ns of added reconvergence credit.

The same session with the flow's SPEF and sign-off's capacitance unit put in
its header gives +0.1068 ns, sign-off's slack to 0.1 ps. An ECO stage that
reads its extraction with sign-off's factor for the corner (1.12 at slow,
0.88 at fast) therefore comes within 50 ps of sign-off on a fix like this
one, and within 1 ps here.

The ECO's global-route estimate (``eco_grt_stride.rpt``) read +0.706 ns on
the worst path through the moved pins, which ends at ``dst_stride[0]``, where
sign-off's parasitics give +0.635 ns (``path_correlation.tcl`` pointed at
that endpoint, on this run's folders). To read it on the new term as well,
``metal.py``'s steps were run again on this run's 1.3 database and plan,
into a scratch folder, with two ``report_checks`` added after its estimate;
that copy is not committed, and its report of ``dst_stride[0]`` equals
``eco_grt_stride.rpt``. On the new term it read +0.893 ns against sign-off's
+0.107 ns. There the estimate gives every net that the patch leaves alone
no wire at all, since only the patch's nets have global routes in that
session: the launch clock came 0.734 ns early and the capture clock
0.652 ns early (0.047 ns less reconvergence credit), and the path's stages
from ``_10655_`` on were 1.869 ns fast, with ``fanout2557`` driving 8 fF
against 91 fF extracted. The patch's own nets, estimated from global
routes with the flow's layer values, were 1.124 ns slow (the register's
output 98 fF against 74 fF). The two errors cancelled in part and ranked
the endpoints wrongly. A global-route estimate that is to come within
50 ps would at least have to annotate every untouched net, the clock tree's
included, from the start database's extraction with sign-off's factor, and
estimate the patch's nets alone; such an estimate was not tried here. Only
the extraction of the routed patch, read with the factor, came within 50 ps
in this run.

No flow change goes into release 1.3.1 for this. The finding is design
review finding R22, which names what the next base revision's ECO stages
should change.

6 Mutants and CI
================

Run ``r27-mutants`` was ``make eco_mutants`` from a clean clone of commit
``6095055`` with an empty ``build/``, at four jobs, in 284 s: 18 of 18
mutants of the mesh format killed, with the unmutated copy passing 12 of 12
bench runs, and 16 of 16 mutants of the stride rule, with the unmutated and
schema copies passing 8 of 8 runs each. ``.ci/run`` on a clean clone with
an empty ``HOME`` passed at commit ``87552c5``, which changes no input of the
build, in about 18 minutes (``check: every step passed``); the record commit
is checked the same way before it lands.

7 Not covered by this run
=========================

The documents written by hand after it (README, release notes, integration
notes, design review R22 and this record), the worst paths, flat timing
and clock figures of the 1.3 top (measured afterwards on this run's folders
with the same make targets; flat setup +0.252 ns, tap spread 0 / 1 ps), the
correlation of section 5 (``make path_correlation`` on this run's folders,
and the global-route session in a scratch folder), and run
``r27-mutants``.
