..
   ===========================================================================
   r20-release.rst: release run of version 1.2
   ===========================================================================

=======================
r20-release: 1.2
=======================

Run ``r20-release`` was a ``make signoff RELEASE_RUN=r20-release`` from a
clean clone of commit ``b1def25`` with an empty ``build/``, at four flow
threads. It built the frozen design of release 1.1.1 and signed both levels
off, built the mesh-format ECO on the frozen top's final database
(``make eco``), ran the ECO configuration's recorded checks with ``--record``
and then ``--release``, and ran every later step on the ECO's top. It ended
after 6,536 s:

::

   dwe_part           SIGNOFF PASS dwe_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   dwe_top            SIGNOFF PASS dwe_top: 31 passed; not applicable: frozen, rebuilt, faults
   dwe_top_eco        SIGNOFF PASS dwe_top_eco: 32 passed; not applicable: rebuilt, faults
   views_check        PASS (318 items, 3 earliest output changes beyond the view)
   release_docs       PASS (4 documents and 3 pictures of run r20-release, commit b1def25)
   handoff            PASS (30 files in build/handoff, run r20-release, commit b1def25)
   signoff: every level, script and hand-off item passes

The ECO's frozen check kept ports, pins, pin order, outline, placement and
clock tree with the listed exceptions, and gave 290 cells added, 184 removed,
0 moved, 0 resized and 824 nets rerouted, within the goals of 750, 360, 0 and
900. The equivalence of the ECO netlist with the synthesis of the patched copy
passed, as did the RTL comparison, gate simulation, DRC, LVS and antenna
checks.

The frozen and the ECO top compare as follows. Slack is sign-off's.

=========================================  =================  =================
Figure                                     ``dwe_top``        ``dwe_top_eco``
=========================================  =================  =================
Setup, func, slow (worst output)           +0.741 ns          +0.843 ns
Setup, func, slow (registers)              +0.909 ns          +0.909 ns
Hold, fast                                 +0.079 ns          +0.079 ns
Cells synthesized                          13,118             13,201
Cell area                                  316,856 um2        317,827 um2
Power, typical                             184.55 mW          184.57 mW
Hold buffers                               1.12%              1.11%
Skew, fast                                 0.184 ns           0.186 ns
=========================================  =================  =================

The flat timing, hop hold, IR and utilization figures equal those of
``r18-release``. The views check found the ECO's views within 98 ps of the
release 1.1.1 views on the latest change of ``cmd_tready`` and within 8 ps on
every other item. The partition's databases, record rows and power equal
those of ``r18-release``. The run wrote the ``dwe_top_eco`` rows of
``runs/signoff.csv``.

Not covered by this run: commit ``39739ad``, made after it, adds a frame on a
plane 4,096 samples tall to both fisheye cases and the project's mutant check
``make eco_mutants`` (18 of 18 killed), because the signed y compare survived
the run's bench. The ECO configuration's lock, design, bench and mutant checks
pass with it (``make check_eco``), but no release run includes it.
