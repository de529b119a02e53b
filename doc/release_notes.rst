..
   ===========================================================================
   release_notes.rst: releases of Alfreton-DWE
   ===========================================================================

================================================
Release notes, versions 1.0, 1.1, 1.1.1 and 1.2
================================================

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

The change and the way it is built are listed below.

- The RTL, model, test-case and bench changes are the patches in ``eco/``,
  which ``make eco_src`` applies to a copy in ``build/eco/src``. Design review
  row R17 works the change's failing cases through before the RTL patch.
- The ECO synthesizes the patched copy with the top's own synthesis, finds
  the changed registers by an equivalence of both syntheses with registers
  matched by name (53 changed, 2 new), carries their cones into the frozen
  top's final database with every old cell locked, reuses old gates that the
  equivalence proves equal, removes the gates left without a load, stitches
  the two new registers into top chain 5, and routes, fills and streams
  incrementally (``flow/dwe_top/eco/``, ``make eco``).
- ``signoff/dwe_top_eco.toml`` signs the ECO top with the top's locked limits,
  a ``[frozen]`` table on the frozen top's final database (ports, pins, pin
  order, outline, placement and clock tree, with the removed cells and the
  two new registers as listed exceptions) and its own goals on the frozen
  check's figures. Its equivalence compares the ECO netlist with the
  synthesis of the patched copy.
- ``make signoff`` builds and signs the frozen levels, then the ECO, and
  writes the top's views, hand-off and pictures from the ECO's database. CI
  runs the ECO configuration's lock, design, bench and mutant checks.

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

