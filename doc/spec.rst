..
   ===========================================================================
   spec.rst: design, floorplan, clocking and budgets
   ===========================================================================

==========================
Alfreton-DWE specification
==========================

Alfreton-DWE is a tiled fisheye dewarp engine for an automotive surround-view
SoC. It reads an 8-bit source plane over AXI4, resamples it through a mesh of
source coordinates with a separable Catmull-Rom bicubic filter, and writes the
corrected plane back over AXI4 in tiles of 16 x 16 samples. It is built in IHP
SG13G2 at 117.5 MHz (8.51 ns) as a strip of about 5:1, with a top level and its
two SRAMs at the center and four copies of one hardened partition, two on each
side. The engine produces 2 output samples a cycle (235 Msamples/s).

The ports, the registers, the packet and chain formats and the filter
arithmetic are given in the Alfreton-DWE interface specification. Figures
marked "first estimate" come from hand calculation, and a measured figure that
replaces one names the run that produced it. Kit figures are taken from the
SG13G2 LEF and Liberty files.

1 Levels and names
==================

The names in the following table are fixed and are used by the RTL, the
constraints, the flow and the sign-off configurations.

=============================  ==================================================================
Item                           Name
=============================  ==================================================================
Top level                      ``dwe_top``, configured in ``signoff/dwe_top.toml``
Partition                      ``dwe_part``, configured in ``signoff/dwe_part.toml``
Partition instances            ``u_part_w1``, ``u_part_w0``, ``u_part_e0``, ``u_part_e1``, west to
                               east (0 is the inner copy of a side, 1 the outer)
Clock                          ``clk``, port and SDC clock at both levels
Reset                          ``rst_n``, active low
Modes                          ``func`` and ``shift`` (section 10)
Sizing parameter               ``COEF_BITS`` (section 11)
=============================  ==================================================================

There is one clock domain, and both ports of every SRAM run on ``clk``. The
only asynchronous input is ``rst_n``. It is synchronized once in the top and
reaches each partition through a distribution register of its own in the top.
Reset behavior is given in section 7 of the Alfreton-DWE interface
specification.

2 Units and data flow
=====================

2.1 Top level
-------------

The top contains the units in the following table. The cell count is a first
estimate.

=====================  ===================================================================
Unit                   Function
=====================  ===================================================================
Command decoder        Parses register writes, mesh rows and frame starts from the command
                       stream and sends frame-done and error packets on the status stream.
                       Copies the registers into a working set at each frame start.
Mesh walker            Keeps three mesh rows of up to 81 points in the mesh SRAM (2P 256x32,
                       243 words used). For each tile it reads the four corner points and
                       forms the clamped and aligned source box.
Prefetch scheduler     Assigns tiles to partitions, issues one read burst for each box row
                       (up to 8 beats, split at 4 KB), keeps up to 64 bursts outstanding on
                       one ARID and steers the returning beats into the east or west DMA
                       output register. The two descriptor flits of a tile follow its last
                       fill flit.
AXI read port          Registers every read beat at the pins, with a skid register that
                       holds a beat arriving while the scheduler stalls.
Output stage           Receives result words from both inward chains, writes them into the
                       staging SRAM (2P 512x32, 8 slots of 64 words) and writes each
                       finished tile as 16 two-beat bursts. Frees the slot on its 16th
                       write response and the buffer half on the tile's last result word.
Total                  about 14,000 cells (first estimate)
=====================  ===================================================================

2.2 Partition
-------------

The partition contains the units in the following table. It is hardened once
and placed four times.

=====================  ===================================================================
Unit                   Function
=====================  ===================================================================
Chain ports            A register on every chain input at the inner edge and on every chain
                       output at the outer edge, with no logic between register and pin.
                       Every fill flit is passed outward one cycle after it is registered.
Tile buffer            Four banks of 2P 512x32, one for each combination of row parity and
                       column-group parity. Each half holds a 64 x 64 box. Port A writes
                       fills, port B reads windows. A 4 x 4 window reads all four banks in
                       each of two cycles.
Coordinate stepper     Interpolates the four corners across the tile, one output position
                       every two cycles.
Weight generator       Forms the four Catmull-Rom weights for x and y, ``COEF_BITS`` wide.
Bicubic filter         Two horizontal 4-tap sums a cycle and one vertical 4-tap sum over two
                       cycles, rounded and clamped to 8 bits.
Return queue           Packs four samples a word, merges the words of the outer copy, and
                       holds the sender on per-hop credits.
Total                  about 17,000 cells (first estimate)
=====================  ===================================================================

2.3 Data flow
-------------

A frame starts with a frame-start packet followed by the mesh rows. The walker
forms one source box for each tile in raster order, and the scheduler gives the
tile to a partition that has a free buffer half and a free staging slot. The box
is read row by row over AXI4 and sent outward on the fill chain of that side,
followed by the tile's two descriptor flits. The partition steps through the 256
output positions of the tile, reads a 4 x 4 window for each, filters it and
returns the samples inward, four to a word. The output stage gathers the 64
words of a tile in its staging slot and writes the tile out. Each partition
works on one tile while the next is filled into its other half.

3 Links and fill latency
========================

Each side of the top has one outward chain and one inward chain through its two
partitions. Every hop runs from a register in one level to a register in the
next, with only wire and buffers between, and takes one cycle. The signals of
one partition edge are in the following table. Their formats are given in
sections 5 and 6 of the Alfreton-DWE interface specification.

==========  ======  =========  ========================================
Chain       Width   Direction  Content
==========  ======  =========  ========================================
Fill        80      outward    fill, descriptor and configuration flits
Result      35      inward     32-bit data, valid, last, source
Credit      1       outward    one pulse for each result word drained
Total       116
==========  ======  =========  ========================================

The fill latency is counted from the top's DMA output register to the write in
the outermost bank. It is five cycles, as the following table shows, against
the bound of six on which the scheduler's buffer swap depends.

