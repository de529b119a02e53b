..
   ===========================================================================
   interface.rst: ports, registers, packets and chain formats
   ===========================================================================

====================================
Alfreton-DWE interface specification
====================================

Alfreton-DWE reads an 8-bit source plane over an AXI4 read port, resamples it
through a mesh of source coordinates with a separable Catmull-Rom bicubic
filter, and writes the output plane over an AXI4 write port in tiles of 16 x 16
samples. It is programmed and started through packets on a 32-bit AXI4-Stream
command input and reports through packets on a 32-bit AXI4-Stream status
output. All ports are synchronous to ``clk`` (117.5 MHz) except ``rst_n``.
The top level ``dwe_top`` contains four copies of the hardened partition
``dwe_part``.

1 Top-level ports
=================

The ports of ``dwe_top`` are listed in the following table. Direction is seen
from the design.

=========================  =====  ==========================================================
Port                       Dir    Function
=========================  =====  ==========================================================
``clk``                    in     core clock, 8.51 ns in functional mode, 40 ns in scan shift
``rst_n``                  in     reset, active low, asynchronous assertion (section 7)
``cmd_tdata[31:0]``        in     command stream data
``cmd_tvalid``             in     command stream valid
``cmd_tready``             out    command stream ready
``cmd_tlast``              in     last word of a command packet
``sts_tdata[31:0]``        out    status stream data
``sts_tvalid``             out    status stream valid
``sts_tready``             in     status stream ready
``sts_tlast``              out    last word of a status packet
``axi_araddr[31:0]``       out    read address
``axi_arlen[7:0]``         out    read burst length minus one (0 to 7)
``axi_arvalid``            out    read address valid
``axi_arready``            in     read address ready
``axi_rdata[63:0]``        in     read data
``axi_rresp[1:0]``         in     read response
``axi_rlast``              in     last read beat (not used, see section 1.1)
``axi_rvalid``             in     read data valid
``axi_rready``             out    read data ready, driven from a register (section 1.2)
``axi_awaddr[31:0]``       out    write address
``axi_awlen[7:0]``         out    write burst length minus one (always 1)
``axi_awvalid``            out    write address valid
``axi_awready``            in     write address ready
``axi_wdata[63:0]``        out    write data
``axi_wlast``              out    last write beat
``axi_wvalid``             out    write data valid
``axi_wready``             in     write data ready
``axi_bresp[1:0]``         in     write response
``axi_bvalid``             in     write response valid
``axi_bready``             out    write response ready
``scan_en``                in     scan shift enable, 0 in functional mode
``scan_in[7:0]``           in     scan chain inputs
``scan_out[7:0]``          out    scan chain outputs
=========================  =====  ==========================================================

1.1 Fixed AXI4 fields
---------------------

The AXI4 fields that never change are not brought out as ports. The integration
ties them at the NoC port to the values in the following table.

==============================  =====================================
Field                           Value
==============================  =====================================
``ARID``, ``AWID``              0 (one ID, responses in order)
``ARSIZE``, ``AWSIZE``          3 (8 bytes a beat)
``ARBURST``, ``AWBURST``        1 (INCR)
``WSTRB``                       all ones
``ARLOCK``, ``AWLOCK``          0
``ARCACHE``, ``AWCACHE``        0
``ARPROT``, ``AWPROT``          0
==============================  =====================================

Read addresses are multiples of 8 bytes, so ``axi_araddr[2:0]`` is always 0.
Write addresses are multiples of 16 bytes, so ``axi_awaddr[3:0]`` is always 0.
``axi_arlen[7:3]`` is always 0 and ``axi_awlen`` is always 1. The design counts
the beats of each read burst from its own ``axi_arlen`` and does not read
``axi_rlast``.

1.2 Read data channel
---------------------

