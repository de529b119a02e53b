..
   ===========================================================================
   r14-config-rule.rst: configuration only while a copy holds no tile
   ===========================================================================

===============================================================
r14-config-rule: configuration only while a copy holds no tile
===============================================================

1 Cause
=======

A configuration flit sets the partition's filter enable, which gates the
filter clock and the stepper's strobes, while the window reads run on ``clk``.
A flit that reaches a copy in the middle of a tile therefore leaves the tile
wrong or unfinished. Run ``r11-closure`` found this while it analysed the
partition's mutant survivors, and the interface specification gave no outcome
for it.

2 What the top sends
====================

The RTL of the top was read to find whether any command sequence makes it send
a configuration flit to a copy that holds a tile. It cannot, for the following
reasons.

- The scheduler (``dwe_top_scheduler.sv``) drives configuration flits only in
  the chain states ``CHAIN_CONFIG_0`` and ``CHAIN_CONFIG_1``, entered only on
  ``frame_start``, and assigns no tile until both have been sent
  (``configured``).
- ``frame_start`` is the decoder's ``start_accepted`` registered once
  (``dwe_top_decoder.sv``). It is set only for a frame-start packet while
  ``frame_running`` is low. A frame-start header that arrives while a frame is
  running is held (``peek_hold``) when every mesh row is in, and refused with
  error 5 otherwise.
- ``frame_running`` falls only on ``frame_done_sent``, after the scheduler's
  ``frame_done``, which needs every tile assigned and no staging slot busy. A
  slot is busy from the tile's assignment to its 16th write response, which
  comes after the tile's last result word has reached the output stage.
- A ``PART_ENABLE`` write during a frame changes only the register, which is
  copied into the working set when the next frame start is accepted.
  ``rst_n`` clears the top and the four copies together.

A scratch copy of the RTL (not committed) printed every configuration flit and
every last own result word at each copy's ports in the top's bench. The fewest
cycles from a copy's last own word to its next configuration flit were 102 on
``+test=edges``, 103 on ``+test=commands`` and 152 on ``+test=commands +seed=3
+latency=1 +sts_gaps=90``. Each of these runs starts a second frame, and in
``+test=commands`` that frame disables ``u_part_w0`` and ``u_part_e0``.

3 Fix
=====

The rule is stated in sections 5.3 and 9 of the interface specification, and
``dwe_part.sv`` asserts it at ``inner_fill``. A half counts as held from its
first own fill or descriptor flit until the tile's last own word leaves
``inner_res``, and a configuration flit for the copy while either half is held
fails the assertion. The check stands in an ``ifndef SYNTHESIS`` block.
Without that guard the unloaded check logic was removed, but the partition
still synthesized to 16,155 cells against 16,084, with the same flip-flops and
a different mapping. With it ``make synth`` writes a netlist byte for byte
equal to the one from the RTL of release 1.0.

A scratch copy of the ``part_inner`` case (not committed) had one
configuration flit for copy 0 inserted after the descriptor of its first tile,
while the fills of its second tile were arriving. The partition's bench was
built with the flags of the sign-off bench. The results are in the following
table.

========================  ========================================  =====================================
Inserted flit             Without the assertion                     With the assertion
========================  ========================================  =====================================
enable 0                  ``BENCH FAIL watchdog: own 2 of 320``     assertion fails at 1,153 ns
enable 1 (no change)      ``BENCH PASS``                            assertion fails at 1,153 ns
none (``part_inner``)     ``BENCH PASS``                            ``BENCH PASS``
========================  ========================================  =====================================

The failing runs printed::

    [1153000] %Error: dwe_part.sv:334: Assertion failed in dwe_part_tb.dut:
        configuration flit while the copy holds a tile

4 Runs
======

The runs on the changed RTL are in the following table. The bench figures
equal those of release run ``r12-release``.

=========  ==================================================  ======================================
Folder     Command                                             Result
=========  ==================================================  ======================================
``hr_1``   ``signoff run signoff/dwe_top.toml``                pass, 11 bench runs
           ``--only design,bench``
``hr_p2``  ``signoff run signoff/dwe_part.toml``               pass, 10 bench runs through the top
           ``--only design,bench``
``hr_p3``  ``signoff run signoff/dwe_part.toml``               pass, lines 100%, branches 98.4%,
           ``--only lock,design,bench,coverage,mutants``       mutants 28 of 30 and 19 of 20
``hr_2``   ``signoff run signoff/dwe_top.toml``                pass, lines 99.2%, branches 98.9%,
           ``--only lock,design,bench,coverage,mutants``       mutants 29 of 30 and 17 of 20
none       ``make reset_four_state_rtl``                       pass, both levels
none       ``make synth``                                      16,084 cells, netlist unchanged
none       ``make top_synth``                                  netlist unchanged
=========  ==================================================  ======================================

The folders are under ``build/signoff/``. Coverage and mutants in ``hr_p3``
also ran the partition's own bench (``tb/dwe_part_tb.sv``, three runs), which
passed with no mutant on.

``make signoff`` was not run again, so the sign-off checks on netlists and
layout (gate simulation, equivalence, levels and the rest) were not repeated
on this RTL. They read the same partition netlist as release 1.0.

After the partition's own bench gained its late-enable runs (run
``r14-part-bench``), the first form of the assertion failed in both of them
(``+test=part_inner +seed=4 +enable_delay=400`` and
``+test=part_outer +seed=5 +enable_delay=150``), because the flit that enables
a disabled copy finds its described tile waiting. A disabled copy starts no
tile, so that flit cannot stop a tile in progress. The rule and the assertion
now apply to an enabled copy only, and both benches pass
(``build/signoff/m_part1``: lines 100%, branches 98.4%, mutants 29 of 30 and 19
of 20 by the partition's bench alone; ``build/signoff/m_top1``: 14 bench items).
