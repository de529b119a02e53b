..
   ===========================================================================
   r10-first-pass.rst: first full pass of both levels to GDS
   ===========================================================================

============================================
r10-first-pass: both levels routed to GDS
============================================

Both levels were taken from placement through the clock tree, global and
detailed routing and the final stage to GDS, and each had a whole sign-off run
(``signoff run signoff/NAME.toml``). The partition ran first and wrote its
views (LEF, netlist, one nominal SPEF, Liberty for slow, typical and fast, each
in a session of its own, and GDS). The top then ran on those views. The flow's
figures are in the following table.

=============================  ==================  ==================
Figure                         dwe_part            dwe_top
=============================  ==================  ==================
setup at global route (slow)   +0.04 ns            +0.101 ns
hold at global route (fast)    met                 +0.114 ns
global-route overflow          0                   0
detailed-route violations      0                   0
antenna nets after routing     28                  10 (sign-off)
setup, sign-off (slow)         +0.229 ns           -0.869 ns, 26 endpoints
hold, sign-off (fast)          -0.094 ns, 4        met
DRC and LVS, sign-off          clean               see the table below
cells, final                   20,133              see ``signoff/pending``
=============================  ==================  ==================

The partition's whole run with ``--record`` passes 26 checks and is open only
on the antenna rule and on four hold paths from the static ``position`` input.
Its figures are recorded in ``runs/signoff.csv``. Its grid and IR check first
failed because cells added after the grid had no supply pins tied, and
``global_connect`` was added to the final stage. The IR drop is then 0.136%.
The top's run misses setup on the path from ``axi_rvalid`` into the west fill
registers, which fans out to about 160 registers, slew and capacitance on a few
pins, 10 antenna nets, supply pins of the H-tree buffers that are on no net,
and the supply of ``u_part_w1``.

The top's whole run was stopped about 40 minutes after it started, before the
kit's DRC deck had finished, so the top's DRC has no result from this run. Its
LVS compared every pin of the partitions and SRAMs and found the supply opens
of the grid check.

The project's own measurements on the routed netlists and extracted SPEF
(``make flat_timing hop_hold clock_report hold_buffers utilization``) are in
the following table.

=====================  =========================================  ==========
Measurement            Result                                     Limit
=====================  =========================================  ==========
flat setup, slow       -0.136 ns, 2 endpoints                     0
flat hold, slow        -0.282 ns, 16 endpoints                    0
flat hold, fast        -0.040 ns, 2 endpoints                     0
every hop, hold        +0.254 ns worst (result w0 to top, fast)   0
insertion delay        3.194 ns slow, 1.359 ns fast               5.1 ns
skew                   0.961 ns slow, 0.329 ns fast               0.7 ns
tap spread             0.001 ns                                   0.1 ns
hold-buffer share      3.03% partition, 1.61% top                 10%
partition utilization  40.3% netlist, 50.4% final                 70%
=====================  =========================================  ==========

The skew at slow comes from the top's own branch, whose registers arrive at
2.72 to 3.19 ns against 2.02 to 2.49 ns inside the partitions. The top's tree
was matched to the partitions' launch time as read from the Liberty views,
which counts more than the registers' clock arrival. The per-hop figures go to
the per-hop hold report of the hand-off notes. Current density and the IR total
over both levels were not measured at the top. Its IR run first could not count
the H-tree buffers' current, because ``global_connect`` passes over dont-touch
cells. With that fixed in the final stage (partial run
``--only grid,ir,power,macros`` after it), the top's VDD and VSS are still cut
off at ``u_part_w1`` and the west end channel, so the drop is not computed. The
partition's worst current is 0.21 of the technology LEF's DC limit, on Metal1.
