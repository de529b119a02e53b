..
   ===========================================================================
   r28-development.rst: development runs of release 1.4
   ===========================================================================

=======================================
r28-development: release 1.4 in work
=======================================

1 Runs
======

Run ``r28-development`` covers the development of release 1.4 on commits
``5cfdcbb`` to the release commit: the destination stride rule in the
mainline RTL, the flow timed at sign-off's capacitance factors, the cause of
the top's setup loss in release 1.3, and the spare groups. Studies of the 1.3
databases read the ``build/`` folder of run ``r27-release`` (the 1.3 base top
and the partition, with their sign-off folders). Every flow stage ran at four
threads. No sign-off run was made on the development databases.

2 Stride rule in the mainline
=============================

``eco/rtl.patch`` and ``eco/bench.patch`` were applied to ``rtl/``, ``tb/``
and ``model/``, and ``model/gen_cases.py`` wrote the cases again, which adds
the case ``stride``. The applied bench still read its cases from the ECO's
patched copy (``build/eco/src/tests/cases``), which a clean clone does not
hold. It passed only because the build folder still held that copy. With the
folder moved aside, the bench read ``tests/cases`` again after the fix
(commit ``980d820``).

``signoff run signoff/dwe_top.toml --only lock,design,bench,coverage,mutants``
passed (15 of 15 bench items) with the same four surviving mutants as release
1.3. ``make hand_mutants`` killed 16 of 16 stride mutants and 18 of 18
mesh-format mutants on the mainline. To see the stride set fail there, frames
5 to 7 of the stride case (bits 12, 13 and 14 of ``DST_STRIDE`` set alone)
were deleted from a scratch copy's ``model/gen_cases.py`` and the cases
written again. ``tests/mutants/stride_rule.py`` then printed::

   stride_bit12           SURVIVED 8 runs pass (stride bit 12 left out of the compare)
   stride_bit13           SURVIVED 8 runs pass (stride bit 13 left out of the compare)
   stride_bit14           SURVIVED 8 runs pass (stride bit 14 left out of the compare)
   stride_bits_12_to_14   SURVIVED 8 runs pass (stride bits 12 to 14 left out of the compare)
   stride_rule: 12 of 16 mutants killed
   stride_rule: FAIL

The synthesized cell counts, without the six macros, are 16,084 for
``dwe_part`` (unchanged) and 13,198 for ``dwe_top`` (``make top_synth``,
13,201 in release 1.3 and 13,198 in the 1.3.1 ECO's synthesis).

3 The top's worst setup path of release 1.3
===========================================

The 1.3 top's worst path, ``tile_row_max[2]`` to ``u_decoder.input_taken``
(+0.150 ns at sign-off), held 55 cells, 46 of them buffers. Nine were the
decoder's logic. The instance census of each stage database and copies of
``cts.tcl`` and ``global_route.tcl`` with the resizer's debug output,
started from ``4_1_htree.odb`` and ``5_0_diodes.odb``, reproduced the stage
figures (-2.067 ns after the clock tree, -0.551 ns at global route). The step of each cell is given in the following table.

==========================  =====  ====================================  ==========================================
Cells                       Count  Step                                  Reason
==========================  =====  ====================================  ==========================================
``rebuffer4197`` to 4239    43     clock tree, ``repair_timing -setup``  one buffering move on ``_11509_/Y``,
                                                                         repeated 42 times without gain
same 43, resized            (43)   global route, ``repair_timing``       removal refused, so 40 were sized up to
                                                                         ``sg13g2_buf_16``
``rebuffer4483/4484/4494``  3      global route, round 1                 load isolation on the then worst path
==========================  =====  ====================================  ==========================================

``_11509_`` drives both the ``cmd_tready`` port buffer and the AND gate in
front of ``input_taken``. The port sat at +0.083 ns, below the 0.10 ns
margin of the repair. The resizer's trace shows the move accepted 43 times
with no gain, inside its allowance of 50 passes that may worsen an endpoint,
and all kept when a later move on ``tile_row_max[1]`` raised the port::

   [DEBUG RSZ-buffer_move] ACCEPT BufferMove _11509_/Y: Inserted 1 buffers
   [DEBUG RSZ-repair_setup] LEGACY* Phase: Worsened after changes: ... Endpoint slack (0.083 -> 0.080)
   [DEBUG RSZ-repair_setup] LEGACY* Phase: Allowing decreasing slack for 42/50 passes
   [DEBUG RSZ-opt_moves] COMMIT 43 moves: up 0 up_match 0 down 0 buffer 43 clone 0 swap 0 vt_swap 0 unbuf 0

Hold repair, a fanout tree, distance and slew limits did not add any of
them. No ``hold*`` cell is on the path, the chain's own hold slack was
+2.312 ns at fast, and every chain cell drove one load. The other nine of the
ten worst endpoints at global route were ``axi_arready`` into the scheduler's
length FIFO (4 buffers and inverters, at most 2 in series, long wires), and
all of them passed by 0.9 ns once routed.

The fix is a repair setting. The clock-tree stage's setup repair only sizes
(``-skip_buffering``), and buffering is left to global route. A scratch
rebuild of the 1.3 top from ``4_1_htree.odb`` with that setting alone gave
+0.125 ns after the clock tree, -0.020 ns at global route (on the former
estimate) and +0.785 ns at the flow's final stage (nominal extraction), with
``input_taken`` at +2.810 ns and the worst path ``cmd_tready``. A new check,
``flow/common/buffer_chains.tcl``, stops a placement, clock-tree or
global-route stage of either level that leaves more than 8 buffers,
inverters or delay cells in series with one load each. It failed on the 1.3
top's ``4_2_cts_func.odb`` and ``6_final.odb`` (43, from ``rebuffer4239``
to ``rebuffer4197``) and passed on the 1.3 partition (6, the reset drivers).
The RTL was not changed.

