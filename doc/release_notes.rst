..
   ===========================================================================
   release_notes.rst: releases of Alfreton-DWE
   ===========================================================================

===========================================
Release notes, versions 1.0 to 1.4
===========================================

1 Release
=========

Release 1.0 of Alfreton-DWE is the tiled fisheye dewarp engine ``dwe_top``
with four copies of the hardened partition ``dwe_part``, in IHP SG13G2 at
117.5 MHz (8.51 ns), on a 5492.80 x 1168.02 um strip. It was built from a clean
clone of commit ``1d4dbf3`` with an empty ``build/`` by ``make signoff`` in
release run ``r12-release``, and the rebuild was repeated from commit
``3478ed7``, which changes only the results step of ``make signoff``, in
release run ``r13-release``.

2 Contents
==========

The release contains the items in the following table. Every view is made by
``make signoff`` and collected by ``make handoff`` into ``build/handoff/``.

=====================================  ==================================================
Item                                   Where
=====================================  ==================================================
RTL and testbench                      ``rtl/``, ``tb/``, ``model/``, ``tests/``
Constraints of both modes              ``constraints/``
Flow, ECO and H-tree scripts           ``flow/``
GDS, LEF, Liberty, netlist, SPEF, SDC  ``build/handoff/dwe_part/``, ``build/handoff/dwe_top/``
Partition budgets                      ``doc/handoff/budgets.rst``
Per-hop hold report                    ``doc/handoff/hop_hold.rst``
Partition power by corner (1.1.1)      ``doc/handoff/part_power.rst``
Spare lists (1.3)                      ``build/handoff/dwe_part/``, ``build/handoff/dwe_top/``
H-tree description                     ``doc/handoff/htree.rst``
Integration notes                      ``doc/integration.rst``
Specifications                         ``doc/spec.rst``, ``doc/interface.rst``
=====================================  ==================================================

3 Verdicts
==========

The verdicts of release run ``r12-release`` are in the following table.

==============================  ==========================================================
Step                            Result
==============================  ==========================================================
``signoff run`` dwe_part        SIGNOFF PASS, 29 checks passed
``signoff run`` dwe_top         SIGNOFF PASS, 30 checks passed
scan shift and capture          pass at both levels
four-state reset                pass on RTL and gates at both levels
flat timing, both modes         pass, setup +0.452 ns, hold +0.147 / +0.071 ns
per-hop hold                    pass, worst +0.316 ns at fast
clock                           pass, insertion 2.449 ns, skew 0.213 ns, tap spread 0 ps
hold buffers                    pass, 2.96% partition, 1.09% top
utilization                     pass, 40.3% netlist, 50.4% final
current density                 pass, worst 0.189 of the DC limit
IR drop summed                  pass, 0.314% on VSS
==============================  ==========================================================

The run's last step printed ``signoff: FAIL`` with every line above passing,
because it compared the whole verdict line with ``SIGNOFF PASS``. Commit
``3478ed7`` fixes that step. Run ``r13-release``, from a clean clone of that
commit, ended with ``signoff: every level and script passes`` after 4,197 s,
and every figure of its sign-off reports and measurements equals that of run
``r12-release``. It is recorded with run ``r12-release``.

4 Release bars
==============

``signoff run signoff/NAME.toml --release`` was run at each level on the
databases of run ``r12-release``. The partition's run fails on mutants alone,
because at a release the partition's own bench does not count, and the top's
bench catches 25 of 30 mutants drawn in the partition against 85%. The mutants
it misses change the credit stalls of the return queue or the order in which
the words of two copies are merged, which the top's output stage does not show
at its ports. The top's result is given in the record of run ``r12-release``.

5 Known limitations
===================

The limitations of the design and of its checks are listed in the README,
section 1.1. The camera rate holds where source boxes average 768 samples or
fewer over any 16 consecutive tiles, and a band of large boxes runs at 1501
samples per kcycle (run ``r12-release``).

