..
   ===========================================================================
   r07-mutants.rst: better tests for surviving mutants
   ===========================================================================

=========================================
r07-mutants: tests for surviving mutants
=========================================

Each survivor of ``r02-bench`` was traced through the bench's ten runs with a
scratch monitor (not committed). One top-level survivor was caught by moving
the edges case to a memory window at 0x01F80000, so that its second frame
writes a tile row across the line at 0x02000000 and a lost carry into address
bit 25 of the walker's tile address fails ``+test=edges``. The results are in
the following table.

=========  =================  =================  ==================
Level      All modules        Control logic      Verdict
=========  =================  =================  ==================
dwe_top    30 of 30           17 of 20           pass
dwe_part   25 of 30           18 of 20           fail (26 needed)
dwe_part   28 of 30           19 of 20           pass, with the partition bench
=========  =================  =================  ==================

No test at the top's ports reaches the partition's five survivors, which are
the following.

- The return queue's credit check. At the specified rates the fewest credits
  left while a word waited was 3, in every run.
- The filter enable in the descriptor path. It matters only if a disabled copy
  is given a tile, which the scheduler never does.
- An inverted bit of the sample packing register. The mutant also flips it on
  every idle cycle, and samples of a word always come exactly two cycles apart,
  so the two flips cancel.
- The own and forwarded word order (two mutants). The order changes by a
  cycle, and the top's ports may see the two copies' words in any order.

A bench at the partition's own ports was then added as an extra bench of the
partition (``tb/dwe_part_tb.sv``, three runs, cases from
``model/gen_part_cases.py``). It withholds credits for 200 cycles at a time,
checks every data bit, the last and source flags and each copy's order, and
checks that own and forwarded words alternate when both wait, as section 9 of
the interface specification fixes. The partition then caught 28 of 30 over all
modules and 19 of 20 in control logic, and passes. The survivors are the
filter enable (a disabled copy is never given a tile), the packing bit whose
idle flips cancel, and a window flag whose two stages always agree.
