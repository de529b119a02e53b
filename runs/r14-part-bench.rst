..
   ===========================================================================
   r14-part-bench.rst: partition judged by its own testbench
   ===========================================================================

==================================================
r14-part-bench: the partition judged at its ports
==================================================

At release run ``r12-release`` the partition's ``--release`` run failed on
mutants, because its design description named the top's testbench, run on
``u_part_e0`` where it stands, and the partition's own testbench was an extra
bench, which does not count at a release::

    FAIL  mutants      1 of 2 items passed, 84 s
            fail all: 83.333 % (at least 85), 25 of 30 caught

The survivors changed the credit stalls of the return queue, the order in
which an inner copy merges its own and forwarded words, the reset term of the
filter clock gate's enable, one bit of the sample packing register and one
window flag. The top's output stage hides the first two kinds at its ports.

1 Changes
=========

The partition's design description now names ``dwe_part_tb``, and the top's
``dwe_tb`` is the partition's extra bench. The command accepts it although an
extra bench has no ``instance`` key. The interface specification now states
the merge order of an inner copy, the credit and forwarded-word timing at the
pins and the outcome of a tile given to a disabled copy (sections 5.3 and 6),
and the bench checks each of these from the pins. Two runs enable the copy only
after its first tile has been described, and a sustained run without credit
holds gives the partition's power. Section 13 of the specification lists the
runs.

Each new check was seen to fail on an edited copy of the RTL in a scratch
folder (not committed, assertions off), as in the following table.

==================================================  ===========================================================
Edit                                                First failure
==================================================  ===========================================================
``filter_enable | rst_n`` on the clock gate         own word 0 (tile 0 word 0) wrong in both late-enable runs
``last_own <= pick_forward``                        two own words sent while a forwarded word waited
``last_own`` taken as 1 in ``pick_forward``         first two words after a hold are not one own and one
                                                    forwarded
``last_own`` taken as 0 in ``pick_forward``         two own words sent while a forwarded word waited
``send`` without the credit term                    result word sent without a credit
``send`` only with two or more credits              no word sent with a credit held and a forwarded word waiting
``outer_res_credit`` only while own words wait      outer_res_credit not raised with exactly the forwarded words
==================================================  ===========================================================

2 Results
=========

The partition's own bench was judged alone with a scratch copy of
``signoff/dwe_part.toml`` without the extra bench, since a release run takes no
``--only`` (folder ``build/signoff/hb_6``). The configuration as committed was
run with ``--only lock,design,bench,coverage,mutants`` (folder
``build/signoff/hb_final``). The results are in the following table.

===========================  ==================  ===================  ==================
Figure                       r12-release         own bench alone      both benches
===========================  ==================  ===================  ==================
Bench that counts            ``dwe_tb``          ``dwe_part_tb``      ``dwe_part_tb``
Lines                        not recorded        100% (261 of 261)    100%
Branches                     not recorded        98.3% (118 of 120)   98.3%
Mutants, all                 25 of 30            29 of 30             29 of 30
Mutants, control             passed              19 of 20             19 of 20
Mutant check time            84 s                41 s                 57 s
===========================  ==================  ===================  ==================

The two runs ended::

    PASS  mutants      2 of 2 items passed, 41 s
            note: survivor 22 (all): rtl/dwe_part_return.sv:64: u_return.packed_samples[7] inverted
            note: survivor 91 (control): rtl/dwe_part_window.sv:101: u_window.first_rows inverted
    PASS  mutants      2 of 2 items passed, 57 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

The two branches left uncovered are the upper clamps of ``dwe_part_clamp``
(lines 20 and 21). The sustained run took 4,427 cycles for eight tiles.

Neither survivor can be caught at the ports. The packing mutant flips its bit
in every cycle without a sample, so it shows only when two samples of one word
are an odd number of cycles apart. The stepper issues the samples of a word
two cycles apart and waits only before the first of a group, so that needs a
copy disabled in mid-tile, whose outcome the interface specification leaves
open. The window mutant captures the row flags in every cycle but the first of
a sample, so the capture that counts moves to the sample's second cycle, and
the position and box limits that the flags come from are held through both.

3 Gate simulation and power
===========================

The partition was built to its final stage in this worktree (``make final``,
1,025 s on 4 threads) to try the new bench on netlists. With the scratch
configuration, ``--only gatesim`` passed every run on the synthesized and the
final netlist from three random starts and from all ones (folder
``build/signoff/hb_gates2``), and ``--only parasitics,power`` gave 39.615 mW
from the sustained run (folder ``build/signoff/hb_power2``), against 42.908 mW
from the top's workload in run ``r12-release``.

The two commands of ``make check_function`` passed with the committed
configurations, in 56 s for the partition and 168 s for the top, whose
mutants stay at 29 of 30 and 17 of 20 (folders ``build/signoff/hb_ci_part``
and ``build/signoff/hb_ci_top``).

4 Not run
=========

The ``--release`` runs and whole sign-off runs were not repeated, so
``runs/signoff.csv`` still holds the partition's figures of run
``r12-release``. The partition's ``bench_*`` figures and its power come from
the top's workload there, and the next whole run with ``--record`` will renew
them. The top's IR drop takes each copy at the partition's recorded power, so
it will fall with it.