4 Timing at sign-off's corners
==============================

Sign-off's slow and fast SPEF files differ from the flow's only in
``*C_UNIT`` (1.12 and 0.88 pF), so each final stage now writes the extraction
once and gives each corner's file its factor, and times each corner in a
session of its own (``flow/common/corner_timing.tcl``). With both corners
loaded, the port budgets took one reference register for both, and hold at
fast came out 2 ps from sign-off's. Run on the routed databases of
``r27-release``, the changed final stages gave sign-off's figures:

=========================  =====================  ======================  ==================
Level                      Setup, slow (ns)       Hold, fast (ns)         Before the change
=========================  =====================  ======================  ==================
``dwe_part``               +0.318568              +0.055427               not timed
``dwe_top`` (1.3)          +0.150188              +0.071404               +0.252 / +0.075
``dwe_top_eco`` (1.3.1)    +0.106778              +0.071512               +0.246 / +0.075
=========================  =====================  ======================  ==================

Each equals sign-off's ``report.json``, and ``make correlation`` found at
most 0.000001 ns between the flow's final session and sign-off's own path
ends over every endpoint (3,909 of the partition and 7,768 of each top).

The estimates of placement, clock tree and global route now take the rule
deck's resistance of a minimum-width wire and the LEF's 20 ohm a cut, and
capacitance fitted to the 1.3 extraction of each level (``make layer_rc``,
nets of 50 um and more), each times the corner's factor. The platform's
values had 5.8 times the extracted resistance on Metal2 to Metal5. On the
1.3 top's own global-route database the new estimate against sign-off was:

=============================  ===================================  ===================================
Set                            Former estimate                      New estimate
=============================  ===================================  ===================================
10 worst setup (slow)          mean -0.152 ns, largest 0.701 ns     mean -0.026 ns, largest 0.100 ns
10 worst hold (fast)           mean +0.166 ns, largest 0.438 ns     mean +0.020 ns, largest 0.039 ns
200 worst setup (slow)         mean -0.967 ns, rms 1.082 ns         mean -0.115 ns, rms 0.137 ns
=============================  ===================================  ===================================

On the partition the 10 worst hold endpoints improved (mean +0.105 to
-0.013 ns), but setup did not, and the filter product path read 0.005 ns at
global route against +0.319 ns at sign-off. Its cause was not found. The
metal-only ECO's global-route estimate now reads the frozen extraction for
every net that the patch leaves alone, and read +0.091 ns on the 1.3.1 stride
path against sign-off's +0.107 ns (formerly +0.706 ns). It was run on the
1.3.1 databases only.

