..
   ===========================================================================
   r02-bench.rst: testbench, coverage and mutants on the RTL
   ===========================================================================

==============================================
r02-bench: testbench, coverage and mutants
==============================================

``signoff run signoff/dwe_top.toml --only lock,design,bench`` passed all ten
runs, and printed::

    figures: bench_peak_samples_per_kcycle=1933 bench_samples_per_kcycle=1938
             bench_banded_samples_per_kcycle=1501

The peak figure (identity mesh) meets the goal of 1900 and the workload figure
(fisheye mesh, read latency 64) meets 1569. The banded frame of the design
review's finding R3 runs at 1501, below the camera rate, as section 4.4 of the
specification states for banded frames.

Coverage passed at both levels. Mutants passed at the top, with four control
survivors (the scheduler's descriptor count, two valid flags in the output
stage and a high address bit in the walker). At the partition the check failed
with 25 of 30 caught against 26 needed::

    fail all: 83.333 % (at least 85), 25 of 30 caught

The survivors sit in the return queue's credit check and own/forwarded merge,
the filter enable and a window flag. Result words never meet an empty credit
count at the rates of any case, so the credit check is not exercised. Better
tests are the next work and the item is listed as pending.
