..
   ===========================================================================
   r15-release.rst: release runs of version 1.1
   ===========================================================================

=====================================
r15-release and r16-release: 1.1
=====================================

Run ``r15-release`` was a ``make signoff`` from a clean clone of commit
``43c56f1`` with an empty ``build/``, at four flow threads. It built both
levels to GDS, recorded the figures in a run of the recorded checks at each
level, and ran ``signoff run --release`` at each level. The partition's
release run passed 29 checks and failed the record check:

::

   fail measured: 4 recorded figures were not measured: bench_banded_samples_per_kcycle,
   bench_cycles, bench_peak_samples_per_kcycle, bench_samples_per_kcycle

Those rows came from the top's bench, which no longer is the partition's
design bench, and the record run renews only the figures it measures. The
top's release run passed 30 checks and failed levels, because the partition's
report said FAIL. Every script passed. Commit ``6e2a564`` removed the four
rows.

Run ``r16-release`` repeated the whole rebuild from a clean clone of commit
``6e2a564`` and ended with ``make signoff exit 0 after 4074 s``:

::

   dwe_part           SIGNOFF PASS dwe_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   dwe_top            SIGNOFF PASS dwe_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: every level and script passes

The figure lines of both release runs and the flat timing, per-hop hold,
hold-buffer, IR-total and views-check outputs are identical in the two runs.
The results step printed the top's outline result under the partition's label
too (``check_outline PASS build/dwe_top/views/dwe_top.lef``). The log shows
``check_outline: PASS`` for the partition, and the step now reads it under
``part_outline``. ``make handoff``, ``make part_power``, ``make budgets`` and
``make htree_image`` were not run on either run, so the hand-off folder, the
partition's power per corner, the port budgets, the per-hop hold document and
the pictures still come from release 1.0.

The main figures are in the following table.

===============================  ======================  ======================
Figure                           ``r12-release``         ``r15-release``
===============================  ======================  ======================
Partition setup / hold           +0.069 / +0.048 ns      +0.189 / +0.034 ns
Top setup / hold                 +0.761 / +0.063 ns      +0.741 / +0.079 ns
Flat setup, hold slow / fast     +0.452, +0.147/+0.071   +0.474, +0.260/+0.086
Partition mutants, own bench     not counted             29 of 30, 19 of 20
Top power                        197.7 mW                184.5 mW
===============================  ======================  ======================
