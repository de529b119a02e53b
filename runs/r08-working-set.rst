..
   ===========================================================================
   r08-working-set.rst: register writes during a frame, seen to fail
   ===========================================================================

=====================================================
r08-working-set: register writes during a frame
=====================================================

Finding R9 of the design review asks that register writes for the next plane
leave the running frame alone. The decoder copies the registers into a working
set only when a frame start is accepted. To see that the bench would catch the
fault, a scratch copy of the RTL (not committed) loaded ``SRC_BASE`` into the
working set on every cycle, and ``signoff run signoff/dwe_top.toml --only
design,bench`` was run on it::

    FAIL  bench        9 of 13 items passed, 15 s
      fail run/test=commands: BENCH FAIL: cycle 474: status: word 20:
           expected 0_81000000, got 1_82050004
      fail run/test=edges: BENCH FAIL: cycle 5999: status: word 0:
           expected 0_81000000, got 1_82050007

The unchanged RTL passes all ten runs, so ``+test=commands`` and
``+test=edges`` cover the case.
