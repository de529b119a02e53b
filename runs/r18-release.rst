..
   ===========================================================================
   r18-release.rst: release runs of version 1.1.1
   ===========================================================================

=====================================
r17-release and r18-release: 1.1.1
=====================================

Release 1.1.1 makes ``make signoff`` build the whole hand-off: the partition's
power at each corner, the port budgets, the per-hop hold report, the H-tree
note and its picture, the README's pictures of both levels and the hand-off
folder, each naming its run, commit and generator. No input of the databases
changed, so the design's figures had to repeat those of release 1.1 (run
``r16-release``).

Run ``r17-release`` was a ``make signoff RELEASE_RUN=r17-release`` from a
clean clone of commit ``cfdd392`` with an empty ``build/``, at four flow
threads, and took 4,594 s. Both levels ended in SIGNOFF PASS under
``--release`` (30 and 31 checks), and every script, ``make part_power`` and
``make handoff`` passed. The results step failed on the pictures:

::

   python3 flow/common/png_note.py doc/images/dwe_top_htree.png "run r17-release, commit cfdd392
   /bin/bash: -c: line 1: unexpected EOF while looking for matching `"'
   make[1]: *** [flow/release.mk:203: htree_image] Error 2
     release_docs       no result
     not rebuilt        doc/images/dwe_part_final.png
   signoff: FAIL

The H-tree picture's note was a ``$(if ...)`` continued over two recipe
lines, and make handed the shell the first line alone. The partition's
picture depends on that step, so it was not drawn, which the results step
caught as an item older than the run. Commit ``2359337`` puts the note on one
line. Its picture steps were run again on the build of ``r17-release`` and
wrote all three pictures with their notes before the next run was started.
The measurement files of ``r17-release`` (flat timing, clock, hold buffers,
IR total, utilization, current density, views check) are byte-identical to
those of ``r16-release``, and its record rows equal the committed ones.

Run ``r18-release`` repeated the whole rebuild from a clean clone of commit
``2359337`` and ended after 4,683 s:

::

   dwe_part           SIGNOFF PASS dwe_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   dwe_top            SIGNOFF PASS dwe_top: 31 passed; not applicable: frozen, rebuilt, faults
   part_power         PASS
   release_docs       PASS (4 documents and 3 pictures of run r18-release, commit 2359337)
   handoff            PASS (30 files in build/handoff, run r18-release, commit 2359337)
   signoff: every level, script and hand-off item passes

The generated notes (``doc/handoff/budgets.rst``, ``hop_hold.rst``,
``part_power.rst``, ``htree.rst``) and pictures (``doc/images/``) in the
repository are those of this run. Its measurement files are byte-identical to
those of ``r16-release`` and its record rows equal the committed ones. The
partition's power per corner is in the following table, in mW for one copy.

========  ========  =========  =======  ======
Corner    Internal  Switching  Leakage  Total
========  ========  =========  =======  ======
slow      25.870    6.186      0.0248   32.081
typical   32.022    7.469      0.0052   39.496
fast      40.078    8.888      0.0126   48.979
========  ========  =========  =======  ======

The mutant survivors are the same as in release 1.1: four at the top (18, 93,
96 and 102) and two at the partition (21 and 91). The hand-off folder was not
read back by any tool after it was collected.

