..
   ===========================================================================
   r21-worst-paths.rst: worst setup and hold paths of release 1.2
   ===========================================================================

==========================================================
r21-worst-paths: worst setup and hold paths of release 1.2
==========================================================

1 Measurement
=============

``make worst_paths`` times each level's final database again, with the
sign-off extraction of the corner and the level's functional SDC, and sets up
the timer as sign-off's timing run does: propagated clocks, on-chip
variation, recovery, removal and clock-gating checks, and the SPEF read before
and after the SDC. The derates of 0.95 and 1.05 and the uncertainties of
0.25 ns (setup) and 0.05 ns (hold) come from the SDC. The top reads the
partition's Liberty view of the corner, as its sign-off run does. Setup is
reported at the slow corner and hold at the fast corner. The path reports list
input pins, so every arc of a data path is classed as a standard cell, a wire
(a net from its driver to a load pin), an SRAM macro or a partition copy. The
summary is written to ``build/measure/worst_paths.txt``, and ``make measure``
includes the target.

This run applied it to release 1.2, that is the partition and ECO top
databases of release run ``r20-release`` and that run's sign-off folders
``dwe_part`` and ``dwe_top_eco``, where ``R`` is the run's build folder:

::

   make worst_paths MEASURE_PART_ODB=R/dwe_part/6_final.odb MEASURE_TOP_ODB=R/eco/6_final.odb \
     MEASURE_PART_SIGNOFF=R/signoff/dwe_part MEASURE_TOP_SIGNOFF=R/signoff/dwe_top_eco \
     MEASURE_PART_VIEWS=R/dwe_part/views

It took 36 s at four threads. Every worst slack equals the one in the level's
sign-off report:

::

   Level      Check  Corner  Slack (ns)  Sign-off (ns)  Difference (ps)  Worst path
   dwe_part   setup  slow       +0.1888        +0.1888             +0.0  u_weights/weights_x[4]$_DFFE_PP_ to u_filter/horizontal_product[0][79]$_DFF_P_/D
   dwe_part   hold   fast       +0.0338        +0.0338             +0.0  outer_res_data[31] to u_return.outer_data[31]$_DFF_PN0_/D
   dwe_top    setup  slow       +0.8432        +0.8432             +0.0  tile_row_max[3]$_DFFE_PN0P_ to cmd_tready
   dwe_top    hold   fast       +0.0791        +0.0791             +0.0  u_output.east_went_last$_DFFE_PN0P_ to u_staging_ram.u_sram/A_ADDR[8]

The script was seen to fail on damaged inputs, each made in a scratch copy.
The results are in the following table.

============================================  ================================================================
Damaged input                                 Result
============================================  ================================================================
partition sign-off folder without its SPEF    ``missing input file: .../parasitics/slow_1p08V_125C.spef``,
                                              make exits 2, and the session alone exits 1
a line ``clock jitter adjustment`` added to   ``FAIL cannot judge: .../paths.rpt:121: unparsed line``, exit 1
the partition's setup report
empty hold report of the partition            ``FAIL cannot judge: .../paths.rpt: the report holds no path``,
                                              exit 1
endpoint table of the top removed             ``FAIL cannot judge: .../endpoints.tsv: no such file``, exit 1
one cell delay raised by 10 ps                ``arcs add to 7.6163 ns against a data path of 7.6060 ns``,
                                              exit 1
sign-off's fast hold figure lowered by 10 ps  ``NOTE dwe_top hold fast: ... differs ... by +10.0 ps``, exit 0
============================================  ================================================================

2 Worst paths
=============

The four worst paths are compared in the following table. Latency is the
clock arrival at the launch or capture pin as timed (late launch and early
capture at setup, the reverse at hold), and skew is capture less launch. The
shares divide the data path from the launch pin to the endpoint. The wire
share counts the RC delay of the nets only, because the load of a long net
shows up in its driver's cell delay.

========================  ==============  ==============  ==============  ==============
Figure                    dwe_part setup  dwe_part hold   dwe_top setup   dwe_top hold
========================  ==============  ==============  ==============  ==============
Corner                    slow            fast            slow            fast
Slack                     +0.189 ns       +0.034 ns       +0.843 ns       +0.079 ns
Path group                clk             clk             clk             clk
Launched by               flip-flop       input port      flip-flop       flip-flop
Captured by               flip-flop       flip-flop       output port     SRAM address
Cells after launch        31              2               14              1
Buffers and delay cells   4               2               6               1
Data arrival              9.512 ns        0.749 ns        5.534 ns        1.305 ns
Data path                 7.606 ns        0.461 ns        3.126 ns        0.417 ns
Standard cells            99.3%           91.8%           97.9%           99.5%
Wires                     0.7%            7.3%            2.1%            0.5%
SRAM                      0%              0%              0%              0%
Port drive                none            0.9%            none            none
Launch latency            1.906 ns        0.738 ns        2.408 ns        0.888 ns
Capture latency           1.734 ns        0.809 ns        2.417 ns        0.975 ns
Skew                      -0.172 ns       +0.071 ns       +0.009 ns       +0.087 ns
========================  ==============  ==============  ==============  ==============