=====  ===================================================  ===============
Edge   Event                                                Level
=====  ===================================================  ===============
0      DMA output register launches the flit                top
1      input register of the inner copy captures it         inner copy
2      output register of the inner copy                    inner copy
3      input register of the outer copy                     outer copy
4      bank write register (address, data, enables)         outer copy
5      SRAM write                                           outer copy bank
=====  ===================================================  ===============

In the inner copy the bank write register follows at edge 2 and the SRAM writes
at edge 3. The first descriptor flit stands between the last fill flit of a box
and the second descriptor flit, so the last fill write of a half happens no
later than the cycle in which the second descriptor flit is registered. The
first read of the tile comes at least two cycles after that, so no read of a
half precedes its last fill write in either copy.

The result chain of a side carries 0.25 words a cycle at the design rate (two
copies at 0.125 words a cycle each). Four credits over a credit loop of about
six cycles allow about 0.7 words a cycle (first estimate).

4 Throughput
============

4.1 Design rate
---------------

A partition reads a window in two cycles, so it produces one sample every two
cycles and a tile every 512 cycles. The figures that follow from this are in
the following table.

==========================================  ==============================================
Figure                                      Value
==========================================  ==============================================
Engine rate                                 4 x 0.5 = 2 samples a cycle
Engine rate at 117.5 MHz                    235 Msamples/s
Tile rate at the design rate                one tile every 128 cycles
Four cameras, 1280 x 800, 4:2:0, 30 fps     1280 x 800 x 1.5 x 30 x 4 = 184.32 Msamples/s
Camera need at 117.5 MHz                    1.569 samples a cycle (78% of design rate)
Tile rate at the camera need                one tile every 163.2 cycles
==========================================  ==============================================

4.2 Read port
-------------

A box row is read as one burst of 8-byte beats starting at the box origin, which
is aligned down to 8 samples. For a bounding box of w x h samples the alignment
adds 3.5 samples a row on average, and the last beat of a row carries another
3.5 unused samples on average, so a box costs about h x (w / 8 + 7 / 8) read
beats. The read port moves one beat a cycle. The load for a few boxes is given
in the following table.

=====================  ==========  =================  =================
Box (samples)          Beats       Load at 2 samples  Load at camera
                                   a cycle            need
=====================  ==========  =================  =================
identity, 27 x 20      80          63%                49%
27.7 x 27.7 (768)      120         94%                74%
28 x 28 (784)          123         96%                75%
48 x 48 (2304)         330         258%               202%
=====================  ==========  =================  =================

The load at the design rate is beats x 4 / 512, and at the camera need it is
beats / 163.2. A box on the identity mesh is 27 samples wide after alignment and
20 rows tall, so it costs exactly 4 beats a row. A uniform square box meets the
camera need up to about 32.8 x 32.8 samples and the design rate up to about 28.7
x 28.7.

4.3 Condition on source boxes
-----------------------------

Each partition has only one spare buffer half, so the engine prefetches about
one tile ahead of each partition. Read time that small boxes leave idle cannot
be lent to large boxes later in the frame. The camera rate therefore holds for
frames whose source boxes average 768 samples or fewer over any 16 consecutive
tiles in raster order, not merely over the frame. The condition is on box size
alone and holds for every box shape that the box rules allow (section 4.5).

4.4 Banded frames
-----------------

A frame with 50 tile rows, of which 10 have 48 x 48 boxes and 40 have boxes of
19.6 x 19.6 samples, averages 768 samples a box. A 48 x 48 box costs 330 beats,
so the band runs read-bound at one tile every 330 cycles (0.78 samples a cycle).
A 19.6 x 19.6 box costs 65 beats, so the other rows run at the design rate, one
tile every 128 cycles. For T tiles a row the frame takes T x (10 x 330 + 40 x
128) = 8,420 T cycles for 12,800 T samples, which is 1.52 samples a cycle
against the 1.569 needed. Its reads (5,907 T beats) would fit in the 6,400 T
cycles of the design rate if read time could move between rows, which it cannot.
Any 16 consecutive tiles inside the band average 2,304 samples, so the frame
breaks the condition of section 4.3. The testbench measures such a frame
(``+test=banded``).

4.5 Read latency and read queue
-------------------------------

The engine reaches its rates with a read latency of up to 64 cycles from the
address handshake to the first data beat at the pins, and one beat a cycle
after it. Every beat is registered at the pins before the scheduler uses it, so
the scheduler sees each beat one cycle after its handshake. The read queue
below covers that cycle as well as the latency.

Each box row is read as one burst, so a box of h rows takes h bursts a tile. A
burst holds an entry of the read queue from the cycle in which the scheduler
issues it to the cycle in which its last beat leaves the port register. That is
one cycle in the address register, the latency L, one cycle in the port
register and b beats, or L + b + 2 cycles. To finish one tile every 163.2
cycles (section 4.1), the queue must hold N bursts with::

    N >= h x (L + b + 2) / 163.2

A box as the walker forms it (interface specification, section 8.2) is w
samples wide after alignment, so b = ceil(w / 8). For boxes of 768 samples, N
rises as the box gets taller and narrower. The walker cuts every box to 64
rows, so the worst shape of 768 samples is 12 x 64. The shapes in the
following table are computed at L = 64.

=============  ==========  ==========  ==============  =============
Box (w x h)    Bursts a    Beats a     Cycles a        Bursts needed
               tile        burst       burst
=============  ==========  ==========  ==============  =============
12 x 64        64          2           68              26.7
16 x 48        48          2           68              20.0
24 x 32        32          3           69              13.5
32 x 24        24          4           70              10.3
48 x 16        16          6           72              7.1
=============  ==========  ==========  ==============  =============

The condition of section 4.3 is on the average over 16 tiles, so a frame may
mix wide boxes, whose reads are bound by the read port, with narrow ones,
whose reads are bound by the queue. These times add, so the queue must keep
the port busy for every row shape on its own. With N entries, a stream of
b-beat bursts moves N x b / (L + b + 2) beats a cycle. The scheduler keeps up
to 64 bursts outstanding. A stream of one-beat rows then keeps the port 64 /
67 = 95.5% busy, and rows of two beats or more keep it fully busy.