Every read beat is captured in a register at the pins before it is used, and
``axi_rready`` is driven from a register, so it never depends on
``axi_rvalid`` in the same cycle. A beat that arrives while the design cannot
take it is held in a second register, and ``axi_rready`` stays low until that
register has drained, so no beat is lost. Out of reset ``axi_rready``
is high except while that second register holds a beat, which happens only
while a box's descriptor flits take the fill chain. ``axi_rready`` is then low
for at most two cycles, starting within four cycles of the handshake of that
box's last beat. The port register adds one cycle between the handshake of a
beat and its use. The read latency bound of section 8.3 is
counted at the pins, and the design's read queue covers that cycle within it.

2 Partition ports
=================

The partition ``dwe_part`` is instantiated four times, as ``u_part_w1``,
``u_part_w0``, ``u_part_e0`` and ``u_part_e1`` from west to east. The copies
``u_part_w0`` and ``u_part_e0`` are the inner copies of their side and take
their chain inputs from the top. The outer copies take them from the inner copy
of their side. The ports are listed in the following table.

===============================  =====  ==============================================================
Port                             Dir    Function
===============================  =====  ==============================================================
``clk``                          in     core clock (one tap of the clock tree)
``rst_n``                        in     reset from the top's distribution register, active low
``position``                     in     0 for the inner copy, 1 for the outer copy, tied in the top
``inner_fill[79:0]``             in     fill chain from the center (section 5)
``outer_fill[79:0]``             out    fill chain to the outer copy
``inner_res_data[31:0]``         out    result chain toward the center (section 6)
``inner_res_valid``              out    result word valid
``inner_res_last``               out    last word of a tile
``inner_res_source``             out    ``position`` of the copy that made the word
``inner_res_credit``             in     one pulse for each word that the receiver drained
``outer_res_data[31:0]``         in     result chain from the outer copy
``outer_res_valid``              in     result word valid
``outer_res_last``               in     last word of a tile
``outer_res_source``             in     source of the word
``outer_res_credit``             out    one pulse for each word from the outer copy drained here
``scan_en``                      in     scan shift enable
``scan_in[3:0]``                 in     scan chain inputs
``scan_out[3:0]``                out    scan chain outputs
===============================  =====  ==============================================================

Every chain port is connected to a register inside the partition with no logic
between the register and the pin. The outer copy's ``outer_fill`` and
``outer_res_credit`` outputs are left open in the top, and its ``outer_res_*``
inputs are tied to 0.

3 Registers
===========

Registers are written by register-write packets (section 4.2). A frame start
copies every register into a working set, which the walker, the scheduler and
the output stage use until that frame is done. A register written during a
frame therefore acts only from the next frame start. Registers cannot be read.
The registers are listed in the following table.

=====  ===============  =======  ==========  =========================================================
Index  Name             Bits     Reset       Function and rule checked at frame start
=====  ===============  =======  ==========  =========================================================
0      ``SRC_BASE``     31:0     0           byte address of source sample (0, 0), multiple of 8
1      ``SRC_STRIDE``   15:0     0           bytes from one source row to the next, multiple of 8, not 0
2      ``SRC_SIZE``     31:0     0           [15:0] width, [31:16] height in samples, each 1 to 4096
3      ``DST_BASE``     31:0     0           byte address of output sample (0, 0), multiple of 16
4      ``DST_STRIDE``   15:0     0           bytes from one output row to the next, multiple of 16, not 0,
                                             at least the ``OUT_SIZE`` width (from release 1.3.1)
5      ``OUT_SIZE``     31:0     0           [15:0] width, [31:16] height, multiples of 16, width 16 to
                                             1280, height 16 to 4096
6      ``PART_ENABLE``  3:0      ``4'hF``    bit p enables partition p (0 ``u_part_w1``, 1 ``u_part_w0``,
                                             2 ``u_part_e0``, 3 ``u_part_e1``), not 0
7      ``MESH_FORMAT``  0        0           bit 0 set: mesh points are signed (section 4.3), no rule
=====  ===============  =======  ==========  =========================================================

Bits above the stated width are ignored on a write. A frame start that breaks a
rule is refused (section 4.5). Neither plane may run past the top of the 32-bit
address space, and the design does not check this. ``MESH_FORMAT`` exists
from release 1.2 on, and earlier releases answer a write to index 7 with
error 3.

