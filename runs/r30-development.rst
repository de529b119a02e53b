..
   ===========================================================================
   r30-development.rst: base-layer mends of release 1.4
   ===========================================================================

=============================================
r30-development: base-layer mends of 1.4
=============================================

1 Runs
======

Run ``r30-development`` covers commits ``92ecc2a`` to ``8e266a0``: the
partition's tied ``position`` input, the tile search's index, the read queue,
the surviving mutants and a clock-pin slew failure that the first of these
builds showed. Every flow stage ran at four threads from an empty
``build/``. The partition was built three times (old SDC to the clock tree,
new SDC to GDS, and a leaf-buffer trial at the clock tree), its ECO and final
stages once more on the routed database of the second build, and the top once
on the views of the second build. One full partition sign-off run and one top
sign-off run were made on these databases, and sign-off's function checks
ran on the working tree at both levels.

2 Tied position input
=====================

The top ties ``position`` in each copy, but the partition timed it with the
hop's budget, -0.45 ns minimum. With the new check in place
(``flow/dwe_part/position_cone.tcl``) and the old SDC, the clock tree stage
stopped::

   cts: fan-out cone of position, 393 combinational cells, 10 hold or delay cells
   Error: cts.tcl, 75 cts: hold or delay cells in the fan-out cone of position: hold6141 (sg13g2_dlygate4sd3_1), ...

With the budget of its own (minimum equal to maximum, 4.25 ns) the cone held
383 cells and no hold or delay cell at the clock tree, global route and final
stages. The partition's figures, read by its final stage with sign-off's
factors, are in the following table.

=====================================  =================  =================
Figure                                 r29-release        r30-development
=====================================  =================  =================
setup slack, slow                      +0.200 ns          +0.344 ns
hold slack, fast                       +0.100 ns          +0.104 ns
worst setup path                       ``position`` to    ``taps[1]`` to
                                       ``write_data``     ``horizontal_product``
hold buffers at the clock tree stage   not recorded       446
=====================================  =================  =================

The stage times were 114 s (placement), 44 s (clock tree), 1,262 s (routing)
and 649 s (ECO).

3 Clock-pin slew
================

The partition's sign-off run on that build failed one check::

   FAIL  clocks       8 of 10 items passed, 52 s
        fail slew/func/typ_1p20V_25C: 155.73 ps (at most 150), u_window.data[123]$_DFF_P_/CLK; 1 of 1643 pins over