The following bound holds for any 16 tiles whose boxes average 768 samples.
They read at most 16 x 64 = 1,024 rows, each of at least one beat. A row of b
beats holds at least 8 b - 7 samples, so the 12,288 samples allow at most
1,024 + 11,264 / 8 = 2,432 beats. One-beat rows take 67 / 64 cycles each, so
the reads take at most 2,432 + 1,024 x 3 / 64 = 2,480 cycles, and 2,512 with
the two descriptor flits of each tile, against the 2,611 cycles of 16 tiles at
the camera need. With 32 entries the 1,024 one-beat rows alone would take
2,144 cycles, and the bound would be 2,777. A box row meets a 4 KB boundary and
takes a second burst in about (b - 1) / 512 of rows, 0.2% for 2-beat rows,
which the margin of 99 cycles absorbs.

4.6 Measured throughput
-----------------------

The testbench measures throughput over a window that opens in the cycle in which
the first frame-start header is accepted (``cmd_tvalid`` and ``cmd_tready`` high
on a header of type 0x03) and closes in the first cycle in which ``sts_tvalid``
is high on a frame-done header (0x81). The figure is floor(W x H x 1000 /
cycles) for an output plane of W x H samples. The frames are 256 x 128 samples
in the identity run, 256 x 160 in the workload and banded runs and 256 x 192 in
the narrow run, and 1280 x 256 in the mixed frame. The window includes the
loading of the first mesh rows, the first fill and the drain of the last tiles,
so a short frame reads lower than the steady rate. In every throughput run the
memory model answers reads after 64 cycles and then delivers one beat a cycle.
The memory model answers each write burst two cycles after it has its address
and both beats. The narrow run reads a frame of 12 x 64 and 16 x 48 boxes
only, and then the mixed frame, in which every 16 consecutive tiles hold two
boxes of 60 x 64 and fourteen of 4 x 64 samples (704 samples on average). The
mixed figure has no sign-off goal, so the testbench itself fails the run when
it is below 1569. The figures and their goals are in the following table.

=====================================  ====================  ========  ===========================
Figure                                 Run                   Goal      Value
=====================================  ====================  ========  ===========================
``bench_peak_samples_per_kcycle``      ``+test=identity``    >= 1900   below 2000 (first estimate)
``bench_samples_per_kcycle``           ``+test=workload``    >= 1569   below 2000 (first estimate)
``bench_banded_samples_per_kcycle``    ``+test=banded``      none      below 1569 (first estimate)
``bench_narrow_samples_per_kcycle``    ``+test=narrow``      >= 1569   below 2000 (first estimate)
``mixed_samples_per_kcycle``           ``+test=narrow``      >= 1569   testbench goal
=====================================  ====================  ========  ===========================

5 Floorplan
===========

5.1 Strip
---------

The outline is a strip with the ISP to the north and the NoC to the south, whose
height is set by those neighbors. The top region stands at the center with two
partitions on each side, and the west pair is placed MY so that every copy has
its inner edge toward the center. The widths from west to east are in the
following table.

====================  ============  ==================
Element               Width (um)    Basis
====================  ============  ==================
``u_part_w1``, MY     1,100         first estimate
channel               40            at most 40 um
``u_part_w0``, MY     1,100         first estimate
channel               40            at most 40 um
top region            1,000         first estimate
channel               40            at most 40 um
``u_part_e0``         1,100         first estimate
channel               40            at most 40 um
``u_part_e1``         1,100         first estimate
Strip                 5,560         first estimate
====================  ============  ==================

The strip is 5,560 x 1,170 um (4 x 1,100 + 1,000 + 4 x 40), a ratio of 4.75 to
1 (first estimate). The outline is fixed at RTL freeze from the first
synthesized areas, and any length beyond what the partitions need at 52% goes
to the top region.

5.2 Partition
-------------

The partition is described in its own R0 view, with the inner edge to the west.
The four SRAMs stand in one column on the outer side, in R0 or MX only, because
their power pins run upright on Metal4 and must be crossed by Metal5 straps. A
2P 512x32 macro is 685.49 x 219.77 um, with every signal pin on its south edge
in R0 (kit LEF). The column from north to south is given in the following table.

==========================  ============  ==============================
Element                     Height (um)   Note
==========================  ============  ==============================
edge margin                 15.46         remainder
bank 0, R0                  219.77        pins south
pin channel                 80            capture registers of banks 0, 1
bank 1, MX                  219.77        pins north
corridor                    100           both chains cross here
bank 2, R0                  219.77        pins south
pin channel                 80            capture registers of banks 2, 3
bank 3, MX                  219.77        pins north
edge margin                 15.46         remainder
Total                       1,170
==========================  ============  ==============================

The corridor spans 535 to 635 um from the north edge and is centered on the
partition. Across the width, the logic region on the inner side is about 320 um
(stepper, weights, filter and return queue), the SRAM column 685.49 um, and the
remaining 94.5 um holds the macro halos and the routing beside the column (first
estimate). The core is 1,287,000 um2, of which the four macros take 602,600 um2,
so at most 684,400 um2 is left before halos. Utilization is measured as cell
area over core area less macros and their halos and starts at 52%, which leaves
room for at most about 356,000 um2 of cells at this outline, less the share of
the halos (first estimate).

5.3 Top region
--------------

The top region is about 1,000 um wide (first estimate). The mesh SRAM (2P
256x32, 702.83 x 136.97 um, kit LEF) stands in the north half near the command
pins and the staging SRAM (2P 512x32, 685.49 x 219.77 um) in the south half near
the AXI pins, both in R0 or MX with their pins toward the logic. This leaves 297
um beside the mesh SRAM and 315 um beside the staging SRAM for logic and
routing. The east and west DMA output registers and result input registers sit
at the region's east and west edges in the corridor band.

5.4 Pins
--------

The pin placement at both levels is given in the following table.

