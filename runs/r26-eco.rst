..
   ===========================================================================
   r26-eco.rst: development runs of the metal-only stride ECO
   ===========================================================================

==================================================
r26-eco: metal-only ECO of the stride rule
==================================================

1 Runs
======

Run ``r26-eco`` covers the development of release 1.3.1, the destination
stride rule (interface specification, sections 3 and 4.5) built from the spare
cells of release 1.3. Every stage started from the final databases of release
1.3, at four flow threads. The earlier trials used a copy of the
``build/`` folder of run ``r25-release``. The last ones used a rebuild with
``make`` of commit ``faef300``, whose inputs to both levels are those of
commit ``19cc420``, and whose sign-off runs gave the figures of
``r25-release`` again (partition +0.319 / +0.055 ns, top hold +0.071 ns,
31 checks passed at the top, 30 at the partition, under ``--release``).

2 Plan of the cone
==================

``eco/stride_rule.spares`` maps the patched decoder term onto the spare
masters alone. The compare of the stored stride (``dst_stride_register``, 12
bits of 16-byte units) with the width in tiles less one
(``tile_column_register``, 7 bits) settles bits 2:0, 4:3 and 6:5 side by side,
so no path passes more than three multiplexers. A NOR tree of bits 11:7 and
the ``OUT_SIZE`` fault bit gate it, and one ``a21oi`` joins the result with
``register_faults[4]`` on the three loads that read the rule bit (the
frame-start refusal ``_10655_``, ``_15384_`` and the error detail
``_15474_``). The flop's own hold term and the scan chain keep the stored
bit. Two NANDs are ``o21ai`` cells with A2 tied, and three inverters are
``xnor2`` cells with one input tied, because the groups in reach hold only
three NANDs whose output lies free of other nets' wires.

``flow/dwe_top/eco/spare_plan.py`` found 8 complete groups within 150 um of
the cone's registers and loads, left out 24 spares whose output pin lies
under another net's Metal2 wire, and placed the 29 cells by annealing on
wire length and on the chain from the registers to the moved loads. The cells
by master are in the following table.

===================  ====  ========
Master               Used  In reach
===================  ====  ========
``sg13g2_xnor2_1``   9     13
``sg13g2_mux2_1``    6     6
``sg13g2_nor2_1``    6     6
``sg13g2_nand2_1``   3     3
``sg13g2_o21ai_1``   2     6
``sg13g2_inv_2``     2     5
``sg13g2_a21oi_1``   1     5
===================  ====  ========

The cells by group are in the following table, with each group's farthest
cell from an end of the patch.

=========  ====  ========  ==================================================
Group      Used  Farthest  Terms
=========  ====  ========  ==================================================
``012``    2     91.4 um   ``stride_eq1``, ``stride_le1``
``013``    2     123.8 um  ``stride_gate``, ``stride_le0``
``018``    1     67.6 um   ``stride_hi_b``
``019``    6     124.6 um  ``stride_eq6``, ``stride_gate_n``, ``stride_le``,
                           ``stride_low``, ``stride_ok``, ``stride_t5_n``
``025``    4     80.4 um   ``stride_eq4``, ``stride_lt3``, ``stride_lt4``,
                           ``stride_t3_n``
``026``    5     56.4 um   ``stride_eq5``, ``stride_eq56``, ``stride_fault``,
                           ``stride_lt5``, ``stride_lt6``
``039``    4     129.6 um  ``stride_eq3``, ``stride_eq34``, ``stride_eq63``,
                           ``stride_lt_hi``
``044``    5     116.5 um  ``stride_eq2``, ``stride_hi``, ``stride_hi_a``,
                           ``stride_le2``, ``stride_t0_n``
=========  ====  ========  ==================================================

The half-perimeter wire of the 29 new nets is 8,004 um and the longest chain
1,161 um. A first plan, a ripple compare through seven multiplexers, read
+0.77 ns on the new path at global route, against +2.29 ns for the split
compare. The last plan reads +0.706 ns there (``eco_grt_stride.rpt``), with
the start database's clock.

3 Goals and frozen layers
=========================

