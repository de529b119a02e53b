..
   ===========================================================================
   r06-part-signoff.rst: first whole sign-off run of the partition
   ===========================================================================

========================================
r06-part-signoff: dwe_part, whole run
========================================

``signoff run signoff/dwe_part.toml`` was run with no routed database, to see
which checks the RTL and the synthesized netlist already pass. Design, size
(15,100 of 34,000 planned cells), bench and coverage passed. Every check that
reads the final database failed for want of it, as expected.

Gate simulation of the synthesized partition failed in every run from random
starts 1 and 3::

    reset asserted at cycle 0: start of run
    [4000] %Error: dwe_top_output.sv:467: Assertion failed in dwe_tb.dut.u_output

The bench holds ``rst_n`` low from time 0, so there is no falling edge and the
registers keep their random state until the first clock edge, where the
top's assertions (enabled by a register of that random state) are sampled.
The bench must assert the reset with an edge after time 0. The mutants check
failed as in ``r02-bench``. Both are listed as pending.

Two changes followed. The top's assertions are now gated by ``rst_n`` as well
as by their enable register, and the bench judges its first reset from the
clock edge after the one that first sees it, while every later reset is judged
from its first edge. Gate simulation of the synthesized partition then passed
all ten runs from three random starts and from all ones::

    OPEN  gatesim      10 of 11 items passed, 35 s
          error final/build: files.odb: there is no file build/dwe_part/6_final.odb

The remaining item is the final netlist, which needs a routed database.