===========================  ===============================  ==================================================
Pins                         Place                            Layer and spacing
===========================  ===============================  ==================================================
top stream, clock, scan      north center, 89 pins            Metal2 or Metal4
top ``axi_*``                south center, 224 pins           Metal2 or Metal4
partition chains             inner and outer edge, corridor   Metal3 at two tracks (0.84 um), 116 pins in 97.4 um
partition reset and test     inner edge, outside corridor     Metal3
partition ``clk``            center, in the corridor          Metal4, under a free Metal5 track
===========================  ===============================  ==================================================

The north pins of the top are ``cmd_*``, ``sts_*``, ``clk``, ``rst_n`` and
``scan_*``. The reset and test pins of the partition are ``rst_n``,
``position`` and ``scan_*``.

There are no pins on the east or west ends of the strip. The chain pins of the
inner and outer edges stand at equal heights, so each hop is a straight Metal3
wire across a 40 um channel. The MY placement of the west pair keeps pin heights
and the center clock pin in place. Top-level nets that reach an outer copy
(reset and scan) cross the inner copy on Metal5 between its straps.

6 Clocking
==========

The clock enters at north center and is distributed by an H-tree that the
project's H-tree script builds from the floorplan by query. A TopMetal1 trunk
drops to the root buffer at the center of the corridor. TopMetal1 trunks run
east and west along the corridor to a buffer in the channel between the inner
and outer copy of each side, which is the midpoint between their taps. Metal5
branches run from there to the clock pin of each copy, where its local tree
starts. TopMetal1 prefers vertical wires, so the script draws the horizontal
trunks itself. Buffers stand only in the top region and in channels. The top's
own tree hangs from a fifth branch of the root buffer. The script delays that
branch so that the top's registers are clocked at the tap arrival plus the
middle of the partition's own register arrival range, which it reads from the
partition's slow Liberty view (``min_clock_tree_path`` and
``max_clock_tree_path``). The top's registers then arrive within the
partitions' range, not at a launch time.

The segments and the estimated insertion delay at the slow corner are in the
following table.

==============================  ==========  ============  =============================
Segment                         Layer       Length (um)   Delay (ns, first estimate)
==============================  ==========  ============  =============================
north edge to root buffer       TopMetal1   585           0.25
root to channel buffer          TopMetal1   1,660         0.35
channel buffer to each tap      Metal5      570           0.25
partition local tree                                      1.30
Insertion delay                                           2.15
==============================  ==========  ============  =============================

The channel buffers stand 1,660 um either side of the center, midway between the
taps of the inner and outer copy at 1,090 and 2,230 um from the center. The
clock targets are in the following table.

=====================================================  ===========  ===================================
Target                                                 Limit        Value
=====================================================  ===========  ===================================
insertion delay                                        5.1 ns       about 2.2 ns (first estimate)
arrival spread among the four taps                     100 ps       equal by symmetry
skew across all registers and SRAM clock pins          0.7 ns       no estimate yet
SRAM clock pin to its capture registers                0.2 ns       SRAM clock no later
chain port registers to the mean arrival of the level  0.15 ns      used in section 7.2
=====================================================  ===========  ===================================

The taps are equal by symmetry because the MY placement of the west pair leaves
each clock pin at the center of its copy. Each partition has one scan-enabled
clock gate on its filter datapath, with its test pin on ``scan_en``. The gate
is held open while the partition's ``rst_n`` is low, so that the registers
behind it are clocked during reset.

7 Timing budgets
================

7.1 SRAM read and input hold
----------------------------

The SRAM figures in the following table come from the kit Liberty files of the
2P 512x32 macro.

=====================================  ================  ================
Arc                                    Slow (1.08 V)     Fast (1.32 V)
=====================================  ================  ================
clock to ``DOUT``                      6.45 to 6.86 ns   up to 2.44 ns
hold of ``DIN`` and ``BM``             0.45 to 1.03 ns   0.08 to 0.40 ns
hold of ``ADDR``                       0.17 to 0.85 ns   up to 0.34 ns
=====================================  ================  ================

The read path closes as 6.86 ns x 1.05 + 0.19 ns setup + 0.25 ns uncertainty =
7.64 ns of 8.51 ns, which leaves 0.87 ns for the wire from ``DOUT`` to its
capture register. The capture register sits within about 100 um of the pins,
with no logic before it, so the wire takes little of that margin. The SRAM clock
pin is no later than its capture registers, so their offset adds to the margin
rather than taking from it. SRAM inputs are driven straight from registers and
padded for hold. The bit masks are tied high and carry no timing. There are 970
timed SRAM inputs in the design (43 on port A and 11 on port B of each 512x32
macro, 42 and 10 on the mesh SRAM). Hold padding on these and on about 534 hop
inputs (116 in each copy, 35 a side in the top) is expected to take 2 to 3% of
the cell area against the limit of 10% (first estimate).

7.2 Hop hold
------------

Every hop is launched and captured from different taps. The worst is the hop
from the top to an inner copy, whose clock paths part at the root buffer and
each run about 2 ns to the registers. The hold budget is built up in the
following table.

==================================================  ==========  ===================
Term                                                ns          Basis
==================================================  ==========  ===================
tap arrival spread                                  0.10        target
port register offset from mean arrival, both ends   0.30        2 x 0.15
OCV on the separate clock paths                     0.20        5% of 2 x 2 ns
hold uncertainty                                    0.05        requirement
Sum                                                 0.65
less minimum clock to output and wire               0.20        first estimate
Minimum input delay                                 -0.45       -(0.65 - 0.20)
==================================================  ==========  ===================

The clock paths of 2 ns follow from section 6 (0.35 + 0.25 + 1.3 ns on the
partition side, a matched branch on the top side) and are a first estimate. The
hop between the inner and outer copy parts at the channel buffer, with about
1.55 ns of separate clock path on each side, so it needs less. The clock to
output delay of ``sg13g2_dfrbp_1`` at the fast corner starts at 0.13 ns (kit
Liberty).

7.3 Partition port budgets
--------------------------