At a port the latency is that of the budget's reference register, which is
``u_return.u_own_queue.entry[3][21]`` for the partition's hold path and
``assign_destination[11]`` for the top's setup path.

3 Partition
===========

3.1 Setup
---------

The worst setup path runs from bit 4 of weight 0 (``u_weights/weights_x[4]``)
into bit 79 of ``u_filter/horizontal_product[0]``, the top bit of that
weight's 20-bit product. Both registers are clocked by the gated filter clock.
Of the 7.606 ns data path, 7.551 ns is cell delay. Three placement buffers
carry the weight bit for 0.944 ns, 27 gates of the multiplier's partial
products and carry chain follow, and a last buffer drives the capture
register, which stands at y = 854 um while the last gates of its cone stand
at y = 446 to 472 um:

::

     5    0.0528    0.3439    0.5546    2.4604 ^ u_weights/weights_x[4]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
     6    0.0448    0.1606    0.3389    2.8016 ^ place2290/X (sg13g2_buf_2)
     6    0.0415    0.2692    0.3344    3.1409 ^ u_filter/place2289/X (sg13g2_buf_1)
     4    0.0195    0.1376    0.2713    3.4181 ^ u_filter/place2288/X (sg13g2_buf_1)
     1    0.0783    0.2132    0.3578    9.4961 v u_filter/place1987/X (sg13g2_buf_2)
                    0.2148    0.0157    9.5118 v u_filter/horizontal_product[0][79]$_DFF_P_/D (sg13g2_sdfrbpq_1)

A scratch session on the same database, SPEF and SDC listed every endpoint
under +0.6 ns.
Of those 116 endpoints, 111 start at the ``position`` port (the worst at
+0.194 ns, ``u_fill.write_data[32]``), 3 are bits 77 to 79 of the same
product (+0.189, +0.315 and +0.519 ns) and 2 are hop inputs
(``outer_res_source`` +0.411 ns, ``outer_res_valid`` +0.540 ns). The
``position`` paths take the specification's hop budget of 4.25 ns (section
7.3) and then a hold pad (``hold6145``, 0.637 ns at slow) and four placement
buffers (1.211 ns) on the way from the west edge to ``u_fill.write_data[32]``,
about 350 um east and 450 um south of the port. The top ties ``position`` to
a constant in every copy.

If the partition's margin were needed, both kinds of path would have to be
worked on, because they lie within 5 ps of each other. The following would be
tried, in this order.

- ``position``: a tighter maximum input delay, or a false path from it, with
  the tie in the top as the written reason (specification, section 7.5) and a
  structural check of that tie in the top's floorplan check. The hold pad on
  it would then go too. The next limit would be the hop input
  ``outer_res_source`` at +0.411 ns.
- Filter product, sizing and placement: upsize the three buffers of the
  weight bit, or duplicate the weight register, and place the product
  register next to its cone. This is a physical change that leaves the
  netlist's function as it is.
- Filter product, useful skew: the capture clock is 0.172 ns earlier than the
  launch clock. The product register's own fan-out has +6.252 ns of setup at
  slow and its input +0.608 ns of hold at fast, so a later clock on that
  register would add to the slack. Other bits of the bank have as little as
  +0.213 ns of hold at fast, so the delay must stay off their clock pins.
- Filter product, arithmetic: the RTL multiplies two 20-bit operands (the
  weight sign-extended, the sample zero-extended) and keeps 20 bits. A 12 x 8
  product or a Booth-encoded multiplier (Yosys ``booth``) would shorten the
  carry chain. This changes the partition's netlist and so needs a full
  rebuild and sign-off of both levels.
- Pipelining is the last resort, because the filter already does one
  multiply a stage (specification, section 11).

The SRAM read is not the limit. The worst path from an SRAM, ``u_bank_3``
``B_DOUT[5]`` to ``u_window.data[101]``, has +0.641 ns. It is all macro delay
(6.910 ns clock to output) with no cell after it, and its skew is -0.389 ns.
Section 7.1 of the specification assumes that the SRAM clock is no later than
its capture registers, but here it is later, timed with on-chip variation at
slow. If that path were needed, the capture register's clock would be delayed
(its fan-out has +5.868 ns) or the SRAM's clock brought forward.