From release 1.3.1 on, ``DST_STRIDE`` must also be at least the ``OUT_SIZE``
width, both in bytes (one output sample is one byte), so that the rows of a
frame do not overlap and the frame stays within the height x ``DST_STRIDE``
bytes from ``DST_BASE`` that were set aside for it. The rule is judged at each
frame start from the registers as they are then, so it holds in either write
order and for a frame start accepted two cycles after the value word of either
write, the earliest that it can be accepted. It is judged only while
``OUT_SIZE`` meets its own rule, so an ``OUT_SIZE`` that breaks its rule (in
width or in height) sets bit 5 alone. A frame start that breaks the stride
rule is refused with error 6, with bit 4 set in the detail beside the bits of
any other broken rule (section 4.5).

Release 1.3.1 adds the rule in the metal layers of release 1.3, and from
release 1.4 on it is part of the base layers. Releases up to 1.3 accept a
frame whose ``DST_STRIDE`` is shorter than its width. Its rows then overlap,
and its last row is written up to (width - stride) bytes beyond the height x
stride bytes from ``DST_BASE``.

4 Command and status packets
============================

4.1 Command packets
-------------------

A command packet is a run of 32-bit words ending with ``cmd_tlast``. Its first
word is a header whose bits [31:24] give the type. Header bits that the
following table does not name are ignored.

========  ===================  ======================================  ==========================
Type      Packet               Header [23:0]                           Words after the header
========  ===================  ======================================  ==========================
``0x01``  register write       [7:0] register index                    exactly 1, the value
``0x02``  mesh row             unused                                  exactly ``OUT_SIZE`` width
                                                                       / 16 + 1 mesh points
``0x03``  frame start          unused                                  none
========  ===================  ======================================  ==========================

``cmd_tready`` is 0 in the cycle after the last word of every packet is
accepted.

4.2 Register write
------------------

The value is written into the register in the cycle after it is accepted. A
register index above 7 is reported as error 3 and writes nothing.

4.3 Mesh rows and mesh points
-----------------------------

A frame of ``OUT_SIZE`` width *W* and height *H* needs *H* / 16 + 1 mesh rows of
*W* / 16 + 1 points, sent after its frame start in order from row 0 (top). Mesh
point (*m*, *n*) is the source position of output sample (16 *m*, 16 *n*). A
point word holds the source position in 12.4 fixed point, with x in bits [15:0]
and y in bits [31:16]. Bit 0 of ``MESH_FORMAT`` in the working set selects how
each coordinate is read, as the following table shows.

=====  ==========================  ====================  ======================
Bit 0  Reading                     Range                 Coordinate 0xFFD0
=====  ==========================  ====================  ======================
0      unsigned 12.4               0 to 4095.9375        4093
1      signed 12.4, two's          -2048 to 2047.9375    -3
       complement
=====  ==========================  ====================  ======================

Every point is clamped to the source plane before it is used (section 8.2).
Bit 15 of a coordinate is its sign in signed mode, so no point can lie at 2048
or beyond. On a plane wider or taller than 2,048 samples, a word meant as such a
position (0x8000 to 0xFFFF) is read as negative and clamps to 0 on its axis,
which is the near edge rather than the far one. A mesh that must place points
beyond 2047.9375 is written in unsigned mode.

The decoder stores three mesh rows at a time. It holds ``cmd_tready`` low on
the header of mesh row *n* until tile row *n* - 3 has been read by the walker,
so the command stream can be sent without any other pacing.

4.4 Frame start
---------------

A frame start that passes every rule of section 3 while no frame is running
starts a frame at once. One that arrives while a frame is running and all of
that frame's mesh rows have arrived is held (``cmd_tready`` low) until the
frame-done packet of the running frame has been sent, and then starts. One that
arrives while a frame is running and mesh rows are still missing is refused
with error 5, because holding it would stop the rows that the running frame
needs.

4.5 Errors
----------

Every fault in the command stream is reported by an error packet and changes
nothing else, except as the following table states. A packet with more than
one fault reports the lowest code. Detail is the value in bits [15:0] of the
error packet.