Port budgets are counted from the mean clock arrival at the partition's
registers. Every chain hop splits the period evenly, so each side closes its
ports without knowing its neighbor. The budgets in functional mode are in the
following table.

=======================================================  =====  ==========  ==========
Ports                                                    Dir    Max (ns)    Min (ns)
=======================================================  =====  ==========  ==========
``inner_fill``, ``inner_res_credit``, ``outer_res_*``    in     4.25        -0.45
``rst_n``                                                in     3.00        -0.45
``position``                                             in     4.25        4.25
``inner_res_*``, ``outer_fill``, ``outer_res_credit``    out    4.25        0
``scan_en``                                              in     held at 0
=======================================================  =====  ==========  ==========

4.25 ns is half of 8.51 ns, rounded down. The top's distribution registers
drive ``rst_n`` with no logic. With the minimum input
delay of -0.45 ns, every copy pads its own inputs for the worst hop. The
minimum output delay of 0 leaves all of the padding to the receiving side, so
it is done once. The top pads the inputs of its own result registers in the
same way. In shift mode the scan ports have 16 ns in and out.

The top ties ``position`` in each copy, so it never switches and has no hold
window. Its minimum input delay equals its maximum, 4.25 ns in functional mode
and 20 ns in shift mode, so that hold repair spends no cell on its cone. The
flow stops at the clock tree, global route and final stages when a hold buffer
or delay cell lies in the fan-out cone of ``position``.

``rst_n`` reaches 286 asynchronous clears and the enable of the filter clock
gate. The flow builds its tree after global placement, like the leaf levels of
a clock tree: the 287 sinks are clustered by location, eight at most, under 36
``sg13g2_buf_4``, then 5 ``sg13g2_buf_8`` and one ``sg13g2_buf_8`` root. The
removal check at the fast corner then sets the delay at the root. The reset may
leave the top 0.45 ns before the mean clock arrival, and it must reach each
clear no earlier than that register's clock plus the hold uncertainty and the
removal time. The following table gives the terms at the fast corner for the
worst clear, a register behind the filter clock gate (release run
``r15-release``).

=====================================================  ==========
Term (fast corner)                                     ns
=====================================================  ==========
latest reset register clock after the mean arrival     0.094
minimum input delay                                    0.450
hold uncertainty                                       0.050
removal time of ``sg13g2_sdfrbpq_1``                   -0.072
needed from the port to the clear                      0.521
port wire and buffer tree                              0.260
delay at the root, 5 ``sg13g2_dlygate4sd1_1``          0.410
removal slack                                          +0.150
=====================================================  ==========

The flow adds one delay cell at a time until the estimated removal slack
reaches its hold margin of 0.10 ns, so four cells would leave about 0.07 ns at
sign-off. At the slow corner the five cells take 1.13 ns and the whole path
from the port 2.0 ns. The 3.00 ns outside therefore leave a recovery slack of
2.7 ns.

``scan_en`` reaches the scan-enable pin (``SCE``) of each of the 1,643 scan
flops and the test pin (``SCE``) of the filter clock gate
(``sg13g2_slgcp_1``), and no other pin. The flow builds its tree right after
the reset tree, in the same way. The kit's Liberty limits every output to a
fanout of 8, so the 1,644 sinks need four levels of 206, 26, 4 and 1 buffers.
A leaf drives about 35 fF of ``SCE`` pins and the wire of its cluster, for
which ``sg13g2_buf_2`` keeps the slew below 0.4 ns at the slow corner. Each
level above drives eight inputs over a wider span and takes the next stronger
cell, up to ``sg13g2_buf_8``. The cells of both trees are in the following
table.

=====  =============================  =================================
Level  ``rst_n`` (287 sinks)          ``scan_en`` (1,644 sinks)
=====  =============================  =================================
0      36 ``sg13g2_buf_4``            206 ``sg13g2_buf_2``
1      5 ``sg13g2_buf_8``             26 ``sg13g2_buf_4``
2      1 ``sg13g2_buf_8`` (root)      4 ``sg13g2_buf_8``
3                                     1 ``sg13g2_buf_8`` (root)
=====  =============================  =================================

Up to release 1.2 the scan enable tree was left to fanout repair, which made it
nine levels of ``sg13g2_buf_1``. Its worst slew was 1.59 ns, and the latest
sink was reached 7.2 ns after the port at the slow corner on extracted
parasitics (release run ``r20-release``). The hold repair of the clock tree
stage frees ``scan_en`` against the functional minimum input delay of
-0.45 ns, which is stricter than the 0 of shift mode, and puts one
``sg13g2_dlygate4sd3_1`` in front of the planned tree's root. With that cell
the tree takes 2,380 um2, against 2,206 um2 for the buffers and two hold cells
of fanout repair's tree. Its worst slew is 0.37 ns, and every sink is reached
1.76 to 2.33 ns after the port (development run ``r21-scan-enable``). In
release run ``r25-release`` the tree has the same cells and one antenna
diode, its worst slew is 0.385 ns at the slow corner on the sign-off
extraction, and shift-mode setup from ``scan_en`` has 20.044 ns of slack at
slow, against 15.869 ns for fanout repair's tree in ``r20-release``. Later
repair leaves the tree alone because it meets every slew, load and fanout
limit. Shift mode times it against the 40 ns period (section 10).

The budgets hold in all four placements for the following reasons. They are
relative to each copy's own mean clock arrival, and the four taps arrive within
100 ps of one another. The worst hop sets the minimum delay, and the hop between
copies has less separate clock path. MY mirrors the west pair about a
north-south axis, which changes no path inside the copy, keeps every pin at its
height and leaves the clock pin at the center, so each hop in the west is the
same straight 40 um wire as in the east. The SRAMs of the west copies appear as
MY and R180 in the assembled strip, which keeps their Metal4 power pins upright
under the Metal5 straps. The outer copies' ``outer_res_*`` inputs are tied and
their ``outer_fill`` and ``outer_res_credit`` outputs are open, so the outer
edge of an outer copy has no path to another register.