5 Spare groups
==============

The 1.3 top's logic lay in one band of about 1,080 x 600 um between its
SRAMs, where 47 groups served it, and 13 groups served 38 buffers outside
it. The groups are now placed at the reach less half their size, held on
legal rows where they fit, and added at global route after legalization.
``make spares`` (``measure/spare_reach.py``) on the development databases
gave:

============  ============  =====  ======  ===========  ======  ===========
Level         Stage         Build  Groups  Logic cells  Share   Worst reach
============  ============  =====  ======  ===========  ======  ===========
``dwe_top``   global route  1.3    60      15,752       3.43%   133.2 um
``dwe_top``   global route  1.4    39      15,710       2.23%   136.1 um
``dwe_part``  global route  1.3    54      17,597       2.76%   134.8 um
``dwe_part``  global route  1.4    38      17,586       1.94%   139.1 um
============  ============  =====  ======  ===========  ======  ===========

These 1.4 rows come from a build with the former estimates and a repair
reach of 145 um at the partition, which was then set to 140 um, because the
partition's repair after detailed routing still adds cells.

``make spares`` now also fails where the spare cells, ties left out, lie
outside 1.5 to 3% of a level's logic cells. On the 1.3 top's final database
it printed ``FAIL  spare share 3.43% of the logic cells, outside 1.5 to 3%``,
and on the development top at global route it passed at 2.23%.

6 Development build
===================

Builds of the 1.4 top on the 1.3 partition's views, with the new estimates,
the clock-tree setting and the spare groups, gave the figures below. The
final stage's figures are the flow's own, read with sign-off's factors,
which on the 1.3 databases equalled sign-off's (section 4). No sign-off run
was made on them.

===========================================  ================  ================  ================
Stage line (setup at slow / hold at fast)    Margin 0.10       Margin 0.45       Slew at half
===========================================  ================  ================  ================
clock tree, after repair                     +0.111 / +0.075   +0.456 / +0.075   +0.456 / +0.075
global route, before repair                  -0.648 / +0.088   -0.134 / +0.088   -0.134 / +0.088
global route, after two rounds               +0.103 / +0.151   +0.452 / +0.151   +0.451 / +0.151
final stage                                  not routed        +0.246 / +0.129   +0.539 / +0.125
longest run of buffers in series             3                 3                 3
===========================================  ================  ================  ================

With the estimate following the extraction, a margin of 0.10 ns left the
output stage's address registers and ``cmd_tready`` near +0.10 ns, because
the former estimate had been about 1 ns pessimistic on such paths and so had
repaired them far beyond its margin. The margin of the top's clock-tree and
global-route repairs is therefore 0.45 ns, the target of 0.40 ns and 0.05 ns
for detailed routing.

With that margin, one endpoint fell below the target once routed::

     1    0.110    2.124    1.787    9.606 ^ _11281_/Y (sg13g2_nor3_1)
                   2.124    0.027    9.633 ^ east_fill[73]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                     0.246   slack (MET)

The ``sg13g2_nor3_1`` drives ``east_fill[73]`` over 383 um of the corridor
band. The estimate gave the net 0.086 pF and +0.574 ns, and the extraction
0.110 pF. The fitted capacitance is a mean over every long net, and this one
runs among the crossing and H-tree wires. The next endpoint had +0.53 ns.
The global-route repair now keeps slew to half its limit of 2.507 ns
(``repair_design -slew_margin 50``), which buffered 49 nets with 61 cells in
its first round, and the top then ended at +0.539 ns with no route
violation. Its worst endpoints are the scheduler's ``row_address`` registers
from ``axi_arready`` (+0.54 to +0.61 ns). ``make spares`` on that top passed:
39 groups, 2.25% of 15,631 logic cells, worst reach 144.4 um.

7 Partition global route
========================

The first partition build with the new estimates stopped in global routing::

   Metal2           81030         39076           48.22%             0 /  1 / 62
   [ERROR GRT-0116] Global routing finished with congestion.