====  =========================  ================================================  ===========================================
Code  Case                       Outcome                                           Detail
====  =========================  ================================================  ===========================================
1     unknown packet type        packet consumed up to ``cmd_tlast``, dropped      header bits [31:16]
2     wrong packet length        register write or frame start consumed up to      header bits [31:16]
                                 ``cmd_tlast`` and dropped
3     register index above 7     nothing written                                   register index
4     mesh row with no frame     packet consumed and dropped                       number of rows received in the frame, or
      running, or beyond the                                                       in the last frame while none runs (0 after
      frame's last row                                                             reset)
5     frame start while rows     frame start dropped, running frame goes on        number of rows received in the frame
      are missing
6     frame start breaks a rule  frame start dropped                               bit k set where register k breaks its rule;
                                                                                   bit 4 also where ``DST_STRIDE`` is below
                                                                                   the ``OUT_SIZE`` width (section 3), from
                                                                                   release 1.3.1 on
7     mesh row of wrong length   the row is counted as received, missing points    number of points received, saturating at
                                 keep earlier contents and extra points are        255
                                 dropped. The frame goes on.
====  =========================  ================================================  ===========================================

Releases up to 1.3 accept a frame start whose ``DST_STRIDE`` is below the
``OUT_SIZE`` width, and then write beyond the frame's buffer (section 3).
Release 1.3.1 (a metal fix) and every release from 1.4 on refuse it with
error 6 and bit 4.

A read response other than OKAY does not stop a frame. The beat is used as
data and counted. A write response other than OKAY is counted. Both counts are
reported in the frame-done packet.

4.6 Status packets
------------------

The design sends two kinds of status packet, listed in the following table.
Packets leave in the order of the events that cause them and are never
interleaved. The event of an error packet is the acceptance of the last word
of its command packet, and that of a frame-done packet is the frame's last
write response. Where that word is accepted no later than the cycle after that
response, the error packet goes first. While a status packet waits or is being
sent, the decoder accepts no command word with ``cmd_tlast`` set.

==========  =====  =====================================================================
Packet      Word   Content
==========  =====  =====================================================================
frame done  0      [31:24] ``0x81``, [23:16] 0, [15:0] frame number (0 for the first
                   frame after reset)
            1      [15:0] tiles written, [31:16] tiles whose source box was cut (section 8.2)
            2      [7:0] write responses other than OKAY, [15:8] read beats other than
                   OKAY, both saturating at 255, [31:16] 0, ``sts_tlast`` set
error       0      [31:24] ``0x82``, [23:16] code, [15:0] detail, ``sts_tlast`` set
==========  =====  =====================================================================

5 Fill chain
============

The fill chain carries fill, descriptor and configuration flits outward on each
side. A flit is 80 bits, with a 16-bit header in bits [79:64] and a 64-bit
payload in bits [63:0]. An idle cycle carries all zeros. Reset clears every
chain register, payload included. The header fields are listed in the
following table.

=======  ==============  =========================================================
Bits     Field           Meaning
=======  ==============  =========================================================
79       valid           1 for a flit
78:77    type            0 fill, 1 descriptor, 2 configuration, 3 ignored
76       copy            destination copy, 0 inner, 1 outer (compared with ``position``)
75       half            tile-buffer half (fill and descriptor)
74:69    row             row of the source box, 0 to 63 (fill)
68:66    pair            column pair (8 samples) of the source box, 0 to 7 (fill)
74       part            0 first flit, 1 second flit (descriptor)
=======  ==============  =========================================================

Every copy registers each flit at its inner edge and passes it unchanged to
its outer edge one cycle later, whatever its destination.

5.1 Fill flit
-------------

The payload is one AXI read beat, in which byte k (bits [8k+7:8k]) is the
source sample in column 8 x ``pair`` + k of the box row. The flit is written
into bank ``{row[0], 0}`` (bits [31:0]) and bank ``{row[0], 1}`` (bits [63:32])
of the given half at word address ``{half, row[5:1], pair}``.

5.2 Descriptor flits
--------------------

A tile's descriptor takes two flits, part 0 then part 1, and follows the last
fill flit of its box on the same chain. Each corner is given relative to the
box origin as unsigned 6.4 fixed point (10 bits). Corner c00 is mesh point
(*m*, *n*) of tile (*m*, *n*), c10 is (*m* + 1, *n*), c01 is (*m*, *n* + 1) and
c11 is (*m* + 1, *n* + 1). The payload fields are listed in the following table.
Other payload bits are 0.

=====  ========  ====================  ======================
Part   Bits      Part 0                Part 1
=====  ========  ====================  ======================
       9:0       c00 x                 c01 x
       15:10     0                     box width - 1
       25:16     c00 y                 c01 y
       31:26     0                     box height - 1
       41:32     c10 x                 c11 x
       57:48     c10 y                 c11 y
=====  ========  ====================  ======================

5.3 Configuration flit
----------------------

At every frame start the top sends one configuration flit to each of the four
copies before the frame's first fill flit. Payload bit 0 is the copy's bit of
``PART_ENABLE``. A disabled copy stops the clock of its filter datapath and is
given no tiles. The bit is 0 after reset.

Fill and descriptor flits are written into the tile buffer whatever the bit.
A disabled copy starts no tile. A tile whose descriptor reaches a disabled copy
is started once a configuration flit enables the copy, and only one tile may
wait in this way.

An enabled copy holds a tile from the first fill or descriptor flit of that
tile addressed to it until the tile's last result word (``last`` set,
``source`` equal to its ``position``) has left its inner edge. The sender must
give an enabled copy a configuration flit only while the copy holds no tile,
because the flit can stop the filter clock while the window reads of a tile in
progress go on, and the tile's results are then wrong or never sent. The
outcome of a configuration flit at an enabled copy that holds a tile is not
defined, and the partition's RTL reports it as a failed assertion at
``inner_fill`` in simulation. The top keeps the rule, because it sends
configuration flits only at a frame start, a frame start is accepted only while
no frame is running (section 4.4), and a frame ends only after the last write
response of its last tile (section 8.8), which follows the last result word of
every tile.