7.4 Top port budgets
--------------------

The top's port budgets in functional mode are in the following table, counted
from the mean clock arrival at the registers.

============================  ==========  ==============================
Ports                         In and out  Reason
============================  ==========  ==============================
``cmd_*``, ``sts_*``          4.3 ns      ISP stream logic on its far side
``axi_*``                     3.4 ns      NoC port at the south edge
``scan_*``                    3.4 ns      16 ns in shift mode
============================  ==========  ==============================

The inputs of the AXI read data channel (``axi_rvalid``, ``axi_rdata``,
``axi_rresp``) go to the registers of the read port with at most a load select
before them, so their budget covers little more than the wire from the south
pins. ``axi_rlast`` is not used.

7.5 Timing exceptions
---------------------

The exceptions of both levels are in the following table, with the reason
that each is true.

==============================================  ======  =========================================================
Exception                                       Mode    Reason
==============================================  ======  =========================================================
``rst_n`` maximum delay 4.0 ns, no hold check   func    Asynchronous assertion. The pin reaches only the two
                                                        synchronizer stages, which release on ``clk``.
False path to ``u_part_*/scan_in[*]``           func    ``scan_en`` is 0 by case analysis. Every partition
                                                        chain's first flop is a scan flop whose select pin is
                                                        on ``scan_en``, so its output follows D and the
                                                        scan-data pin is never seen. The partition's timing
                                                        model keeps the ``scan_in`` arc without that condition.
                                                        The partition's floorplan check holds every scan flop's
                                                        select pin to ``scan_en``, and shift mode times the
                                                        same paths against 40 ns.
==============================================  ======  =========================================================

8 Power
=======

The partition grid is made of Metal1 rails, Metal5 horizontal straps, which
also cross the SRAMs' Metal4 power pins, and TopMetal1 vertical straps, which
are the partition's supply pins. Metal5 and TopMetal1 straps continue through
the corridor so that its rows are powered. Each TopMetal1 strap has a slot about
6 um tall where the H-tree trunk crosses it, Metal5 leaves the branch tracks
free, and the rows under a slot hold no cells. The top has the same grid in its
region and in every channel where top-level cells stand. It adds TopMetal2
straps from north to south over the whole strip, on top of the TopMetal1 straps
of both levels, fed by the SoC straps at the north and south edges. The grid
script draws these straps and their TopVia2 arrays through OpenDB because
pdngen lays TopMetal2 east to west.

The partition's core sits 3.78 um (one row) inside its die on the north and
south edges. The via stacks on the outermost rails carry the TopMetal1 straps
0.63 um past the core edge, so they end 3.15 um inside the die. Every shape of
the partition's final database, abstract and GDS must lie inside the die, which
``make check_outline`` checks.

Static IR drop is at most 3% per rail. The drops of the two levels add, so the
limit is split as 1.5% for the partition, from its TopMetal1 pins to its cells,
and 1.5% for the top, from the SoC straps to the partition pins and the top's
cells. Current density in every segment and via is held to the DC limits of the
technology LEF.

9 Scan and test
===============

Every register except the reset path is replaced by a scan flop after
synthesis. Each partition has four chains (``scan_in[3:0]``,
``scan_out[3:0]``), declared in the RTL and stitched by location. The top joins
its own registers and the sixteen partition chains into eight chains
(``scan_in[7:0]``, ``scan_out[7:0]``) of similar length. Top chain 2p + k
enters chain k of partition p at the top's ``scan_in[2p + k]`` and passes
through its chain k + 2, with p counted from 0 at ``u_part_w1``. The top's own
registers follow the partition chains, behind a lockup latch
(``sg13g2_dlhq_1``) that is transparent while the top's clock is high, and end
at ``scan_out[2p + k]``. The partitions' ``scan_in`` pins are therefore driven
as the RTL drives them. The SRAM BIST pins are tied off and the ``*_DLY`` pins
are tied to 1.

The reset synchronizer's two stages and the five reset distribution registers
are left out of the chains. The flow finds them by query, as the registers on
the path to an asynchronous clear pin, and keeps their non-scan cells. A 0
shifted into one of them would otherwise clear a whole partition when
``scan_en`` falls for the capture cycle. In test, ``rst_n`` is held high, the
reset wrapper holds the distributed reset inactive while ``scan_en`` is high,
and the shift constraints hold ``rst_n`` at 1. The scan simulation shifts
patterns of 0s and 1s through every chain at both levels, then shifts 0s, drops
``scan_en`` for one capture edge with ``rst_n`` high, and checks that no reset
net falls.

The spare cells (section 14) are placed after the chains are stitched and stay
out of them. Their flops are not scan flops, and their inputs are tied, so
they neither shift nor capture. A register that a metal-only fix builds from a
spare flop is therefore not scanned, and its faults are not covered until the
next revision of the base layers.

10 Modes
========

The two modes are in the following table. Setup is checked at the slow corner
(1.08 V, 125 C) and hold at the slow and fast corners, with 5% OCV and an
uncertainty of 0.25 ns for setup and 0.05 ns for hold.

=========  ================  ===========  =========  =========================
Mode       ``clk``           ``scan_en``  ``rst_n``  Port budgets
=========  ================  ===========  =========  =========================
``func``   8.51 ns           0            driven     sections 7.3 and 7.4
``shift``  40 ns (25 MHz)    timed        1          16 ns in and out
=========  ================  ===========  =========  =========================

In shift mode ``scan_en`` is not held by case analysis. It has the 16 ns input
budget, so its path to every scan-enable pin and clock-gate test pin is timed
at the shift period and its slew and load are checked at both levels.

11 Sizing parameter
===================

``COEF_BITS`` sets the width of the Catmull-Rom weights and so of the filter
multipliers, which take 8-bit samples by ``COEF_BITS``-bit weights in the
horizontal stage. 8 to 12 are accepted. It moves the partition's size more than
any other parameter, but not the throughput, because the filter is pipelined to
at most one multiply or one 4-input sum a stage and still accepts one window
every two cycles. The arithmetic is given in sections 8.5 and 8.6 of the
Alfreton-DWE interface specification.

