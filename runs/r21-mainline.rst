..
   ===========================================================================
   r21-mainline.rst: signed mesh format moved into the mainline RTL
   ===========================================================================

=====================================================
r21-mainline: signed mesh format in the mainline RTL
=====================================================

1 Change
========

Release 1.3 is a revision of the base layers, so the signed mesh format of
release 1.2 (register ``MESH_FORMAT``, design review, finding R17) no longer
needs to be a functional ECO. The two patches in ``eco/`` were applied to
``rtl/``, ``tb/`` and ``model/``, with the frame on a plane 4,096 samples tall
that commit ``39739ad`` had added, and then removed. The bench reads
``tests/cases`` again instead of the patched copy's cases. The cases were
written again by ``model/gen_cases.py``, and ``diff -r`` found every case file
equal to the one that ``make eco_src`` writes at commit ``da2cb50``.
``designs/dwe_top.json`` gained ``+test=signed``, so the top's own sign-off
bench now has 12 runs. The ECO configuration of release 1.2
(``signoff/dwe_top_eco.toml`` and ``designs/dwe_top_eco.json``) was removed,
because its ``[frozen]`` exceptions and goals belong to that patch alone.

The top's synthesis of the mainline RTL (``make top_synth``, 11 s) was
compared with the ECO's synthesis of the patched copy (``make eco_synth`` in a
scratch copy of commit ``da2cb50``). ``cmp`` found the two netlists equal. Both
count 13,207 cells in Yosys's statistics, which include the six macro
instances.

2 Mutant check of the mesh-format logic
=======================================

``make eco_mutants`` keeps its name and stays in ``make check``. Its script,
now ``tests/mutants/mesh_format.py``, copies ``rtl/`` to
``build/mutants/mesh_format/NAME/rtl``, applies one of the 18 mutants there,
builds the bench with Verilator and plays the 12 runs of
``designs/dwe_top.json``. The check fails unless the unmutated copy passes
every run and each mutant fails one.

To see it fail, a scratch copy of commit ``bf0efb5`` was laid in
``build/scratch/no_tall_plane``. Frame 2 (the plane 4,096 samples tall) was
deleted from both fisheye cases in its ``model/gen_cases.py`` and the cases
were written again, so that each fisheye case held 2 frames and 51 tiles
instead of 3 frames and 54. ``make eco_mutants`` in that copy printed::

    unmutated            PASS     12 of 12 runs pass
    y_signed_compare     SURVIVED 12 runs pass (signed far-edge compare, wrong on planes taller than 2,048 samples)
    eco_mutants: 17 of 18 mutants killed
    eco_mutants: FAIL
    make: *** [Makefile:183: eco_mutants] Error 1

The committed generator was then copied back, the cases were written again
(``diff -r`` equal to ``tests/cases``), and the same command printed::

    y_signed_compare     killed   +test=signed: error: cycle 20409: status: word 7: expected 0_00020003, got 0_00030003
    eco_mutants: 18 of 18 mutants killed
    eco_mutants: PASS

The two runs are compared in the following table (4 jobs each).

=================================  ================  ========  =======  =====
Cases of the scratch copy          y_signed_compare  Killed    Verdict  Time
=================================  ================  ========  =======  =====
without the tall-plane frame       survived          17 of 18  FAIL     147 s
generator restored                 killed            18 of 18  PASS     163 s
=================================  ================  ========  =======  =====

Every other mutant was killed by the same run in both. ``index_limit_8`` is
killed by ``+test=commands`` and the other 17 by ``+test=signed``.

3 Checks
========

``make check_model check_function eco_mutants check_eco`` ran on commit
``ebe231b`` with 4 threads and passed in 6 min 7 s. Its results are in the
following table. The sign-off command's folders are
``build/signoff/ci_dwe_part`` and ``build/signoff/ci_dwe_top``.

=====================  ============================================================
Step                   Result
=====================  ============================================================
``check_model``        78 passed, 0 failed
``dwe_part``           lock, design, bench (9 items), coverage (lines 100%, branches
                       98.4%), mutants 29 of 30 all and 19 of 20 control
``dwe_top``            lock, design, bench (15 items, 12 runs), coverage (lines
                       99.25%, branches 98.87%), mutants 29 of 30 all and 17 of 20
                       control
``eco_mutants``        unmutated copy 12 of 12 runs, 18 of 18 mutants killed, PASS
``check_eco``          ``no patch in eco/, so no functional ECO is applied and the
                       top is built from the mainline RTL``, nothing else run
=====================  ============================================================

The top's mutant figures are those of release run ``r20-release``, against
the specification's goals of 26 of 30 and 14 of 20. The draw takes each
mutant from its expression's own text, and none of the 51 mutants drawn (the
one set aside included) lies in the mesh-format lines, so the RTL change did
not move the sample. The survivors are the same four as in run
``r20-release`` (``~rst_n`` in the filter clock enable, bit 1 of
``descriptor_count - 2'd1``, ``array_valid`` and ``access_valid``).

The rest of ``make check`` (``make check_floorplan top_check_floorplan
check_early``) then ran on a tree that differs from commit ``ebe231b``
only in a first draft of this record, and passed in 1 min 28 s. The partition's
placement had been built before from its unchanged RTL and the top's
synthesis by ``make top_synth``, so only the top's abstract, floorplan and
placement ran. The results are in the
following table.

=========================  ========================================================
Step                       Result
=========================  ========================================================
``check_floorplan``        ``floorplan check passed``
``top_check_floorplan``    ``check_floorplan_top: PASS (0 failures)``, 16,589 placed
                           cells
``check_early``            both levels SIGNOFF PARTIAL with lock, exceptions,
                           constrained and sdc passing, placement N/A (no taps in
                           this kit)
=========================  ========================================================

4 Not run
=========

``make signoff`` was not run, so the mainline top has no layout, gate
simulation, equivalence or other sign-off check on netlists yet. Its layout
will be built from the floorplan like that of release 1.1.1, not patched into
a frozen database, so its placement, timing and power figures will differ
from both tops of run ``r20-release``. ``runs/signoff.csv`` is
unchanged, and ``signoff lock`` and ``signoff validate`` on both
configurations pass. Its ``dwe_top`` rows still hold the frozen top of
release 1.1.1 and its ``dwe_top_eco`` rows the ECO top of release 1.2. The
hand-off notes in ``doc/handoff/`` were written by run ``r20-release`` from
the ECO's database and name ``build/eco``, until the next release run writes
them again.