6 Result chain and credits
==========================

Each copy sends its output samples toward the center as 64 words a tile, four
samples a word. Word k holds output row k / 4 (integer division), columns
4 x (k mod 4) to 4 x (k mod 4) + 3, with the leftmost sample in bits [7:0].
``last`` marks word 63. ``source`` is the ``position`` of the copy that made the
word. An inner copy forwards the words of its outer copy unchanged and merges
them with its own. The words of each copy stay in order. While own and
forwarded words both wait, the inner copy sends them alternately, so neither
waits behind more than one word of the other. Each copy therefore gets at
least every second word of the chain while it has words waiting, however busy
the other copy is.

Every receiver (an inner copy for its outer copy, and the top for each inner
copy) has a buffer of 4 words. A sender starts with 4 credits after reset,
spends one for each word it sends, and regains one for each cycle in which
``credit`` was high at its input register. The receiver raises ``credit`` for
one cycle for each word it removes from its buffer. A sender never sends
without a credit, so a buffer never overflows. It stalls only for want of a
credit, so in every cycle in which it holds a credit and a word waits, it sends
a word.

The following table gives the timing of a partition's credits and forwarded
words in cycles of ``clk`` at its pins. The times are exact, so the credits
that a copy holds and the forwarded words that wait in it can be followed from
the pins.

=======================================  =======================================================
Event at the pins in cycle *n*           Effect
=======================================  =======================================================
``inner_res_credit`` high                the credit can carry a word at ``inner_res_*`` in cycle
                                         *n* + 3
``outer_res_valid`` high                 the word waits from cycle *n* + 3 and can leave at
                                         ``inner_res_*`` in that cycle
forwarded word at ``inner_res_*``        ``outer_res_credit`` is high in the same cycle *n*
=======================================  =======================================================

7 Reset
=======