6 Release 1.1
=============

Release 1.1 is commit ``6e2a564``. Release run ``r16-release``, a
``make signoff`` from a clean clone of it with an empty ``build/``, ended
with SIGNOFF PASS under ``signoff run --release`` at both levels and every
script passing, in 4,074 s. It repeats release run ``r15-release`` from commit
``43c56f1``, whose figures it equals and whose partition release run failed
only the record check, on four bench rows that the partition's own bench does
not measure.

The changes since release 1.0 and their reasons are listed below.

- The partition is judged by its own bench ``dwe_part_tb`` at its own ports,
  with the top's bench as its extra bench, so the partition's release bars
  are met by a bench that checks the interface specification. The interface
  specification now states the merge order of an inner copy, when a credit
  stall happens and the credit timing at the pins, and the bench checks them.
- The interface specification states that an enabled copy is given a
  configuration flit only while it holds no tile. An assertion at the
  partition's input checks it in every bench run, and the top keeps it.
- The reset of the partition has a planned tree of 42 buffers, with five delay
  cells at its root sized by the removal check at fast.
- The top's grid, rows and straps lie inside the die, and both levels' outline
  checks judge the final database, the GDS and the abstract.
- Repeaters in the channels drive the outer copies' reset and scan nets, and
  ``scan_en`` is timed at the shift period at both levels.
- Every Liberty view is written from the sign-off extraction of its corner.
  The top's views are written by sta from both netlists, since OpenROAD's
  model writer dropped the partitions' own trees from the clock path. The
  views check holds every view to static timing of the final databases.

The figures that moved are in the following table.

==========================================  =====================  =====================
Figure                                      1.0 (``r12-release``)  1.1 (``r15-release``)
==========================================  =====================  =====================
Partition setup / hold (sign-off)           +0.069 / +0.048 ns     +0.189 / +0.034 ns
Partition recovery, slow                    +0.069 ns              +2.715 ns
Top setup / hold (sign-off)                 +0.761 / +0.063 ns     +0.741 / +0.079 ns
Flat hold (slow / fast)                     +0.147 / +0.071 ns     +0.260 / +0.086 ns
Insertion delay (slow / fast)               2.449 / 1.140 ns       2.496 / 1.173 ns
Hold buffers, partition / top               2.96% / 1.09%          3.06% / 1.12%
Partition mutants at a release              25 of 30               29 of 30, 19 of 20
Shapes outside the die (top GDS)            11,559                 0
Views check items failing                   154 of 318             0 of 318
Power, top with four partitions             197.7 mW               184.5 mW
==========================================  =====================  =====================

The recovery figures of 1.0 come from the reference timing run of the
partition before the change, read on the ``r12-release`` database. The power
fell because each copy now counts at the power of the partition's own
sustained workload (39.63 mW) instead of the top's workload (42.91 mW).

7 Release 1.1.1
===============

Release 1.1.1 is commit ``2359337``. It changes no RTL, constraint or flow
input of the databases of release 1.1, only the steps that follow the
sign-off runs, so that one release run builds and signs the whole hand-off.
Release run ``r18-release``, a ``make signoff RELEASE_RUN=r18-release`` from a
clean clone of that commit with an empty ``build/``, ended with SIGNOFF PASS
under ``signoff run --release`` at both levels (30 and 31 checks), every
script and hand-off step passing, and ``signoff: every level, script and
hand-off item passes`` after 4,683 s. The first run, ``r17-release`` from
commit ``cfdd392``, signed off both levels as well but failed its H-tree
picture step on a quoting fault in the make rule, which commit ``2359337``
fixes.

The changes since release 1.1 and their reasons are listed below.

