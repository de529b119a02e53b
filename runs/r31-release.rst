..
   ===========================================================================
   r31-release.rst: release run of version 1.4
   ===========================================================================

=======================
r31-release: 1.4
=======================

1 Run
=====

Run ``r31-release`` is a ``make signoff RELEASE_RUN=r31-release THREADS=4``
from a clean clone of commit ``8e266a0`` with an empty ``build/``, started
at 03:54 and ended at 05:29 (about 5,700 s). It ended with::

   dwe_part           SIGNOFF PASS dwe_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   dwe_top            SIGNOFF PASS dwe_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   scan_shift_part    PASS
   scan_shift_top     PASS
   reset_four_state   PASS
   part_outline       PASS
   top_check_outline  PASS
   flat_timing        pass (slack in ns)
   hop_hold           pass
   clock              pass
   utilization        pass
   hold_buffers       pass
   current_density    pass
   ir_total           pass
   worst_paths        pass (slack in ns, setup at slow, hold at fast)
   spares             PASS
   views_check        PASS (318 items, 3 earliest output changes beyond the view)
   part_power         PASS
   release_docs       PASS (4 documents and 3 pictures of run r31-release, commit 8e266a0)
   handoff            PASS (32 files in build/handoff, run r31-release, commit 8e266a0)
   signoff: every level, script and hand-off item passes

Both sign-off runs were made under ``--release``. The lock check had nothing
to judge in the clone, which has no locked limits beside it; it passed in
the project's own folder in the function checks of run
``r30-development``. Each level's recorded checks ran first with
``--record``, which wrote ``runs/signoff.csv`` anew (section 5). The
generated hand-off notes, the three pictures and the record file were copied
from the clone into the repository.

2 Partition
===========

The partition's stages took 135 s (placement), 45 s (clock tree), 1,255 s
(routing), 736 s (ECO) and 34 s (final). The clock tree stage put 446 hold
buffers and five reset pad cells, and the fan-out cone of ``position`` held
383 cells and no hold or delay cell at the clock tree, global route and
final stages. The ECO gave the five registers left on branch nets a leaf
buffer each and padded eight hold endpoints in its two passes. Spare groups:
41 at placement and 3 at global route, 44 in all.

The partition's sign-off figures against release 1.3.1 are in the following
table.

=====================================  =================  =================
Figure                                 r27-release        r31-release
=====================================  =================  =================
setup slack, func, slow                +0.319 ns          +0.344 ns
hold slack, fast                       +0.055 ns          +0.104 ns
synthesized cells                      16,084             16,084
cell area                              301,176 um2        299,269 um2
utilization, final                     52.0%              51.7%
hold buffers, share of cell area       3.10%              2.57%
wire length                            962,786 um         962,072 um
power, typical                         39.37 mW           39.95 mW
spare groups, share                    54, 2.75%          44, 2.25%
worst spare reach                      134.8 um           135.1 um
worst clock-pin slew, typical          not recorded       54.0 ps
=====================================  =================  =================

The worst setup path runs from ``taps[1]`` through the filter's first
product to ``u_filter/horizontal_product[0][79]`` (33 to 36 cells, four of
them buffers, none in a series run longer than one). The ``position``
paths to ``u_fill.write_data`` follow at +0.538 ns, with no delay cell.

3 Top
=====

The top was built on the partition's views of this run. Its stages took 71 s
(placement), 69 s (clock tree), 100 s (global route), 833 s (detailed
route) and 46 s (final). The stage figures are in the following table, each
read with sign-off's factors.

==============================================  ====================================
Stage line                                      Run r31-release
==============================================  ====================================
clock tree, setup (slow) / hold (fast)          +0.469 / +0.074 ns
global route, after repair                      +0.454 / +0.150 ns
final stage                                     +0.517 / +0.127 ns
detailed route violations                       0
longest run of buffers in series                3
spare groups                                    41 at placement, 2 at global route
==============================================  ====================================

Sign-off gave +0.5167 ns setup in the functional mode at slow and +0.1275 ns
hold at fast, the final stage's figures to below 1 ps. Its overall setup
figure ``setup_slack_ns`` is 0, as in releases 1.3 and 1.3.1, because the
shift mode's path from ``u_part_e1/scan_out[2]`` into the lockup latch
``scan_lockup_6`` borrows 2.898 ns from the open latch, and a borrowing path
reads zero slack. The top figures against release 1.3.1 are in the
following table.

=====================================  ====================  =================
Figure                                 r27-release           r31-release
=====================================  ====================  =================
setup slack, func, slow                +0.107 ns (1.3:       +0.517 ns
                                       +0.150 ns)
hold slack, fast                       +0.072 ns             +0.127 ns
synthesized cells                      13,198 (1.3: 13,201)  13,772
placed cells                           19,095                19,462
cell area                              328,962 um2           334,017 um2
utilization of the top's own core      22.7%                 23.1%
hold buffers, share of cell area       1.12%                 1.29%
wire length                            1,210,572 um          1,230,868 um
power with four partitions, typical    183.50 mW             186.73 mW
spare groups, share                    60, 3.43%             43, 2.38%
worst spare reach                      133.2 um (1.3)        140.2 um
=====================================  ====================  =================

The top's own core is the core less the four copies' die areas, 6,415,513
less 4 x 1,241,839 um2, so its utilization is computed from the sign-off
figures, not measured by a script.

4 Worst paths and correlation
=============================