Sink clustering had left nine registers on branch nets above the leaf
buffers. ``u_window.data[123]`` hung at the end of
``clknet_5_14_0_clk_regs``, 764 um from its ``sg13g2_buf_16`` driver, with
its clock at 1.011 ns at typical, a stage early. The other eight had clock-pin
slews from 51.7 to 83.0 ps. A leaf buffer for each of the nine at the clock
tree stage changed the placement enough that the incremental global route
after repair stopped::

   [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 11%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

That change was dropped. The first ECO pass now gives a leaf buffer to each
register on a branch net farther from its driver than the tree's buffer
distance of 100 um, which took five registers. On the routed database of the
second build the ECO and final stages gave setup +0.344 ns and hold +0.104 ns,
and ``signoff run`` of the clocks, slack and electrical checks on that
database passed, with the worst clock-pin slew at typical 54.0 ps.

4 Tile search
=============

``make four_state_traffic`` (Icarus Verilog 13, 15 frames of 64 x 32, one for
each non-zero ``PART_ENABLE``) on the scheduler before the mend::

   four_state_tb:   frame 0, PART_ENABLE 4'b1111 done in 2395 cycles, tiles w1 4, w0 4, e0 0, e1 0
   four_state_tb: FAIL: frame 0, PART_ENABLE 4'b1111: enabled copies took no tile: e0, e1 (tiles w1 4, w0 4, e0 0, e1 0)

and after it::

   four_state_tb:   frame 0, PART_ENABLE 4'b1111 done in 1530 cycles, tiles w1 2, w0 2, e0 2, e1 2
   four_state_tb: PASS: 15 frames, one for each PART_ENABLE, 3840 output words checked, every enabled copy and no other took tiles

Before the per-copy check was added the run failed only at frame 3
(``4'b1100``), which never finished. No control output was ever unknown on
the old RTL in Icarus, because the unknown enable feeds only an ``if``, which
takes its else branch. The unknown-output check was seen to fail on a scratch
copy without the reset of ``axi_araddr`` and ``axi_arlen`` (132 unknown
samples).

5 Read queue
============

The mixed frame (two 60 x 64 and fourteen 4 x 64 boxes in every 16 tiles)
runs in ``+test=narrow`` after the narrow case. The figures of Verilator
builds of the bench are in the following table.

===============================  ==================  ==================
Figure                           32 bursts           64 bursts
===============================  ==================  ==================
``mixed_samples_per_kcycle``     1405 (BENCH FAIL)   1667
``narrow_samples_per_kcycle``    1930                1938
``samples_per_kcycle``           1946                1946
``peak_samples_per_kcycle``      1937                1937
``banded_samples_per_kcycle``    1501                1501
===============================  ==================  ==================

The top's synthesis grew from 13,198 to 13,778 cells. On the views of the
second partition build its final stage read setup +0.553 ns and hold +0.122
ns with sign-off's factors (release run ``r29-release``: +0.641 and +0.130 ns),
with 43 spare groups and none added at global route.

6 Surviving mutants
===================

``signoff run signoff/dwe_top.toml --only lock,design,bench,coverage,mutants``
on the mended RTL listed six survivors::

   survivor 18 (all): rtl/dwe_part.sv:114: '~rst_n' stuck at 0 in 'filter_enable | ~rst_n'
   survivor 29 (all): rtl/dwe_top_scheduler.sv:106: bit 0 of a constant inverted in 'candidate + 2'd1'
   survivor 93 (control): rtl/dwe_top_scheduler.sv:179: bit 1 of 'descriptor_count - 2'd1' stuck at 0
   survivor 96 (control): rtl/dwe_top_output.sv:341: u_output.array_valid stuck at 1
   survivor 100 (control): rtl/dwe_top_output.sv:146: bit 1 of the value after 'east_count <= east_count + 3'd1;' stuck at 0
   survivor 102 (control): rtl/dwe_top_output.sv:341: u_output.access_valid stuck at 1

Survivor 29 changes only the loop's fourth step, so the copy that took the
last tile is never tried for the next, and it is killed by the single-copy
run (``+part_enable=1``). Survivor 100 needs the east receive buffer to hold
two words, which the old runs never reached. Read gaps of 40% in
``+test=axi`` reach it 39 times and kill the mutant. Survivors 18 and 93 get
the proofs ``filter_gate`` and ``descriptor_count``, and 96 and 102 are
``output_tags``. ``make proofs`` passed five proofs by k-induction, each with
its control mutant failing. A second sign-off mutant run then caught 29 of
30 overall and 17 of 20 in control logic, with 18, 93, 96 and 102 left. The
partition's draw is unchanged (survivors 21 and 91, ``return_packing`` and
``window_flags``).

From a random start the ``edges`` run fails without any mutant at seeds 10,
12 and 13 of 1 to 16, on an RTL assertion in ``u_part_w0`` at the first edge
(``dwe_part_return.sv`` line 144 for seeds 10 and 12, ``dwe_part_fill.sv``
line 94 for seed 13). Seeds 7 and 9, which the bench uses, pass. The cause
was not traced.

7 Not run
=========

No sign-off run was made on the partition that carries the ECO's leaf
buffers apart from its clocks, slack and electrical checks, and the top was
signed off only on the views of the build without them. The release run
``r31-release`` builds both from the release commit.