The RTL default is 12, chosen at the first synthesis to come nearest the
partition's planned 17,000 cells. The following table gives the partition's
synthesized cell count (run ``r01-synth``, slow Liberty, before scan
replacement and placement repair).

=========  ======
COEF_BITS  Cells
=========  ======
10         14,663
12         16,093
=========  ======

12 RTL freeze and outline
=========================

The RTL is frozen at the first full pass of both levels to GDS (runs
``r09-part-route`` and ``r10-first-pass``). A later RTL change needs a reason
from a report, a review or a failing test, named in its commit. The outline of
each level is fixed from those runs as given in the following table.

============  ==================  ====================================================
Level         Die (um)            Set by
============  ==================  ====================================================
``dwe_part``  1063.20 x 1168.02   SRAM column 685.49 um, halo 8 um, logic region 360 um
``dwe_top``   5492.80 x 1168.02   four partitions, top region 1,000 um, 40 um channels
============  ==================  ====================================================

The strip is 4.70 to 1. The partition is wider than section 5.2 estimates for
52% utilization, because the pin channels and the corridor carry no logic (run
``r09-part-route``). Logic spread into them joined cells on both sides of a
bank, where Metal2 to Metal4 have no routing resource. Its netlist
utilization is 39% and its placed utilization 45%. Two changes to section 5.2
follow from the same run. Banks 0 and 2 take the same write data, as do banks 1
and 3, so the column from north to south is bank 0 (R0), bank 2 (MX), corridor,
bank 1 (R0), bank 3 (MX), and each pair shares one pin channel. The read-data
registers stand beside their ``DOUT`` pins, which took the SRAM read path from
+0.21 to +0.69 ns at placement.

13 Verification
===============

The partition is hardened once and placed four times, so it is judged at its
own ports, as any hardened block is. The bench that counts for it, at a
release as at every other run, is the testbench ``dwe_part_tb``, named in the
partition's design description. It drives one copy through the partition ports
of the Alfreton-DWE interface specification (section 2), stands in for the
outer copy and for the receiver toward the center, and compares every result
word with the reference model. Its checks come from that specification alone
and never look inside the design. They cover the fill chain (section 5), the
result words, the merge order and the credit timing (section 6), and the
configuration flit (section 5.3).

The top's testbench ``dwe_tb`` also runs on the partition, as an extra bench of
the partition's sign-off configuration, with the copies where they stand in
the top. It adds reset and AXI cases, but it does not count at a release,
because the top's output stage hides the order in which an inner copy merges
the two copies' words and the cycles in which a copy waits for credits.

The runs of ``dwe_part_tb`` are in the following table. Except in the last
run, the receiver withholds credits for 200 cycles in every 700. At other
times it removes a word from its buffer in each cycle with the given
probability (drain).

==============================================  ======  =====  =========================================
Run                                             Copy    Drain  Case
==============================================  ======  =====  =========================================
``+test=part_inner``                            inner   50%    five tiles with edge, cut and rotated
                                                               boxes, 576 forwarded words
``+test=part_inner +seed=2 +drain=15``          inner   15%    as above
``+test=part_outer +seed=3 +drain=25``          outer   25%    five tiles, no forwarded words
``+test=part_inner +seed=4 +enable_delay=400``  inner   50%    as the first, with the copy enabled 400
                                                               cycles after its first tile is described
``+test=part_outer +seed=5 +enable_delay=150``  outer   50%    as the third, enabled after 150 cycles
``+test=part_workload +drain=100 +holds=0``     inner   100%   eight tiles back to back, 512 forwarded
                                                               words, no holds
==============================================  ======  =====  =========================================

The last run keeps the copy busy for almost all of its 4,427 cycles (run
``r14-part-bench``), and gives the partition's power in sign-off.

14 Spare cells
==============

Both levels carry groups of spare cells, so that a fault found after tape-out
can be fixed in the metal layers alone. The cells of a group are chosen for
the fixes that this design is most likely to need, as in the following table.
A group holds nine spare cells and three tie cells, 162 um2 of cell area.

==========  ==================  ==========================================================
Role        Master              Use in a metal-only fix
==========  ==================  ==========================================================
flop        ``sg13g2_dfrbp_1``  one more register, such as a held flag or a pipeline stage
mux         ``sg13g2_mux2_1``   a new select in front of a register or an output
xnor_a      ``sg13g2_xnor2_1``  one more bit of an equality compare
xnor_b      ``sg13g2_xnor2_1``  a second compare bit, or an inversion under control
nand        ``sg13g2_nand2_1``  joins two compare bits or two conditions
nor         ``sg13g2_nor2_1``   a condition that needs both inputs low
aoi         ``sg13g2_a21oi_1``  an enable with one more AND term
oai         ``sg13g2_o21ai_1``  an enable with one more OR term
inv         ``sg13g2_inv_2``    an inverted condition, a local buffer, or a constant high
tie_a to c  ``sg13g2_tielo``    three tie cells that hold every input of the group low
==========  ==================  ==========================================================

A wider magnitude compare than two bits, or a change across a whole word, takes
one group for every bit or two, so such a fix draws on several groups within
reach.

14.1 Connections
----------------

Every input of a group, the flop's clock and clear included, is tied low
through the group's own tie cells, and every output is left open. The inputs
of each cell go to different tie cells, because the router joined two pins of
one cell on a shared tie net through a pin shape, which the extraction reads
as an open (run ``r22-spares``). The flop is therefore
held cleared, draws no clock power and is not a sink of the clock tree. A
clocked spare flop would add a sink to the tree's balancing, and at a
partition's port budgets one could be chosen as the mean-arrival register,
because sign-off takes the register nearest the mean arrival (run
``r22-spares``). A spare flop on the reset tree drew its leaves apart and cost
recovery slack in the same run. Every spare cell and tie net is held ``dont_touch`` from its
creation, so no repair resizes, buffers or removes it.