``rst_n`` is asserted asynchronously and released synchronously. It is also
the reset of the AXI slave and of the ISP's stream logic (ARESETn), so that no
partner is left in mid-transfer. It must stay low for at least 4 cycles of
``clk``, with ``clk`` running, to cover the two-stage synchronizer and the
distribution register. Assertion clears every control register at once. Every
register of the top and of the four partitions leaves reset on the third rising
edge of ``clk`` after ``rst_n`` rises, because the synchronizer's output is
registered once more for the top and for each partition. Memory contents are
kept but never read before they are written again, except the missing points
of a short mesh row (section 4.5), which are then undefined.

While the logic behind a port is in reset the port accepts no transfer and
offers none, so ``cmd_tready``, ``sts_tvalid``, ``axi_arvalid``, ``axi_rready``,
``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are 0. In the first cycle
after release ``cmd_tready`` is 1 and a command word may be accepted.
``axi_rready`` rises one cycle later. While ``scan_en`` is 1 the distributed
reset is held inactive, so that shifting never clears a register.

8 Processing
============

8.1 Tiles
---------

The output plane of width *W* and height *H* is cut into (*W* / 16) x
(*H* / 16) tiles. Tile (*m*, *n*) covers output columns 16 *m* to 16 *m* + 15
and rows 16 *n* to 16 *n* + 15. Tiles enter processing in raster order. Each
goes to an enabled copy that has a free buffer half and a free staging slot,
searched in the fixed order w1, w0, e0, e1 starting after the copy that took
the previous tile. Tiles may finish and be written in any order.

8.2 Source box
--------------

Each mesh point is first clamped to the source plane, where *SW* and *SH* are
the ``SRC_SIZE`` width and height. The clamp takes two steps on each axis, in
this order:

1. In signed mode a negative coordinate is set to 0.
2. The coordinate is limited to 16 (*SW* - 1) for x and 16 (*SH* - 1) for y,
   read as an unsigned number.

Because the sign is handled first, a negative coordinate in signed mode never
reaches the far edge, and -1/16 (0xFFFF) clamps to 0. In unsigned mode step 1
does nothing, so a corner written as a negative number in two's complement is
read as a large position and, on a plane that does not reach it, clamped to the
right or bottom edge. The clamped points are the corners from
which the box and every sample position of the tile are formed (section 8.4).
Samples of a tile whose corner lies outside the plane are therefore placed
between the clamped corners, not at their true source positions. A mesh that
must keep its true geometry up to the edge of the plane holds every point
inside the plane.

Let xmin and xmax be the integer parts (x >> 4) of the smallest and largest x
of the tile's four clamped corners, and ymin and ymax likewise. The box is::

    x0 = max(xmin - 1, 0) rounded down to a multiple of 8
    x1 = min(xmax + 2, SW - 1)
    y0 = max(ymin - 1, 0)
    y1 = min(ymax + 2, SH - 1)
    width  = min(x1 - x0 + 1, 64)
    height = min(y1 - y0 + 1, 64)

A box wider or taller than 64 is cut to 64 from its origin, and the frame-done
packet counts the tile. Each corner is sent relative to the origin,
``(x - 16 x0)`` and ``(y - 16 y0)``, saturated to 1023 (63.9375). In a box that
was not cut the value never saturates.

8.3 Source reads
----------------

For each box row y from y0 to y0 + height - 1 in order, the scheduler reads
ceil(width / 8) beats starting at byte address ``SRC_BASE + y x SRC_STRIDE +
x0``. The read is one INCR burst, or two where it would cross a 4 KB boundary,
split at the boundary. Up to 64 bursts are outstanding on the one read ID. With
a read latency of up to 64 cycles from the address handshake to the first data
beat at the pins, and one beat a cycle after it, the bursts in flight then
never hold the read port below 95% of one beat a cycle, for every box shape
that section 8.2 allows and for any mix of them. The engine's rate then
depends on box size alone (Alfreton-DWE specification, sections 4.3 and 4.5).

8.4 Sample positions
--------------------