The patch changes the pins of 72 nets: 29 new spare outputs, 19 register
nets and ``register_faults[5]`` that gain spare inputs,
``register_faults[4]``, which gives three loads to the new term and gains a
spare input, and 22 spare tie nets that lose inputs. ``rerouted.py``
counted them from the start database and the patched one. The old wiring of
those nets lies on Metal1 to Metal3 and Via1 to Via2 alone, so
``signoff/dwe_top_eco.toml`` holds Metal5, Via4 and every layer above them.
The goals (no cell added, removed, moved or resized, at most 72 nets rerouted)
were committed in ``1801456`` before any ECO sign-off run.

4 Review of the plan
====================

The plan had a separate reading, made apart from its writing by a reader
who had no part in it, with the plan, the patched RTL term and the bench as
its only input. The reading worked the cases of the issue through the cone.
It found the cone's function equal to the patched RTL term over all 2^21
values of its inputs (12 stride bits, 7 width bits and the two fault bits),
the moved and kept loads of ``register_faults[4]`` right, and the bench's
cases judged alike by model and cone. Its serious finding was that the plan's
slack came from global route without the 1.3 extraction, with the decoder's
clock 0.65 ns early (1.677 against 2.330 ns), and that the chain to
``_10655_`` kept only about 0.8 ns when worked by hand (design review,
finding R20). Its minor findings were long wires with slow slews, the
specification's wording on a faulty ``OUT_SIZE`` (since fixed), and a bench
that never set stride bits 12 to 14 (finding R21, closed by run
``r26-eco-bench`` below). The reading's own notes were not kept; this summary
is all that remains of it.

5 Bench
=======

Run ``r26-eco-bench`` added four mutants that drop stored stride bits 8 to 10
from the compare. With the former bench all four survived (12 of 16 stride
mutants killed, ``stride_rule`` FAIL, 45.9 s at 4 jobs). The stride case then
gained three frames with DST_STRIDE 0x1030, 0x2030 and 0x4030, and all 16 were
killed (``make eco_mutants`` PASS in 256 s, mesh format 18 of 18). The edges
run takes 19,151 cycles against 15,980, and ``make check_eco`` passes. On the
1.3 RTL the edges run still fails at cycle 10,093.

6 Routing
=========

The routed nets must change alone, so the router's moves of other nets
decided each attempt. The attempts are in the following table.

========  ===================================================  ============================================
Attempt   Method                                               Result
========  ===================================================  ============================================
A         wires of all 70 touched nets removed, one round      clean after 4 iterations, 5 other nets moved
B         spares under other nets' Metal2 left out of the      3 moved in round 1; round 2 stuck at one
          plan, moved nets held as special wiring next round   Metal2 spacing (``dst_stride[5]``)
C         nets that only gain pins keep their wiring           9 moved in round 1; round 2 stuck at 6
                                                               violations between held and unmoved nets
C2        as C, violations accepted where every net in them    round 2 clean of new violations but moved
          keeps its 1.3 wiring within 1 um                     30 other nets, three clock nets among them
D         every other net (18,245) held from round 1, in the   4 violations left, 539 um of new Metal5
          same session as the database                         wire, then out of memory after routing
E         guides of every net outside the patch cleared, and   clean after 4 iterations, no other net
          the router capped at Metal4                          moved, no antenna violation
========  ===================================================  ============================================

Attempt A's hold round found 10 shorts at four spare outputs under held
Metal2 wires, which led to the plan's rule of B. In C and C2, a held net's
special copy lacks the patches of its routed wire, so the router reports it
too close to a neighbour that neither it nor the held net may move. Holding
only the moved nets did not converge: in C2 the second round moved 30 other
nets where the first had moved 9. Attempt D kept every other net, but the
router then left the guides for Metal5, which the frozen layers forbid, and
``detailed_route`` aborted with ``Error: out of memory`` after it had
written its report, at a peak of 1.9 GB.

Round 1 of C, taken as it stood with its 9 moved nets, went through the
final stage and a whole ECO sign-off run in development. It passed slack,
equiv, gatesim, bench, antenna, ir and every other check that had ended, and
failed ``frozen`` on two items alone:

::

   fail layer/Metal5: 2 changes: _08254_ (Via4_YX new at 2612.16 834.54), stride_ok (Via4_YX new at 2646.24 828.66)
   fail layer/Via4: 2 changes: _08254_ (Via4_YX new at 2612.16 834.54), stride_ok (Via4_YX new at 2646.24 828.66)

