..
   ===========================================================================
   r01-synth.rst: first synthesis at full size
   ===========================================================================

=====================
r01-synth: synthesis
=====================

Both levels were synthesized at full size with ``make synth`` and
``make top_synth`` (Yosys ``read_slang``, slow Liberty, SRAMs and the partition
as black boxes). The partition was run at two widths of ``COEF_BITS`` to set
the RTL default, which the specification asks to come nearest 17,000 cells a
partition. The counts are in the following table.

========  =========  ======  ===========
Level     COEF_BITS  Cells   Logic cells
========  =========  ======  ===========
dwe_part  10         14,663  13,781
dwe_part  12         16,093  15,100
dwe_top   (none)     12,334  n/a
========  =========  ======  ===========

``COEF_BITS`` is 12 from this run on. The unique logic is about 28,400 cells
against the 31,000 estimate. The top's count includes the east and west fill
registers (160 flops) and the five reset registers, which Yosys had first
merged into one (``u_reset_e0.released``). The synthesis script now keeps
them apart, because each partition needs its own distribution register.