The 62 overflowing tiles lay in one column at x = 792 to 806 um over bank 2,
on the nets of two delay cells (``hold6208`` and ``hold6214``) that hold
repair at the clock-tree stage had put between the outer result ports
``outer_res_data[14]`` and ``[30]`` and their input buffers. The corridor
rule moves a cell east of the logic region to the side of its loads, and it
had left a port's own buffers alone. Once a delay cell stood on the port's
net, the input buffers no longer counted as the port's and went to the north
pin channel (1056, 896 um), so the delay cells' nets crossed the bank. The
rule now keeps a cell that a buffer or delay cell on an outer port's net
drives, up to four deep.

The second build passed the first global route and stopped in the reroute of
antenna repair::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

A delay cell on the path from the input buffer of ``outer_res_data[14]`` in
the corridor to its register north of the corridor had been moved into the
pin channel north of bank 2 (709, 873 um), because the rule counted only a
cell's loads. It now counts drivers as well, and a cell whose drivers and
loads lie on different sides of a bank goes to the logic region's edge at its
own height (design review, finding R24). The third build passed global route
and its repair, with +0.08 ns of setup on the estimate.

8 Mutants
=========

Of the six mutants that survived release 1.3, five are now killed or proved
harmless. ``make proofs`` (``tests/proofs``, part of ``make check``) proves
by k-induction with SymbiYosys that three of them change no output, and runs
a control mutant for each that does change an output and must fail with a
trace. All three proofs and controls take 8 s::

   proof output_tags: PASS by k-induction, control mutant FAIL
   proof window_flags: PASS by k-induction, control mutant FAIL
   proof return_packing: PASS by k-induction, control mutant FAIL

The cases are in the following table.

=====================================================  ===========================================================
Mutant                                                 Outcome
=====================================================  ===========================================================
``u_output.array_valid`` and ``access_valid`` at 1     proof ``output_tags``, every input free
``first_rows`` inverted in the window                  proof ``window_flags``, filter clock running (interface
                                                       specification, section 5.3)
``u_return.packed_samples[7]`` inverted                proof ``return_packing``, port rules of the interface
                                                       specification, sections 2 and 6
``~rst_n`` at 0 on the filter clock gate's enable      killed: the ``edges`` and ``signed`` runs of the top's
                                                       bench start from a random state (Verilator seeds 7 and 9)
bit 1 of ``descriptor_count - 2'd1`` at 0              survives: it shows only after a read beat that no burst
                                                       asked for, or a frame start inside a tile, which the
                                                       interface specification rules out; its proof did not
                                                       finish (900 s with yices and z3), so none is committed
=====================================================  ===========================================================

The two partition proofs clock the stepper with the free clock. That rests on
the rule of section 5.3, and the step from that rule to an idle stepper is
argued in the wrappers, not proved. The random start that kills the clock
gate mutant is the one Verilator draws for that seed, so a later RTL change
can bring the mutant back, which the sign-off command's mutant report then
shows.

9 Partition setup margin
========================

The third partition build ended its final stage, read with sign-off's
factors, at +0.200 ns setup and +0.100 ns hold, against +0.319 ns setup in
release 1.3. Its worst endpoints are the fill's ``write_data`` registers
from the ``position`` input (+0.20 to +0.38 ns), ahead of the filter's
product path (+0.34 ns)::

   4.250    5.901 ^ input external delay
   0.677    7.445 ^ hold6329/X (sg13g2_dlygate4sd3_1)
   0.672    9.214 v hold6268/X (sg13g2_dlygate4sd3_1)
                    0.200   slack (MET)

``position`` has 4.25 ns of the period outside at setup and -0.45 ns at
hold, so its paths have a narrow window. With the estimate at sign-off's
factors the clock-tree stage's hold repair padded them with the 0.67 ns delay
cell, one on the shared part of the cone and one at the register, which took
1.35 ns of this path at slow. In release 1.3 the same paths had +0.327 ns.
A build whose hold repair used only the shortest delay cell
(``sg13g2_dlygate4sd1_1``), on commit ``18107aa`` with that change alone,
stopped in global routing: antenna repair found 75 violations (37 in the
third build), put in 118 diodes, and the reroute that follows the repair
stopped with ``GRT-0232`` (routing congestion too high). The change was not
kept, and the cause of the extra antenna violations was not traced.