Output sample (i, j) of a tile, with column i and row j from 0 to 15, is at box
position (X, Y) with 12 fraction bits::

    X = (16 - i)(16 - j) c00x + i (16 - j) c10x + (16 - i) j c01x + i j c11x
    Y = (16 - i)(16 - j) c00y + i (16 - j) c10y + (16 - i) j c01y + i j c11y

The integer parts are xi = X >> 12 and yi = Y >> 12, and the fractions used for
the weights are u = (X >> 4) mod 256 and v = (Y >> 4) mod 256. The window
columns are xi - 1, xi, xi + 1 and xi + 2, each clamped to [0, width - 1], and
the rows are yi - 1 to yi + 2, each clamped to [0, height - 1]. A clamped tap
therefore reads the nearest sample of the box, which at the plane's edges is
the nearest edge sample.

8.5 Catmull-Rom weights
-----------------------

With C = ``COEF_BITS`` (12 by default, 8 to 12 accepted), S = 2^(C - 2) and a
fraction t from 0 to 255, the weights are signed C-bit integers::

    n0 = -t^3 + 512 t^2 - 65536 t
    n2 = -3 t^3 + 1024 t^2 + 65536 t
    n3 = t^3 - 256 t^2
    Wk = floor((nk x S + 2^24) / 2^25)      for k = 0, 2, 3
    W1 = S - W0 - W2 - W3

The four weights always add up to S. Wx are the weights of u, and Wy those of v.

8.6 Filter
----------

With p[r][k] the sample in window row r and column k::

    h[r] = (sum over k of Wx[k] x p[r][k] + 2^(C - 5)) >> (C - 4)
    s    = (sum over r of Wy[r] x h[r] + 2^(C - 1)) >> C
    out  = min(max(s, 0), 255)

Shifts are arithmetic, so they round toward minus infinity.

8.7 Output writes
-----------------

A finished tile is written as 16 bursts of two beats, one for each tile row r,
in row order, to byte address ``DST_BASE + (16 n + r) x DST_STRIDE + 16 m``.
Beat 0 carries words 4 r (bits [31:0]) and 4 r + 1 (bits [63:32]), and beat 1
carries words 4 r + 2 and 4 r + 3. Write data may be offered before its
address is accepted.

8.8 Frame done
--------------

When the last write response of the frame's last tile has arrived, the
frame-done packet is sent and the design is idle.

9 Shared resources
==================

The following table gives the outcome wherever two requests can meet on one
address or resource.

===============================  ========================================================================
Resource                         Outcome
===============================  ========================================================================
tile-buffer bank, ports A and B  Port A writes fills, port B reads windows. A half is given a new tile
                                 only after the last result word of its previous tile has reached the
                                 output stage, which follows its last read. The first read of a tile
                                 comes at least two cycles after its second descriptor flit is
                                 registered, which follows its last fill write. One address is never
                                 written and read in one cycle.
buffer half                      Each copy uses its halves alternately, starting with half 0 after
                                 reset. At most two tiles are in a copy at once.
staging slot                     Slot = 2 p + half of the tile, 64 words. Result words are written only
                                 into a slot that is not being read. A slot is read only once all 64
                                 words are in, and is freed by its 16th write response.
staging SRAM, ports A and B      Port A writes result words, port B reads write data, never at one
                                 address in one cycle.
result chains into the top       The east and west receive buffers share one write port. When both hold
                                 a word, the side that did not write last goes first. Order between
                                 sides is free.
result chain in an inner copy    Own and forwarded words alternate while both wait, and each copy's
                                 words keep their order (section 6).
credits                          A sender with no credit waits, and one that holds a credit sends any
                                 word that waits. Credit timing at the pins is given in section 6.
filter clock of a copy           A configuration flit reaches an enabled copy only while the copy holds
                                 no tile (section 5.3).
mesh SRAM, ports A and B         Row n is written into slot n mod 3 only after tile row n - 3 has been
                                 read. The walker reads tile row t only once rows t and t + 1 are in.
AXI write channels               Write data may lead or follow its address. Responses return in order.
===============================  ========================================================================