3.2 Hold
--------

The worst hold path is the hop input ``outer_res_data[31]`` into
``u_return.outer_data[31]``, at +0.034 ns at fast. It is launched at the
minimum input delay of -0.45 ns (specification, section 7.3) and passes a
delay cell and an input buffer that drives 120 fF to the register, about
680 um west of the port:

::

     1    0.0038    0.0272    0.2358    0.5281 v hold6158/X (sg13g2_dlygate4sd3_1)
     1    0.1204    0.2591    0.1871    0.7154 v input2985/X (sg13g2_buf_1)
                    0.2666    0.0332    0.7486 v u_return.outer_data[31]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)

The next endpoints are bits 19, 12 and 20 of the same bus (+0.052, +0.093 and
+0.096 ns), then the read enable of ``u_bank_3`` (+0.101 ns). If hold margin
were needed, a second delay cell on the few ``outer_res_data`` bits under
+0.1 ns would cost no setup margin, because this path has +1.824 ns of setup
at slow. The partition's hold buffers take 3.06% of its cell area against the
limit of 10%.

4 Top
=====

4.1 Setup
---------

The worst setup path ends at the output ``cmd_tready``, against the
specification's stream budget of 4.3 ns. It starts at ``tile_row_max[3]`` and
passes 14 cells of the decoder's ready logic (``dwe_top_decoder.sv``): the
addition ``tile_row_max + 2``, its compare with ``rows_received``, and the
ready terms that use ``rows_missing``. Four of the cells are buffers from
timing repair, one is the port's output buffer and one an inverter. The output
buffer drives the port's load and wire:

::

     1    0.0140    0.2067    0.1961    5.2190 ^ _11400_/Y (sg13g2_nor2_1)
     1    0.1774    0.1640    0.2634    5.4834 ^ output2102/X (sg13g2_buf_8)
                    0.1882    0.0506    5.5340 ^ cmd_tready (out)

The next endpoints are the staging SRAM read into ``u_output.staged``
(+0.909 to +0.945 ns). That path is all macro delay (6.946 ns from clock to
``B_DOUT[14]``), and its capture registers are clocked 0.199 ns before the
SRAM (0.124 ns of it given back as reconvergence pessimism).

If the top's margin were needed, ``rows_expected`` (``tile_row_max + 2``,
which changes only when the working set is loaded at a frame start) would be
registered from ``tile_row_register`` at that load, or ``rows_missing`` one
cycle early, which takes the adder or the compare out of the path. This is
an RTL change of the top, made as an ECO with a patch in ``eco/``. It gains
only 66 ps unless the staging SRAM read gains too. That path has no logic to
size or pipeline, so useful skew would be tried there. ``u_output.staged[14]``
has +7.197 ns of setup on its own fan-out, so a later clock on the
``u_output.staged`` registers would add up to about 0.2 ns.

4.2 Hold
--------

The worst hold path runs from ``u_output.east_went_last`` to address bit 8 of
the staging SRAM, at +0.079 ns at fast. One delay cell pads it against the
SRAM's hold time of 0.288 ns. The SRAM clock arrives 0.087 ns after the
launch clock, all of which is given back as reconvergence pessimism:

::

     3    0.0145    0.0499    0.1422    1.0299 ^ u_output.east_went_last$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     1    0.0164    0.0553    0.2732    1.3042 ^ hold4304/X (sg13g2_dlygate4sd3_1)
                    0.0738    0.0011    1.3052 ^ u_staging_ram.u_sram/A_ADDR[8] (RM_IHPSG13_2P_512x32_c2_bm_bist)

The next endpoints are the command stream inputs into
``u_decoder.input_word`` (+0.081 ns from ``cmd_tdata[4]``, minimum input
delay 0) and address bit 2 of the staging SRAM (+0.083 ns). If hold margin
were needed, the SRAM address and the stream inputs would take a further delay
cell at no cost in setup, because ``A_ADDR[8]`` has +7.532 ns and the path
from ``cmd_tdata[4]`` +3.003 ns of setup at slow. The top's hold
buffers take 1.11% of its cell area.

5 Not covered
=============

Only the functional mode was timed. Setup at fast, hold at slow, the typical
corner and the shift mode were not reported. The summary gives the worst path
of each path group and the worst path from or into an SRAM. The endpoint
counts under +0.6 ns, the setup and hold slack of single pins and the cell
positions quoted above came from scratch sessions on the same inputs, which
are not committed. None of the changes above was tried, and the design is as
release 1.2 shipped it.

``make signoff`` runs ``worst_paths`` with ``make -k measure``, but its
results step does not yet list ``worst_paths``, so a failure of it shows only
in the measurement log of the release run.