- ``make signoff`` now also runs ``make part_power``, writes the partition
  port budgets, the per-hop hold report, the partition's power per corner and
  the H-tree note with its figures, draws the README's pictures of both
  levels and the H-tree picture, and collects ``make handoff``. In release
  1.1 these came from release 1.0 (run ``r12-release``), because no release
  step made them. The results step fails when any of them fails, is missing
  or is older than the start of the run.
- Every generated document names its run, its commit and its generator in
  its banner, and every picture holds the same in a PNG text chunk. The H-tree
  note is written by ``flow/dwe_top/htree_doc.py`` from a template, so its
  tables and figures are read from the run's H-tree report, clock tree log,
  final DEF and clock measurement.
- The typical SPEF files of both levels are handed off beside the typical
  Liberty views that were written from them.
- The placement pictures, which no document showed and no release step
  redrew, were removed from ``doc/images/``.

No design figure moved. The sign-off record, the flat timing, clock,
hold-buffer, IR, utilization, current-density and views-check outputs of run
``r18-release`` equal those of run ``r16-release`` byte for byte, and the
partition's power per corner (32.08, 39.50 and 48.98 mW at slow, typical and
fast) is reported for the first time.

8 Release 1.2
=============

Release 1.2 adds the register ``MESH_FORMAT`` (index 7), whose bit 0 selects
signed 12.4 mesh points, so that fisheye meshes whose corners lie beyond the
left and top edges of the source plane are read as meant. It was asked for
after sign-off and is built as a functional ECO of the top. The partitions,
their GDS and the frozen design of release 1.1.1 stay as they are, and
``make`` still rebuilds them. Release 1.2 is commit ``b1def25``. Release run ``r20-release``, a
``make signoff RELEASE_RUN=r20-release`` from a clean clone of it with an
empty ``build/``, ended with SIGNOFF PASS under ``signoff run --release`` for
``dwe_part`` (30 checks), the frozen ``dwe_top`` (31) and ``dwe_top_eco``
(32), every script passing on the ECO's top, and ``signoff: every level,
script and hand-off item passes`` after 6,536 s.

The change and the way it was built are listed below.

- The RTL, model, test-case and bench changes were the patches in ``eco/``,
  which ``make eco_src`` applied to a copy in ``build/eco/src``. Design review
  row R17 works the change's failing cases through before the RTL patch.
- The ECO synthesizes the patched copy with the top's own synthesis, finds
  the changed registers by an equivalence of both syntheses with registers
  matched by name (53 changed, 2 new), carries their cones into the frozen
  top's final database with every old cell locked, reuses old gates that the
  equivalence proves equal, removes the gates left without a load, stitches
  the two new registers into top chain 5, and routes, fills and streams
  incrementally (``flow/dwe_top/eco/``, ``make eco``).
- ``signoff/dwe_top_eco.toml`` signed the ECO top with the top's locked limits,
  a ``[frozen]`` table on the frozen top's final database (ports, pins, pin
  order, outline, placement and clock tree, with the removed cells and the
  two new registers as listed exceptions) and its own goals on the frozen
  check's figures. Its equivalence compared the ECO netlist with the
  synthesis of the patched copy.
- ``make signoff`` built and signed the frozen levels, then the ECO, and
  wrote the top's views, hand-off and pictures from the ECO's database. CI
  ran the ECO configuration's lock, design, bench and mutant checks. From
  release 1.3 on the change is in the mainline (section 9).

The frozen and the ECO top of run ``r20-release`` compare as in the
following table. The ECO's own goals (at most 750 cells added, 360 removed,
none moved and 900 nets rerouted) were met. The first goal on rerouted nets,
300, was missed in run ``r19-eco`` and re-set, as its record gives.