``make worst_paths`` with the listing of commit ``3aa8dd3``, run by hand on
this run's folders after the run, gave the ten worst setup paths of the top
at slow (``runs/r31-worst-paths.txt``)::

   slack     cells  buf  run  startpoint                          endpoint
   +0.5167   20     14   5    axi_arready                         u_scheduler.row_address[26]
   +0.5189   20     14   5    axi_arready                         u_scheduler.row_address[24]
   +0.5230   20     14   5    axi_arready                         u_scheduler.row_address[25]
   +0.5296   20     14   5    axi_arready                         u_scheduler.row_address[28]
   +0.5409   19     14   5    axi_arready                         u_scheduler.row_address[1]
   +0.5584   20     14   5    axi_arready                         u_scheduler.row_address[27]
   +0.5834   13     4    1    u_decoder.input_word[29]            cmd_tready
   +0.5844   19     13   5    axi_arready                         u_scheduler.row_address[6]
   +0.5915   21     17   8    u_scheduler.chain_state[3]          u_scheduler.west_fill[58]
   +0.6002   19     13   5    axi_arready                         u_scheduler.row_address[12]

Column ``buf`` counts buffers, inverters and delay cells, and ``run`` the
longest of them in series. No path holds more than 10 in series. The
``axi_arready`` paths take the port's budget of 3.4 ns and fan out through
the burst issue to the 29 ``row_address`` enables, so most of their cells
are the fan-out tree of that enable. The ``chain_state`` path drives the
160 next-value selects of the two fill-chain registers.

``make correlation``, run by hand on each level after its sign-off, gave
the 10 worst setup endpoints at slow and hold endpoints at fast with their
slack at global route, at the final stage and at sign-off
(``runs/r31-correlation-part.txt``, ``runs/r31-correlation-top.txt``). The
final stage equals sign-off at all 3,909 endpoints of the partition and all
7,969 setup and 7,966 hold endpoints of the top to 0.000001 ns. The largest
gaps at global route are in the following table.

========  ==========================================  ==========  =======  ========
Level     Endpoint                                    Global      Sign-    Gap
                                                      route       off
========  ==========================================  ==========  =======  ========
dwe_part  ``u_filter/horizontal_product[0][79]``      +0.020      +0.344   -0.324
dwe_part  ``u_return.outer_data[20]`` (hold)          +0.217      +0.112   +0.105
dwe_top   ``cmd_tready`` (output setup)               +0.459      +0.583   -0.125
dwe_top   ``read_data[53]`` (hold)                    +0.198      +0.139   +0.059
========  ==========================================  ==========  =======  ========

The partition's gap lies in the cells of the filter's product path. Set side
by side, the global-route session and the final session differ by 0.316 ns in
the data path, with the same cells. The short nets inside the multiplier
read 20 to 70% more load at global route than extracted (for example 0.012
against 0.009 pF at ``_09170_`` and 0.007 against 0.004 pF at ``_09179_``),
which slows each of about 30 stages by 0.01 to 0.05 ns, while the three
longest nets near the end read less (0.020 against 0.024 pF at ``_15620_``).
The estimate takes one value a unit of length for each layer, fitted over
long nets, and a global route's length for a net within one or two
routing cells is longer than the wire that the detailed router draws. The
estimate is therefore pessimistic on the dense filter, by as much as 0.32 ns,
and the flow's repair at global route works against a figure below the
final one.

5 Recorded figures
==================

``--record`` moved these figures in ``runs/signoff.csv``:

=========================================  ===============  ===============  =========================================
Figure                                     Before           After            Cause
=========================================  ===============  ===============  =========================================
``dwe_part`` setup slack                   +0.3186 ns       +0.3444 ns       no delay cells on the tied input's cone
``dwe_part`` hold slack                    +0.0554 ns       +0.1036 ns       hold repaired at sign-off's fast factor
``dwe_part`` cell area                     301,176 um2      299,269 um2      fewer hold cells and spare groups
``dwe_part`` power                         39.37 mW         39.95 mW         new layout and activity of this run
``dwe_top`` synthesized cells              13,201           13,772           read queue of 64 bursts
``dwe_top`` timed endpoints                18,334           18,835           read queue registers
``dwe_top`` cell area                      328,962 um2      334,017 um2      read queue, fewer spare groups
``dwe_top`` wire length                    1,202,868 um     1,230,868 um     new placement with the larger scheduler
``dwe_top`` hold slack                     +0.0714 ns       +0.1275 ns       hold repaired at sign-off's fast factor
``dwe_top`` power                          183.49 mW        186.73 mW        partitions' 39.95 mW and the queue
``dwe_top`` narrow throughput              1930             1938             read queue of 64 bursts
``dwe_top`` mixed throughput               none             1667             new figure of ``+test=narrow``
=========================================  ===============  ===============  =========================================

The rows of ``dwe_top_eco`` stay in the file as release 1.3.1 recorded them.

6 Not covered
=============

The top's utilization is computed from the sign-off figures, not measured.
``make correlation`` and the ten-path listing of ``make worst_paths`` ran
after the run on its folders, and are not part of ``make signoff``. The
four-state traffic run, the proofs and the project's hand mutants are CI
steps (``make check``) and are not repeated by ``make signoff``; CI passed
on commit ``4b20257``, whose RTL, bench and flow scripts equal those of
``8e266a0`` apart from the partition ECO's leaf buffers.
