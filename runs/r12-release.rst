..
   ===========================================================================
   r12-release.rst: release runs of version 1.0
   ===========================================================================

======================================================
r12-release and r13-release: make signoff, clean clone
======================================================

1 Run r12-release
=================

``make signoff`` was run once in a clean clone of commit ``1d4dbf3``, with
``build/`` linked to an empty folder, on 15 cores (``THREADS`` 8 for the
partition, ``TOP_THREADS`` 4 for the top). It rebuilt the partition from
synthesis to GDS with its ECO stage and views, then the top on those views,
then ran both sign-off runs with ``--record``, ``make sim_checks`` and
``make measure``. It took 4,263 s. The stage times are in the following table.

=====================  ==========  ==========
Stage                  dwe_part    dwe_top
=====================  ==========  ==========
synthesis              12 s        6 s
floorplan and grid     2 s         2 s
placement              40 s        17 s
clock tree             37 s        44 s
global route           in route    73 s
detailed route         547 s       787 s
ECO                    130 s       none
final and GDS          11 s        23 s
sign-off DRC           646 s       1,496 s
=====================  ==========  ==========

Its results step printed::

    dwe_part           SIGNOFF PASS dwe_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    dwe_top            SIGNOFF PASS dwe_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    scan_shift_part    PASS
    scan_shift_top     PASS
    reset_four_state   PASS
    flat_timing        pass (slack in ns)
    hop_hold           pass
    clock              pass
    utilization        pass
    hold_buffers       pass
    current_density    pass
    ir_total           pass
    signoff: FAIL

The last line was a fault of the step, which compared the whole verdict line
with ``SIGNOFF PASS``, so the target exited with status 2 although every
result passed. Commit ``3478ed7`` tests the start of the line instead. The
step, now the target ``signoff_results``, was seen to fail on a copy of the
logs with the top's verdict changed to OPEN and on one with the per-hop hold
result changed to FAIL, and to pass on the logs of this run.

The figures of the run are those of the README's targets table. The main ones
are in the following table, against run ``r11-closure``.

======================================  ==================  ==================
Figure                                  r11-closure         r12-release
======================================  ==================  ==================
partition setup / hold, sign-off        +0.243 / +0.009 ns  +0.069 / +0.048 ns
top setup / hold, sign-off              +0.762 / +0.068 ns  +0.761 / +0.063 ns
flat setup (slow)                       +0.710 ns           +0.452 ns
flat hold (slow / fast)                 +0.211 / +0.075 ns  +0.147 / +0.071 ns
skew (slow / fast)                      0.253 ns / n/a      0.213 / 0.145 ns
IR drop summed (VSS)                    0.317%              0.314%
top DRC markers                         0                   0
======================================  ==================  ==================

The partition's worst setup-class slack fell from +0.243 to +0.069 ns. It is
a recovery check at slow from ``rst_n`` to ``outer_fill[3]``, on the reset
tree that now also drives the filter clock gate's enable. The budget outside
for ``rst_n`` is 3.0 ns (specification, section 7.3). The cause of the fall
was not studied further.

2 Release bars
==============

``signoff run signoff/NAME.toml --release`` was run on the databases of run
``r12-release``. The partition's run ended::

    FAIL  mutants      1 of 2 items passed, 84 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF FAIL dwe_part (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

At a release the partition's own bench (``[[extra_bench]]``) does not count,
so only the top's bench judges the partition's mutants. The survivors are in
the return queue (``credits != 3'd0`` stuck at 1, ``pick_forward`` and
``last_own``), the window's ``flags_issue`` condition, the packed sample bit 7
of run ``r11-closure``, and the inverted ``rst_n`` on the filter gate's enable.
The first three change credit stalls and the order in which the words of two
copies are merged, which the top's output stage hides at its ports. No test was
added in run ``r12-release``.

The top's release run passed 30 checks, DRC (1,033 s) and LVS among them,
and failed only on levels, which reads the partition's release run::

    FAIL  levels       0 of 1 items passed, 0 s
            fail dwe_part: build/signoff/part_release/report.json says FAIL
    SIGNOFF FAIL dwe_top (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

3 Run r13-release
=================

``make signoff`` was run again in a clean clone of commit ``3478ed7`` with an
empty ``build/``, on the same thread counts. It took 4,197 s and ended::

    signoff: every level and script passes
    make signoff exit 0 after 4197 s

Every figure of both sign-off reports equals that of run ``r12-release``
except the bench's wall time (``rtl_simulation_s``). The flat timing, per-hop
hold, clock, utilization, hold-buffer, current-density and IR-total results of
``make measure`` are the same files byte for byte. The figures of the README
therefore stand for both runs.

4 Not run
=========

The kit's extra DRC rules, which a release of over 10,000 cells leaves out,
were not run. Density rules were not checked, since the block has no fill of
its own.