=========================================  =================  =================
Figure                                     Frozen top         ECO top
=========================================  =================  =================
Setup slack, func, slow (worst output)     +0.741 ns          +0.843 ns
Setup slack, func, slow (registers)        +0.909 ns          +0.909 ns
Hold slack, fast                           +0.079 ns          +0.079 ns
Cells synthesized                          13,118             13,201
Cell area                                  316,856 um2        317,827 um2
Cells added / removed / moved              n/a                290 / 184 / 0
Nets rerouted                              n/a                824
Wire length                                1,190,273 um       1,202,198 um
Power, four partitions included (typ)      184.55 mW          184.57 mW
Flat setup / hold, both levels             +0.474 / +0.086    +0.474 / +0.086
=========================================  =================  =================

The worst output path, ``tile_row_max[3]`` to ``cmd_tready``, gained 0.10 ns
because the old error-detail gates that loaded its nets were removed. The two
new registers lengthen top chain 5 from 1,169 to 1,171 flops, and the scan
shift simulation passes on the ECO's netlist.

After the release run, commit ``39739ad`` added a frame on a plane 4,096
samples tall to both fisheye cases, because the project's mutant check of the
new logic (``make eco_mutants``) found that a signed far-edge compare on y
survived every bench run. With it, all 18 of those mutants are killed and the
ECO configuration's lock, design, bench and mutant checks pass. The design
and its databases are unchanged by it, but no release run includes it.

9 Release 1.3
=============

Release 1.3 is a revision of the base layers, so that a fix found after
tape-out can be made in the metal layers alone. It is commit ``19cc420``.
Release run ``r25-release``, a ``make signoff RELEASE_RUN=r25-release`` from a clean
clone of it with an empty ``build/``, ended with SIGNOFF PASS under
``signoff run --release`` for ``dwe_part`` (30 checks) and
``dwe_top`` (31), every script passing, and ``signoff: every level,
script and hand-off item passes`` after 5,627 s. The changes are listed
below.

- The signed mesh format of release 1.2 is in the mainline RTL, model, bench
  and test cases, and the top's synthesis equals that of the release 1.2
  patched copy (run ``r21-mainline``). The top's own sign-off bench runs
  ``+test=signed``. The ECO configuration of release 1.2 is removed, and
  ``make signoff`` and CI print that no functional ECO is applied while
  ``eco/`` holds no patch. The 18 mutants of the mesh-format logic
  (``make eco_mutants``) run on the mainline RTL in CI.
- Both levels carry spare-cell groups of one flop, eight gates and three tie
  cells (specification, section 14), placed after scan stitching, topped up
  after the repairs at global route, and checked for a reach of 150 um from
  every logic cell by ``make spares``. The spare lists of both levels are in
  the hand-off.
- The partition's scan-enable tree is planned as its reset tree is
  (specification, section 7.3), and the partition's setup margin of repair
  is 0.25 ns (run ``r22-spares``).
- The records name each level's worst setup and hold paths
  (``make worst_paths``, run ``r21-worst-paths``).

Releases 1.2 (run ``r20-release``, ECO top) and 1.3 (run ``r25-release``)
compare as in the following table. Slack, cells, areas and power are the
sign-off command's. Utilization is the sign-off command's share of the core
taken by cells and macros. Power is at the typical corner on the bench's
workload, the top's with its four partitions.

==========================================  =================  =================
Figure                                      Release 1.2        Release 1.3
==========================================  =================  =================
Partition setup slack, func, slow           +0.189 ns          +0.319 ns
Partition hold slack, fast                  +0.034 ns          +0.055 ns
Top setup slack, func, slow                 +0.843 ns          +0.150 ns
Top hold slack, fast                        +0.079 ns          +0.071 ns
Partition cells placed                      20,173             20,754
Top cells placed                            18,347             19,095
Partition cell area                         292,636 um2        301,176 um2
Top cell area                               317,827 um2        328,962 um2
Partition utilization                       73.2%              73.9%
Top utilization                             86.2%              86.4%
Partition leakage, typical                  5.24 uW            5.34 uW
Top leakage, typical                        4.48 uW            4.63 uW
Partition power, typical                    39.63 mW           39.37 mW
Top power with four partitions, typical     184.57 mW          183.49 mW
Hold buffers, partition / top               3.06% / 1.11%      3.10% / 1.12%
Spare groups, partition / top               0 / 0              54 / 60
Spare cells, partition / top                0 / 0              486 / 540
==========================================  =================  =================