Its mask list showed Metal5 and Via4 among nine changed layers, and the run
was stopped before its DRC and LVS. The router had reached Metal5 because
the layer range stayed open up to it for the old guides of untouched nets
(DRT-0155). Attempt E removes those guides instead, so the router completes
the patch's nets alone, below Metal5, and treats every other wire as fixed.
It routed clean in one round, with no other net moved, and is the stage that
``make eco`` runs (``flow/dwe_top/eco/metal_route.py``).

7 Sign-off in development
=========================

``make eco`` then built the ECO top from the 1.3 rebuild (route 6 minutes in
one round, final stage 40 s, GDS 7 s), and ``signoff run
signoff/dwe_top_eco.toml --out build/signoff/dev_eco`` signed it without
``--release``. It ended after 2,878 s:

::

   PASS  frozen       13 of 13 items passed, 241 s
   PASS  slack        42 of 42 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  drc          3 of 3 items passed, 2878 s
   FAIL  record       19 of 20 items passed, 0 s
           fail cell_area_um2: 3.2896e+05, recorded as 3.1783e+05 (within 6.36e+03)
   SIGNOFF FAIL dwe_top_eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

The record failed because ``runs/signoff.csv`` still held the figures of the
release 1.2 ECO top. A release run writes the record with ``--record`` before
its own sign-off run, which this run did not do. The figures against release
1.3 are in the following table.

=======================================  ===============  ===============
Figure                                   1.3 rebuild      ECO top
=======================================  ===============  ===============
Setup slack, func, slow                  +0.150 ns        +0.107 ns
Hold slack, fast                         +0.071 ns        +0.072 ns
Cells added / removed / moved / resized  n/a              0 / 0 / 0 / 0
Nets rerouted                            n/a              72 (goal 72)
Wire length                              1,202,868 um     1,210,572 um
Power, typical, four partitions          183.49 mW        183.50 mW
GDS layers that differ                   n/a              7 of 38
=======================================  ===============  ===============

``make eco_rerouted`` found 72 nets with changed pins and 72 with changed
wiring, none beyond the patch, on Metal1 to Metal4 alone. ``make mask_list``
found Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 changed, as planned
in section 3, and the 31 other layers equal. With the ECO's sign-off folder in
place of the release run's, ``make worst_paths`` gave these worst paths, each
equal to sign-off's slack:

::

   dwe_part   setup  slow  +0.3186  taps[0]$_DFF_P_ to u_filter/horizontal_product[0][78]$_DFF_P_/D
   dwe_part   hold   fast  +0.0554  outer_res_data[0] to u_return.outer_data[0]$_DFF_PN0_/D
   dwe_top    setup  slow  +0.1068  u_decoder.tile_column_register[6]$_DFFE_PN0P_ to dst_base[24]$_DFFE_PN0P_/D
   dwe_top    hold   fast  +0.0715  cmd_tdata[26] to u_decoder.input_word[26]$_DFF_PN0_/D

The new term is now the top's worst setup path. It passes the 29 spare cells'
compare and the frame-start refusal, whose slack the flow's own extraction
put at +0.572 ns. ``make spares`` lists the 29 used spares with their nets,
keeps the 150 um bar on the 1.3 database (133.2 um) and gives the groups left
unused a worst reach of 332.7 um, with 2,277 top cells beyond 150 um of one.
The top's views, both outline checks, the scan shift and four-state reset
simulations, flat timing, hop hold, clock, utilization, hold buffers,
current density, IR total and spare reach passed on the ECO top. The first pass of
``make measure`` failed IR total and worst paths because the sign-off
folder was copied before the run had written ``report.json``, and both passed
once it was there. The views check (318 items) and partition power passed as
well. The ECO top's picture, with the used spares marked, is in
``runs/r26-eco-top.png`` (the generated pictures in ``doc/images`` stay those
of run ``r25-release``).

.. image:: r26-eco-top.png
   :width: 100%
   :alt: ECO top with the 29 used spares marked near the mesh SRAM


8 Not run
=========

Run ``r26-eco`` holds no release run of the ECO: a clean release run takes
about two and a half hours, and the route that it needs was found too late in
the run for one to end before its records were committed. The stride ECO's
sign-off under ``--release``, its record step, the generated hand-off notes
and pictures and ``make handoff`` on the ECO top were left to the release run
``r27-release``. The hold rounds of ``metal_route.py`` did not run with the present
layer range, since round 1 moved nothing.
