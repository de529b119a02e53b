..
   ===========================================================================
   r23-release.rst: failed and stopped release runs of version 1.3
   ===========================================================================

==============================================================
r23-release and r24-release: failed and stopped runs of 1.3
==============================================================

1 r23-release
=============

Run ``r23-release`` was a ``make signoff RELEASE_RUN=r23-release`` from a
clean clone of commit ``41cc9ea`` with an empty ``build/``, at four flow
threads. It ran to its end after 4,910 s (81 min 50 s) and failed. Its
results step gave:

::

   dwe_part           SIGNOFF FAIL dwe_part (not signed off): 28 passed; failed: grid, ir; ...
   dwe_top            SIGNOFF FAIL dwe_top (not signed off): 30 passed; failed: levels; ...
   scan_shift_part    no result
   scan_shift_top     no result
   clock              FAIL
   current_density    FAIL
   ir_total           FAIL
   spares             FAIL
   release_docs       no result
   not rebuilt        doc/handoff/htree.rst
   signoff: FAIL

Every other step passed, among them the partition's and the top's slack
(+0.268 and +0.176 ns at slow, +0.103 and +0.077 ns at fast), the flat
timing, hop hold, utilization, hold buffers, worst paths, views check,
partition power, both outline checks, the four-state reset and the hand-off.

The failures had four causes, all from the spare cells.

- ``grid``: 1,248 supply pins of the partition's spares were on no net.
  ``global_connect`` passes over dont-touch cells, and the spare script ran it
  after holding them. The ``ir`` check then could not count their current,
  the top's ``levels`` check failed on the partition's verdict, and the
  project's current-density and IR-total scripts could not read the
  partition's IR results.
- ``spares``: 63 cells of the top's region lay up to 162.0 um from a complete
  group. Legalization had scattered the cells of crowded groups by up to
  113 um, and the top-up at global route had measured the distance to each
  group's centre, not to its farthest cell as the check does.
- ``clock``: the flat clock report found no clock arrival at
  ``spare_000_flop/CLK``, whose clock is tied low by design. The H-tree note
  reads that report, so ``release_docs`` and ``htree.rst`` failed with it.
- ``scan_shift_part`` and ``scan_shift_top``: the chain trace reported every
  spare flop as a register that is not a scan flop (52 in the partition and
  110 over the top).

Commit ``35fa1ff`` ties the supplies before the spares are held. Commit
``19cc420`` makes the top-up measure to a group's farthest cell and hold
placed groups in place (``FIRM``), leaves the spare flops out of the flat
clock report, and lets the chain trace take a spare flop whose clock is tied
low as outside the chains by design, and not take its tied-low clear as a
reset net. The commit's top-up, run on the global-route database of this run,
added 8 and 4 groups in its two rounds and gave no errors. On this run's
final databases, the changed chain trace and scan simulation passed at both
levels (8,225 bits in the partition and 46,771 in the top, no miss) and the
changed clock report passed (insertion delay 1.155 ns and skew 0.181 ns at
fast).

2 r24-release
=============

Run ``r24-release`` started from a clean clone of commit ``35fa1ff``, which
mended only the supply pins, while ``r23-release`` was still running. It was
stopped by hand during the partition's ECO stage once ``r23-release`` had
shown the other three faults, which it carried too. It has no results.