A fix that uses a spare flop makes three metal changes. Its clock pin (2.8 fF at
the typical corner) moves from the tie net to a leaf net of the clock tree
within reach whose buffer drives fewer than eight sinks, so that the leaf stays
within the kit's fanout limit of 8. A register behind the partition's filter
clock gate takes a leaf of the gated tree instead. Its clear moves to a leaf of
the reset tree that also drives fewer than eight sinks, or, for a register with
no reset, to the output of the group's inverter, which the tied-low input holds
high. Its data input and output are then joined as the fix needs. The added
clock pin moves the leaf's arrival by a few picoseconds, and the fix's own
sign-off run judges skew and hold with the new sink, as for any ECO, with the
flop listed as a new clock-tree sink.

14.2 Placement
--------------

The groups are placed at each level's placement stage, after the scan chains
are stitched, by a script that finds the logic from the placed cells and uses
no coordinates. A logic cell is every placed standard cell except fill, decap,
antenna, tie and spare cells. The script files the logic cells under a lattice
of diamonds, which tile the plane as squares do after a turn of 45 degrees,
and places one group at the logic cell nearest the centre of each diamond's
cells. The radius of a diamond is the reach less half the group's own size
(about 13 um), so the reach is counted to the farthest cell of the group, as
the check counts it. The script tries the lattice at 16 shifts and at two
radii 4 um apart, keeps the trial that needs the fewest groups, and drops a
group whose cells all lie within reach of another. Logic cells that are still
out of reach, beside a macro or at a port edge, get groups of their own, each
at the cell that brings the most others into reach.

The twelve cells of a group stand in three rows, two sites apart, on legal
sites centred on the group's site. Where those rows, and one row around them,
are free of blockages and fixed cells, the group is held there and
legalization moves the logic aside. A held group's cells lie within 22 um of
each other, centre to centre. The row of clearance keeps held groups off the
rows beside the H-tree slot, where the tree's buffers stand. A group that
does not fit, such as one in a channel beside the crossing repeaters, is left
to legalization.

The reach at placement is 140 um in the partition, which leaves 10 um of the
150 um limit for the cells that repair, the clock tree and legalization add
and move, and 128 um in the top, where legalization moved a port buffer at
the region's east edge by 16 um. After the repairs at global route the script legalizes the level,
so that every repair buffer stands where it will stay, holds every group, and
adds groups only for cells farther than 145 um from every group in the top
and 140 um in the partition, where the repair after detailed routing still
adds cells.

The scheme follows from the layout of the release 1.3 top (run
``r25-release``). Its logic lay in one band of about 1,080 x 600 um between
the two SRAMs. Outside it stood 38 buffers: the crossing drivers and
repeaters and the H-tree buffers in the two inner channels (14), the
scan-out buffers at the north pins (8), and 16 buffers that repair added at
global route, 14 of them on the crossing nets, which legalization put at the
south ends of the channels and of the top region. The top had 47 groups in
the band and 13 outside it. The band needed so many for three reasons.
A group at the cell nearest a diamond's centre left the diamond's far corners
a few microns out of reach, and 12 of the 48 groups of placement were added
for such corners. Legalization spread a group's cells over 20 to 50 um, and
two groups over 120 um, so the radius was held at 115 um. And the run at
global route planned its groups before the repair buffers were legalized,
which then moved cells by up to 436 um, so two of its groups came to stand
beside others and served no cell. The contents of a group were kept, because the one fix made so far
(release 1.3.1) used seven of the nine kinds and ran short of multiplexers,
NOR and NAND gates within reach, so a group of fewer kinds would take more
groups for the same fix.

14.3 Reach
----------

Every logic cell must have a complete group within 150 um, where the distance
is the largest Manhattan distance from the cell's centre to the centre of any
cell of the group. ``make spares`` measures it on both final databases, writes
each level's spare list (group, instance, master, location) and fails on any
cell beyond the limit or any incomplete group. The figures of release run
``r31-release`` on the final databases are in the following table.

============  ======  ===========  ===========  =====  ============  ===========
Level         Groups  Spare cells  Logic cells  Share  Median reach  Worst reach
============  ======  ===========  ===========  =====  ============  ===========
``dwe_part``  44      396          17,561       2.25%  83.1 um       135.1 um
``dwe_top``   43      387          16,252       2.38%  78.8 um       140.2 um
============  ======  ===========  ===========  =====  ============  ===========

The spare cells are counted without their tie cells, and the share is over
the logic cells. The plan aims at 1.5 to 3% at each level. In the top of run
``r28-development``, of 39 groups at global route, 30 served the band. Of the
other nine, one stood in each inner
channel beside the crossing cells and one at the north scan-out buffers. Six
served only the 15 buffers that repair at global route added to the crossing
nets, which legalization put at the south ends of the channels and of the
top region and beside the staging SRAM. The design review works a fix
through the plan (finding R18).

14.4 Groups for a metal-only fix
--------------------------------

Fewer groups leave fewer spares near any one fix. The stride fix of release
1.3.1 (29 cells) was planned again on the top of run ``r28-development`` at global
route. Within 150 um of its registers and loads it finds four complete
groups, which hold four multiplexers, four NOR gates and eight XNOR gates
against the six, six and nine that it needs. Within 175 um it is built on
seven groups, against eight within 150 um on the 1.3 top. The comparison is
in the following table, where both plans are made at global route, before
detailed routing can cover any spare output.

=======================================  ===========  =====================
Figure                                   1.3 top      ``r28-development``
=======================================  ===========  =====================
Reach of the plan                        150 um       175 um
Groups used                              8            7
Wire estimate (half perimeter)           6,537 um     8,240 um
Longest chain, register to moved load    1,031 um     1,198 um
Worst reach over the unused groups       332.7 um     350.5 um
Logic cells beyond 150 um of them        2,277        3,752
=======================================  ===========  =====================

A fix of that size on the 1.4 base therefore draws groups up to 175 um away,
and its timing must be judged with the longer chain.
