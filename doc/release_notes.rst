..
   ===========================================================================
   release_notes.rst: release 1.0 of Alfreton-DWE
   ===========================================================================

==========================
Release notes, version 1.0
==========================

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
