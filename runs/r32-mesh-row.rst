..
   ===========================================================================
   r32-mesh-row.rst: the commands case sends mesh rows of their header alone
   ===========================================================================

==================================================
r32-mesh-row: mesh rows sent as their header alone
==================================================

1 Runs
======

Run ``r32-mesh-row`` covers one change of the commands case
(``model/gen_cases.py``, files in ``tests/cases/commands/``) and the new hand
mutants in ``tests/mutants/mesh_row.py``. The RTL is that of release 1.4
(commit ``8e266a0``) and was not changed. The following were run on the top's
RTL bench, at four threads where a thread count applies:

- ``tests/mutants/mesh_row.py --jobs 6`` with the commands case of commit
  ``09956ac`` and again with the new one;
- sign-off's ``coverage`` check on commit ``09956ac``, and its ``lock``,
  ``design``, ``bench``, ``coverage`` and ``mutants`` checks on the new case;
- ``make hand_mutants THREADS=4``.

No flow stage and no partition check was run: neither the RTL nor the
partition's bench changed.

2 What the case lacked
======================

A mesh-row header that carries ``cmd_tlast`` ends its packet at once. The
interface specification (section 4.5) answers it with error 7 and detail 0,
the row counted as received with every point keeping its earlier contents,
while a frame runs and rows are missing, and with error 4 and the rows
received otherwise. In the decoder, only such a one-word packet reaches the
branch that decides this (``rtl/dwe_top_decoder.sv``, the ``TYPE_MESH_ROW``
arm of the header case in the word processing). No case sent one, and
sign-off's coverage on commit ``09956ac`` listed the branch as missed::

   lines     99.251 % (at least 90), 1193 of 1202 covered; not rtl/dwe_top_decoder.sv:183, ...:184, ...:185, ...:186 and 5 more
   branches  99.25 % (at least 90), 529 of 533 covered; not rtl/dwe_top_decoder.sv:164 (cond_then), ...:183 (case),
             ...:186 (else), ...:186 (if)

The commands case now sends four such packets: one with no frame running
(error 4, detail 0), one behind frame 0's last row (error 4, detail 4), one
as row 1 of frame 1 (error 7, detail 0, its four points those of frame 0's
row 1 in the same slot) and one behind frame 1's last row (error 4, detail
3). The case has 24 errors and 30 status words, up from 20 and 26, and the
model writes the expected output from the same stream.

3 Results
=========

Hand mutants of the branch (``tests/mutants/mesh_row.py``), every bench run
of the top with the commands runs first:

==========================  ============================  =============================================
Mutant                      Commands case of ``09956ac``  New commands case
==========================  ============================  =============================================
unmutated                   12 of 12 runs pass            12 of 12 runs pass
``header_row_inverted``     survived                      killed, status word 1: 82070000 for 82040000
``header_row_running``      survived                      killed, decoder assertion (ring full)
``header_row_missing``      survived                      killed, status word 1: 82070000 for 82040000
``header_row_detail``       survived                      killed, status word 25: 82070001 for 82070000
``header_row_not_counted``  survived                      killed, status word 26: 82070000 for 82040003
==========================  ============================  =============================================

``header_row_inverted`` is the one-line fault
``if (!(frame_running && rows_missing))`` in place of
``if (frame_running && rows_missing)`` at the branch. ``header_row_running``
is killed by the decoder's own assertion that no row is counted into a full
ring, at 3,578 ns, before the bench saw any status word differ.

Sign-off's function checks of the top on the new case (``--out
build/signoff/r32_top``)::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
         lines     100 % (at least 90), 1202 of 1202 covered
         branches  99.812 % (at least 90), 532 of 533 covered; not rtl/dwe_top_decoder.sv:164 (cond_then)
   PASS  mutants      2 of 2 items passed
         all       96.667 % (at least 85), 29 of 30 caught
         control   85 % (at least 70), 17 of 20 caught

The four survivors of sign-off's draw are those of release 1.4 (survivors
18, 93, 96 and 102). The branch still missed at line 164 is the saturation
of the point count at 255, which only a mesh row of 255 or more words
reaches. The commands run takes 4,300 cycles.

The two runs of ``tests/mutants/mesh_row.py`` in the table used a form of
the script with its own build loop. The committed form builds each mutant
through ``tests/mutants/mesh_format.py``, with the same mutants and runs in the
same order. With it, ``make hand_mutants THREADS=4`` took 268 s and ended::

   mesh_format: 18 of 18 mutants killed
   mesh_format: PASS
   stride_rule: 16 of 16 mutants killed
   stride_rule: PASS
   mesh_row: 5 of 5 mutants killed
   mesh_row: PASS
