..
   ===========================================================================
   r11-closure.rst: closure of the first pass's misses at both levels
   ===========================================================================

==================================================
r11-closure: every miss of r10 fixed at its cause
==================================================

Run ``r10-first-pass`` left both levels routed with the misses listed in
``signoff/pending``. This run fixed each class at the level where it arises,
judged each fix with a partial sign-off run, and ended with a whole run of each
level with ``--record`` on the databases in ``build/``. The partition's run
gave SIGNOFF PASS. The top's run then found one new miss, gate simulation from
random starts, which led to a last RTL change, so the top's verdict of record
is that of release run ``r12-release``.

1 RTL changes after freeze
==========================

Four RTL changes were made after freeze, each for the reason named.

- The read queue holds 32 bursts (design review, finding R10).
  ``+test=narrow``, a frame of 12 x 64 and 16 x 48 boxes at a 64-cycle read
  latency, measured 1124 samples per kcycle with 16 bursts and 1930 with 32,
  against the goal of 1569.
- The AXI read channel is registered at the port with a skid register, so
  that ``axi_rready`` comes from a register. This removed the top's setup miss
  from ``axi_rvalid`` into the west fill registers (-0.869 ns on 26
  endpoints), whose worst path now has +0.660 ns.
- The reset synchronizer and the five reset distribution registers are kept
  out of the scan chains (design review, finding R14). This is a flow change
  with no RTL edit.
- The partition's filter clock gate is held open while ``rst_n`` is low. The
  top's gate simulation failed 0 of 22 runs after the read-port change, for
  example::

      reset asserted at cycle 0: start of run
      [345000] %Error: dwe_part_descriptor.sv:75: Assertion failed in dwe_tb.dut.u_u_part_e0.u_descriptor

  A waveform of that run showed the partition's ``rst_n`` low from time zero
  with no falling edge, because its distribution register started at 0, and
  the gated filter clock stopped throughout reset. The stepper's registers kept
  their random start (``sequence_stage`` 1100111001) and issued reads with no
  descriptor. Silicon clears them asynchronously, but the simulation clears
  them only on a clock edge. With the gate open in reset, all 22 runs pass
  (``signoff run signoff/dwe_top.toml --only gatesim``). The earlier pass of
  this check in run ``r10-first-pass`` rested on the random start values.

2 Partition
===========

The flow's hold repair had judged the four paths from ``position`` against an
input delay measured from a late reference register. With slow and fast
loaded and the SDC read before any parasitics, ``at_mean_arrival`` chose
``u_window.data[127]``, and sign-off, with one corner and its SPEF, chose
``u_window.data[20]``. The repair therefore saw the path at +0.096 ns, and the
pad that the clock-tree stage had put in was removed by the setup repair at
global route (RSZ-0059). The 28 antenna nets were left because nothing repaired
antennas after detailed routing.

A new stage, ``5_3_eco``, runs after routing. It extracts the routed database
in a session of its own, reads the fast SPEF before the SDC with only the fast
corner loaded, repairs antennas, pads every hold endpoint under 0.05 ns with a
delay cell at its own data pin, reroutes incrementally until
``check_antennas`` is clean, and upsizes single-drive outputs within 10% of
the 0.3 pF limit on their extracted load. A first version used
``repair_timing -hold``, which put delay cells on ``rst_n`` and ``position``
and cost 0.473 ns of recovery at slow, so endpoint pads replaced it.

3 Top
=====

The grid was in nine pieces per supply, not only at ``u_part_w1``. The
partitions span the die's height and nothing below TopMetal2 crosses them, so
the north-south TopMetal2 straps alone left each partition, each channel and
the top region apart. Two east-west TopMetal2 bars (VDD at the north edge, VSS
at the south) now join every strap, and the floorplan check holds each supply
in one piece with its feed pins. It failed once on a copy of the placed
database with one strap removed::

    FAIL VDD in one piece with its 192 feed pins: 2 pieces, 2 of them fed, apart ['x 1103.5 to 1142.9']

The top's own tree had been matched to the partitions' chain-output launch
time (2.902 ns target), which put the top's registers 0.7 ns after the
partitions'. The clock-tree stage now targets the tap arrival plus the middle of
the partition's register arrival range from its slow Liberty view (2.157 ns).
The top's flops were stitched between the ``scan_in`` ports and the
partitions, so eight partition ``scan_in`` pins differed from the RTL in
``equiv`` and ``rtl``. They now follow the partition chains, behind a lockup
latch on the top's clock. Slew and capacitance misses came from the platform's
wire capacitance, which read 44 fF where extraction gave 124 fF, and the
clock-tree stage now uses per-layer figures fitted to the r10 extraction. The
ten antenna nets are repaired after detailed routing, and a diode stands on the
575 um clock drop to the root buffer (ratio 653). The top DRC of the r10 GDS
(1,114 s) found 4 M1.b markers where a row's rail stood 0.09 um above the
staging SRAM, now cut a micron short of it, and 34 TM2.a markers on TopVia2
arrays below the die, which the new strap ends no longer have.

4 Results
=========

The figures before and after are in the following table. The after column is
from the whole runs of this record on ``build/`` (partition) and from the
partial runs named (top).

==================================  ============================  ===================================
Figure                              r10-first-pass                r11-closure
==================================  ============================  ===================================
partition verdict                   OPEN, 26 passed               SIGNOFF PASS, 29 passed
partition setup / hold (sign-off)   +0.229 / -0.094 ns            +0.243 / +0.009 ns
partition antenna nets              28, worst 257                 0
top setup / hold (sign-off)         -0.869 ns / met               +0.762 / +0.068 ns
top slew and capacitance            4 and 5 pins over             0
top antenna nets                    10, worst 327                 0
top grid                            9 pieces per supply           1 piece, IR 0.18%
top equiv and rtl                   8 inputs differ               pass
top DRC and LVS                     DRC not finished              0 markers (1,390 s), LVS pass
top gate simulation                 pass                          0 of 22, then 22 of 22 with the fix
skew, slow (``make measure``)       0.961 ns                      0.253 ns
==================================  ============================  ===================================

The project's measurements (``make measure``) on the same databases all
passed. Flat timing, extracted, gave setup +0.710 ns and hold +0.211 ns at
slow and +0.075 ns at fast in functional mode (shift setup 0.000 ns, where the
lockup latches borrow). Insertion delay was 2.486 ns, skew 0.253 ns and tap
spread 0 ps at slow. The IR drop summed over both levels was 0.317% on VSS,
and the worst current density 0.126 of the DC limit at the top. Hold buffers
were 1.09% of the top's cell area.

The whole top run on ``build/`` ended ``SIGNOFF FAIL dwe_top: 26 passed;
failed: gatesim, drc, lvs, record; open: levels``. Drc, lvs and record failed
only because their pending rows had nothing left under them, and levels
because the partition's RTL had changed since its PASS run.

5 Not changed
=============

The bench's mutant survivors are unchanged at both levels (top 30/30 and
17/20, partition 28/30 and 19/20). Formal checks of the top's output stage
and of the partition showed survivors 96, 102, 21 and 91 change no output.
Survivor 12 differs only for a descriptor at a disabled copy, which the
interface specification rules out, and 93 only for read data with no burst
outstanding, which breaks AXI. No test was added for them. A copy disabled
in the middle of a tile also gives wrong results in the unmutated design,
because the window pipeline keeps running while the filter clock stops, and
the specification gives no outcome for it.

The partition's IR and current density in the top's power run rest on the
partition's own run (42.88 mW a copy), because its Liberty views carry no
power data.