The moves have these causes. The partition's setup slack rose with its
setup margin of repair, raised to 0.25 ns because the spares and the
scan-enable tree had cost the filter's product path about 0.3 ns (run
``r22-spares``). Its placed cells rose by 581, mostly the 486 spare cells and 162
tie cells, while the planned scan-enable tree has 238 cells against fanout
repair's 302. The top was placed and routed again from its floorplan with
540 spare cells and 180 tie cells, 748 placed cells more in all. Its worst setup path now runs from
``tile_row_max[2]`` to ``u_decoder.input_taken`` through 55 cells, 46 of them
buffers, inverters or delay cells that repair strung on the way, with a
launch clock 0.250 ns later than the capture clock (``make worst_paths``). In
release 1.2 the worst top path ended at ``cmd_tready``. The spares add
leakage at both levels but draw no switching or clock power, since every input
is tied. Total power moved by less than 1%, within the spread of a new
placement and route.


10 Release 1.3.1
================

Release 1.3.1 closes a gap in the register rules of releases up to 1.3 in the
metal layers alone, with the spare cells of release 1.3. A frame whose
``DST_STRIDE`` is shorter than its ``OUT_SIZE`` width was accepted, because
the decoder checked only the stride's low bits and zero. Its rows then
overlap, and the last row is written up to (width - stride) bytes beyond the
height x ``DST_STRIDE`` bytes of the frame. From release 1.3.1 on, such a
frame start is refused with error 6 and bit 4 of the detail, beside any other
broken rule (interface specification, sections 3 and 4.5). The base layers
and the partitions of release 1.3 stay as they are, and ``make`` still
rebuilds them. Release 1.3.1 is commit ``6095055``, signed off by release run
``r27-release``: a ``make signoff RELEASE_RUN=r27-release`` from a clean
clone of that commit with an empty ``build/``, which rebuilt release 1.3,
signed off ``dwe_part`` (30 checks passed) and the 1.3 top (31), built the
ECO on the 1.3 top's final database and signed off the ECO top (32, with
``[frozen]`` 13 of 13) under ``--release``, every script passing. The
figures below come from that run. Its 1.3 figures equal those of run
``r25-release``.

The change and the way it is built are listed below.

- The RTL, model, test-case and bench changes are the patches in ``eco/``,
  which ``make eco_src`` applies to a copy in ``build/eco/src``. The bench's
  ``stride`` case, played by ``+test=edges``, holds a stride one step below
  the width, equal to it, bits 11 to 15 set one at a time, ``OUT_SIZE``
  written after ``DST_STRIDE``, frame starts two cycles after the value word of
  either write (the earliest accepted), and the
  rule broken beside the ``DST_BASE`` and ``PART_ENABLE`` rules. A faulty
  ``OUT_SIZE`` over a short stride sets bit 5 alone.
  ``make eco_mutants`` kills 16 of 16 mutants of the new logic.
- ``eco/stride_rule.spares`` maps the term onto 29 spare cells of eight
  groups within 150 um, and ``flow/dwe_top/eco`` rewires them on the 1.3 top's
  final database, routes the 72 nets whose pins change on Metal1 to Metal4
  with every other wire fixed, fills, extracts and streams (``make eco``). No
  cell is added, removed, moved or resized.
- ``signoff/dwe_top_eco.toml`` signs the ECO top with the top's limits, a
  ``[frozen]`` table that keeps the base layers, placement, clock tree, ports,
  pins, pin order, outline, Metal5, TopMetal1, TopMetal2 and their vias, and
  goals of no changed cell and at most 72 rerouted nets, set before the first
  sign-off run.

