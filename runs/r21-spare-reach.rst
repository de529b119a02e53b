..
   ===========================================================================
   r21-spare-reach.rst: spare reach on the development placements
   ===========================================================================

===========================================================
r21-spare-reach: spare reach on the development placements
===========================================================

1 Check
=======

Every logic cell of a level must have a complete spare group within 150 um,
Manhattan, from its centre to the farthest member of the group.
``measure/spare_reach.py`` measures this on one database and writes a report
and the list of spare cells (group, instance, master, centre in um and
orientation). Logic cells are the placed standard cells other than fill,
decap, antenna, tie and spare cells, by the rule that
``flow/common/spares.tcl`` uses to place the groups. A group is complete when
it holds exactly one cell of each role in ``flow/common/spare_group.txt`` with
that role's master, every cell is placed, every gate input is on the group's
tie net and the flop's clock and clear are not.

The runs below read the placed databases (``3_place.odb``) of both levels that
commit ``c2de1ad`` reports, with 51 groups in the partition and 44 in the top.
These are development placements, not final databases, so the figures show how
the check behaves and where the placement stands, not a release result. Each
database was copied into ``build/r21`` and read there. Their SHA-256 sums
begin ``3b1c7ecc`` (partition) and ``6d13cfd9`` (top).

2 Runs
======

Each level was checked with the command below, and ``make spares`` and
``make check_spares`` were run on the same copies. Every run used four
threads. One check takes about 1 s and 0.2 GB, and ``make check_spares``
took 10.5 s.

::

   openroad -no_init -threads 4 -python -exit measure/spare_reach.py \
     --db build/r21/part_3_place_spares.odb --groups flow/common/spare_group.txt \
     --level dwe_part --limit 150 --out build/r21/part.txt --list build/r21/part.csv

The figures of both levels are in the following table.

==============================  ======================  ======================
Figure                          dwe_part                dwe_top
==============================  ======================  ======================
Logic cells                     16,636                  14,664
Spare groups, complete          51                      44
Spare groups, incomplete        0                       0
Spare cells without ties        459 (2.76%)             396 (2.70%)
Spare cells with ties           510 (3.07%)             440 (3.00%)
Reach, median                   73.3 um                 78.2 um
Reach, 99th percentile          127.2 um                129.8 um
Worst reach                     332.6 um                138.8 um
Cells beyond 150 um             116                     0
Verdict                         FAIL                    pass
==============================  ======================  ======================

The top's worst cell is ``u_output.east_data\[30\]$_DFF_PN0_`` at (3258.48,
633.15), 138.8 um from ``spare_025``. The partition's report ends as follows.

::

   Worst reach (um)                       332.6  output3106 at (1057.44, 591.57) to spare_035
   Cells beyond the limit                   116
   FAIL  116 logic cells beyond 150 um, worst 332.6 um (output3106)
   spare reach dwe_part: FAIL

``make spares``, pointed at the two copies with ``MEASURE_PART_ODB`` and
``MEASURE_TOP_ODB``, printed ``spares: FAIL`` for the same reason.

3 Partition's far cells
=======================

The 116 cells beyond the limit are 81 ``output*`` and 35 ``input*`` buffers,
the port buffers of the outer edge's 116 chain signals, at x = 1045.9 to
1057.4 um in the corridor. ``flow/dwe_part/place.tcl`` inserts them with
``buffer_ports`` after ``flow/common/spares.tcl`` has placed the groups, so the
lattice never saw them, and the nearest group stands west of the SRAM column.

A scratch session removed every spare cell and tie net from a copy of the
partition and ran ``flow/common/spares.tcl`` again on the placed cells, port
buffers included (``build/r21/respare.tcl``, not committed). It placed 43
groups, and the check then passed with a worst reach of 130.1 um. These groups
were not legalized, and their flops joined ``reset_tree_0_net2839``, one leaf
net of the partition's reset tree, because the script takes the reset net that
drives most clears. Placing the groups after ``buffer_ports`` therefore also
needs the spare flops joined to the reset tree in another way. No flow script
was changed.

4 Bad inputs
============

Every bad input in the following table made the check exit with status 1 and
print the FAIL lines shown, except a file that is not a database, on which
``read_db`` aborts the session (status 134, no report). The copies without
cells were written by ``measure/spare_remove.py``. One scratch session wrote a
copy of the top with the three edits of the rows marked "edited", and another
a copy of the top without any spare cell.

===============================================  ===========================================================
Input                                            FAIL lines
===============================================  ===========================================================
partition without ``spare_006``                  ``395 logic cells beyond 150 um`` (116 before)
top without ``spare_023``                        ``470 logic cells beyond 150 um, worst 237.1 um``
partition without ``spare_020_flop``             ``spare_020 incomplete: no flop``
top without ``spare_010_inv``                    ``spare_010 incomplete: no inv`` and 19 cells beyond
edited, ``spare_003_nand`` renamed               ``spare name does not parse: spare_3_nand`` and
                                                 ``spare_003 incomplete: no nand``
edited, ``spare_004_nor`` as ``sg13g2_nor2_2``   ``spare_004 incomplete: nor is sg13g2_nor2_2``
edited, ``spare_005_xnor_a/A`` disconnected      ``spare_005 incomplete: xnor_a/A on no net``
top without any spare cell                       ``no spare groups``
database file missing                            ``cannot read build/r21/missing.odb``
group file with a role and no master             ``bad_group.txt:2: not a new role and master: mux``
partition's floorplan of run ``r20-release``     ``15097 logic cells not placed, first _3099_``,
                                                 ``no placed logic cells`` and ``no spare groups``
===============================================  ===========================================================

``make check_spares`` runs the check on both placed databases and then on two
copies of each, one without the group that is nearest to the most cells and one
without the last cell of the list (a tie cell). It fails unless the first copy
fails with more cells beyond the limit and the second with its group
incomplete. On the two development placements it printed the following lines.

::

   check_spares: dwe_part placed: FAIL
   FAIL  116 logic cells beyond 150 um, worst 332.6 um (output3106)
   check_spares: dwe_part without spare_006: failed as it must (116 cells beyond the limit, then 395)
   check_spares: dwe_part without spare_050_tie: failed as it must (spare_050 incomplete)
   check_spares: dwe_top placed: pass
   check_spares: dwe_top without spare_023: failed as it must (0 cells beyond the limit, then 470)
   check_spares: dwe_top without spare_043_tie: failed as it must (spare_043 incomplete)
   check_spares: FAIL

``make check_spares`` was then run from an empty build folder of this branch,
so it built both levels through placement first (2 min 20 s in all). The
partition's database was the same byte for byte as the development one. The
top's differed in its bytes but gave the same report and spare list, and the
target printed the same lines.

With ``SPARE_LIMIT_UM=100000`` every cell is in reach, so the copies without a
group pass the check, and ``make check_spares`` printed
``dwe_part without spare_006: the check passed, FAIL`` (and the same for the
top) and failed.

5 Pictures
==========

The routed top's picture (``flow/dwe_top/final_image.py``) and the
partition's picture (``flow/common/layout_image.py``) mark each spare group
with a pink square at its centre. No final database with spare groups exists
yet, so both were drawn from scratch copies of the final databases of run
``r20-release`` with groups added by ``flow/common/spares.tcl`` and not
legalized (45 in the partition, 52 in the top), and from the partition's
development placement. The pictures were looked at and not committed.

6 Not run
=========

``make check`` and ``make signoff`` were not run as a whole, and the check
has not yet read a final database with spare groups. The partition's placement fails
the check until its groups are placed after the port buffers (section 3), and
``make check`` fails with it.
