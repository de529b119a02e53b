..
   ===========================================================================
   r29-release.rst: release run of the 1.4 candidate, as far as it had come
   ===========================================================================

==========================================
r29-release: 1.4 candidate
==========================================

1 Run
=====

Run ``r29-release`` is a ``make signoff RELEASE_RUN=r29-release THREADS=4``
from a clean clone of commit ``18107aa`` with an empty ``build/``, started at
18:54. A first start from commit ``36680ca`` was stopped by hand in the
partition's routing, because CI on that commit failed the top's spare reach
(a port buffer 156.4 um from its group at a placement reach of 140 um), which
``18107aa`` fixes. With no patch in ``eco/`` the run printed that no ECO is
applied. This record was written while the run went on, and it gives what
the run had reached when it was committed: SIGNOFF PASS under ``--release``
at both levels. The run's later steps (the simulations, measurements, views
check, generated notes and hand-off) are not recorded here.

2 Partition
===========

The partition's stages took 330 s (placement), 115 s (clock tree), 1,776 s
(routing) and about 1,550 s (ECO). ``signoff run signoff/dwe_part.toml
--release`` ended in::

   SIGNOFF PASS dwe_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check had nothing to judge in the clone, which has no locked limits
beside it. In release run ``r27-release`` it passed in the project's own
folder. The figures against release 1.3.1 are in the following table.

=====================================  =================  =================
Figure                                 Run r27-release    Run r29-release
=====================================  =================  =================
setup slack, slow                      +0.319 ns          +0.200 ns
hold slack, fast                       +0.055 ns          +0.100 ns
cell area                              301,176 um2        298,620 um2
wire length                            not recorded       958,060 um
power, typical                         39.37 mW           39.86 mW
synthesized cells                      16,084             16,084
spare groups, share                    54, 2.75%          44, 2.26%
worst spare reach                      134.8 um           138.7 um
=====================================  =================  =================

The spare figures come from ``measure/spare_reach.py`` run by hand on the
run's final database, with the 150 um and 1.5 to 3% bars, which it passed.
The flow's final stage had read +0.200211 and +0.100178 ns, and sign-off
+0.20021 and +0.10018 ns, so the two agree to below 1 ps. The setup figure is
below the 1.3 margin of +0.319 ns that release 1.4 must keep, for the cause
given in the record of run ``r28-development``, section 9: the ``position``
input's paths to the fill's ``write_data`` registers, padded for hold with
two 0.67 ns delay cells. The sign-off command's mutant check listed the two
partition mutants that ``make proofs`` shows harmless (22 and 91) as
survivors, as it has no knowledge of the proofs.

``make correlation CORRELATION_LEVELS=dwe_part``, run by hand on the run's
folders after the partition's sign-off, wrote the 10 worst setup and hold
endpoints with their slack at global route, at the final stage and at
sign-off (``runs/r29-correlation-part.txt``). The final stage equals sign-off
at every one of the 3,909 endpoints to 0.000001 ns. The global-route
estimate lay 0.05 to 0.26 ns below sign-off on the 10 worst setup endpoints
(the filter's product path the most) and 0.01 to 0.07 ns above it on the 10
worst hold endpoints, so it was pessimistic on setup and optimistic on
hold.

3 Top
=====

The top was built on the partition's new views. Its stages took 163 s
(placement), 152 s (clock tree), 220 s (global route), 1,347 s (detailed
route) and 54 s (final). The stage figures are in the following table, the
final stage's read with sign-off's factors, as sign-off reads them.

==============================================  ====================================
Stage line                                      Run r29-release
==============================================  ====================================
clock tree, setup (slow) / hold (fast)          +0.459 / +0.080 ns
global route, after two repair rounds           +0.458 / +0.150 ns
final stage                                     +0.641 / +0.130 ns
detailed route violations                       0
longest run of buffers in series                3
spare groups, share, worst reach (final)        42, 2.42% of 15,621 logic cells, 128.0 um
==============================================  ====================================

The run's recorded checks of the top (``signoff run signoff/dwe_top.toml
--record --only bench,size,placement,routing,power,slack,constrained,exceptions``)
passed and gave sign-off's slack: +0.640594 ns setup in the functional mode
at slow and +0.129542 ns hold at fast, the final stage's figures to below
1 ps. Against release 1.3.1 (+0.107 ns setup and +0.072 ns hold on the ECO
top, +0.150 ns on the 1.3 top) the setup figure meets the 0.40 ns target of
release 1.4. The same checks gave 321,260 um2 of cells, 1,192,500 um of wire,
13,198 synthesized cells and 185.42 mW with four partitions at the typical
corner (1.3.1: 328,962 um2 and 183.50 mW). The top's release sign-off then ended in::

   SIGNOFF PASS dwe_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Its mutant check listed the three top mutants that ``make proofs`` shows
harmless or that no test reaches (93, 96 and 102) as survivors, and no
longer the clock-gate mutant.

``make correlation`` on the top, read against the recorded checks' folder,
is in ``runs/r29-correlation-top.txt``. The final stage equals sign-off at
all 7,768 setup and 7,765 hold endpoints to 0.000001 ns. The worst setup
endpoint, ``east_fill[66]``, read +0.791 ns at global route against +0.641 ns
at sign-off, an optimistic estimate of the kind of finding R25 on the
corridor nets to the east fill registers. The other nine of the ten worst
setup endpoints were pessimistic at global route by 0.11 to 0.22 ns, and the
ten worst hold endpoints optimistic by 0.01 to 0.06 ns. The spare
figures come from ``measure/spare_reach.py`` run by hand on the run's final
database with the 150 um and 1.5 to 3% bars, which it passed.

4 Not covered
=============

The flat timing, hop hold, clock, IR, current density, worst paths, spare
check of ``make spares``, views check, simulations, partition power,
generated notes, pictures and hand-off of this run are not recorded. The
partition's setup margin misses the 1.3 margin, so the run does not make 1.4
a release although both levels signed off.