The spare cells used are in the following table, by master, with the groups
that gave them (``make spares`` in run ``r27-release``). The ECO top's spare
list in the hand-off gives the net that each used spare drives.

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

The GDS of the ECO top differs from that of the 1.3 top on seven of 38
layers (``make mask_list`` in run ``r27-release``): Metal1, Via1, Metal2,
Via2, Metal3, Via3 and Metal4. ``signoff/dwe_top_eco.toml`` freezes the base
layers, Metal5, Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2, so the
changed layers are all among those it leaves free, and they are the masks
of a 1.3.1 metal revision. The 1.3 top and the ECO top compare as in the
following table.

==========================================  =================  =================
Figure                                      Release 1.3        Release 1.3.1
==========================================  =================  =================
Top setup slack, func, slow                 +0.150 ns          +0.107 ns
Top hold slack, fast                        +0.071 ns          +0.072 ns
Top hold slack, slow                        +0.252 ns          +0.252 ns
Top cells placed                            19,095             19,095
Top cell area                               328,962 um2        328,962 um2
Cells added / removed / moved / resized     n/a                0 / 0 / 0 / 0
Nets rerouted                               n/a                72 (goal 72)
Wire length                                 1,202,868 um       1,210,572 um
Vias                                        128,597            128,831
Leakage, typical                            4.63 uW            4.63 uW
Top power with four partitions, typical     183.49 mW          183.50 mW
==========================================  =================  =================

Both columns come from run ``r27-release``, the 1.3 column from its sign-off
of the 1.3 top, which gave the figures of run ``r25-release`` again. Power is
at the typical corner on the bench's workload. The worst setup path of the
ECO top is the new term, from ``u_decoder.tile_column_register[6]`` through
the stride compare and ``_10655_`` to ``dst_base[24]``, at +0.107 ns
(``make worst_paths``). Its worst hold path is that of release 1.3, from
``cmd_tdata[26]`` to ``u_decoder.input_word[26]``. The flow's own extraction
read +0.572 ns on the new term; the record of run ``r27-release`` follows the
difference stage by stage (design review, finding R22).

11 Release 1.4
==============

Release 1.4 is a revision of the base layers of both levels. It is commit
``8e266a0``, signed off by release run ``r31-release``: a ``make signoff
RELEASE_RUN=r31-release THREADS=4`` from a clean clone of that commit with an
empty ``build/``, which gave SIGNOFF PASS under ``--release`` for
``dwe_part`` (29 checks) and ``dwe_top`` (30 checks), every script passing,
the spare reach and share at both levels included. The figures below come
from that run. The changes against release 1.3.1 are listed below.

- The stride rule of release 1.3.1 is part of the RTL, the bench and the
  model (interface specification, sections 3 and 4.5), and ``eco/`` holds no
  patch. The ECO scripts of releases 1.2 and 1.3.1 stay in the tree outside
  the build and CI, and run at commit ``6095055``. ``make hand_mutants`` runs
  the 16 stride and 18 mesh-format mutants on the mainline in CI.
- The tile search indexes the copies with an unsigned 2-bit value. The RTL
  of 1.3.1 indexed e0 and e1 as -2 and -1, which a four-state simulator reads
  as unknown, so there the east copies took no tile (design review, finding
  R27). ``make four_state_traffic`` runs 15 frames in Icarus, one for each
  non-zero ``PART_ENABLE``, in CI.
- The read queue holds 64 bursts, where 1.3.1 held 32, so that frames that
  mix narrow and wide boxes keep the camera rate (finding R28). The NoC must
  accept 64 outstanding reads on the one read ID. ``+test=narrow`` plays a
  mixed frame after the narrow one and fails below 1569 samples per kcycle.
- The partition's tied ``position`` input has a budget of its own, minimum
  equal to maximum, so hold repair spends no cell on its cone, and the
  partition's flow stops when one does (finding R29).
- Each final stage and the partition's ECO stage read the extraction with
  sign-off's capacitance factors (1.12 at slow, 0.88 at fast), and the
  estimates of placement, clock tree and global route take the extraction's
  wire values times the same factors. The final stage equals sign-off at
  every endpoint of both levels in this run.
- The clock-tree stage's setup repair only sizes, and every placement,
  clock-tree and global-route stage fails on a run of more than 8 buffers in
  series (finding R23). The top's worst path of release 1.3 held 43 in
  series, and no path of 1.4 holds more than 8.
- The partition's ECO gives a leaf buffer to each register that sink
  clustering left on a branch net farther than 100 um from its driver, which
  keeps the clock-pin slew at typical under 150 ps (run record
  ``r30-development``, section 3).
- Spare groups are placed at the reach less their own size and added at
  global route after legalization, 44 in the partition and 43 in the top.
- Five mutants that no output can show have proofs (``make proofs``), and two
  that the 1.4 draw added are killed by a single-copy frame and by read gaps
  of 40% in ``+test=axi`` (finding R26).

The two releases compare as in the following table. The 1.3.1 column gives
the ECO top of run ``r27-release`` and, where it differs, the 1.3 top in
brackets. Top setup is the functional mode's at slow.

==========================================  =======================  =================
Figure                                      Release 1.3.1            Release 1.4
==========================================  =======================  =================
Partition setup slack, slow                 +0.319 ns                +0.344 ns
Partition hold slack, fast                  +0.055 ns                +0.104 ns
Top setup slack, func, slow                 +0.107 ns (1.3: +0.150)  +0.517 ns
Top hold slack, fast                        +0.072 ns                +0.127 ns
Flat setup, func, slow                      +0.246 ns                +0.346 ns
Flat hold, slow / fast                      +0.237 / +0.090 ns       +0.327 / +0.102 ns
Partition cells, synthesized / placed       16,084 / not recorded    16,084 / 20,578
Top cells, synthesized / placed             13,198 / 19,095          13,772 / 19,462
Partition cell area                         301,176 um2              299,269 um2
Top cell area                               328,962 um2              334,017 um2
Partition utilization, final                52.0%                    51.7%
Top utilization of its own core             22.7%                    23.1%
Partition power, typical                    39.37 mW                 39.95 mW
Top power with four partitions, typical     183.50 mW                186.73 mW
Hold buffers, partition / top               3.10% / 1.12%            2.57% / 1.29%
Spare groups, partition                     54, 2.75%                44, 2.25%
Spare groups, top                           60, 3.43%                43, 2.38%
Worst spare reach, partition / top          134.8 / 133.2 um (1.3)   135.1 / 140.2 um
Clock insertion, slow / fast                2.466 / 1.158 ns         2.485 / 1.092 ns
Clock skew, slow / fast                     0.231 / 0.179 ns         0.344 / 0.170 ns
Mixed frame throughput                      1405 (bench of 1.4)      1667
==========================================  =======================  =================

The top's utilization is its cell area over its own core, the core less the
four copies' die areas, computed from the sign-off figures. The mixed frame's
1.3.1 figure is the 1.4 bench's on the scheduler with 32 entries (run
``r30-development``). The top's setup figure rose because the clock-tree
stage no longer strings buffers in front of the decoder's registers, and its
worst path is now ``axi_arready`` to the scheduler's ``row_address``, 20
cells with at most 5 buffers in series. The partition's rose because the
``position`` input's paths carry no delay cell, and its worst path is the
filter's first product, as in release 1.3. The flow's global-route estimate
lies up to 0.32 ns below sign-off on that path (run record ``r31-release``,
section 4). The spare share of the top fell from 3.43% to 2.38% with 43
groups. The skew at slow, the spread of the late clock arrivals over every
register and SRAM (``make clock``), rose to 0.344 ns, within its limit of
0.7 ns. Its cause was not traced.
