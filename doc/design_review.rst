..
   ===========================================================================
   design_review.rst: faults found in the plan and their fixes
   ===========================================================================

=============
Design review
=============

The plan of Alfreton-DWE (levels, data flow, floorplan, clocking, power and
budgets, now given in the Alfreton-DWE specification) was reviewed before design
work, with the requirements and the plan as the only input. Concrete cases were
worked through it step by step and its budgets were recomputed from the kit's
LEF and Liberty data. Only faults that could be shown with a failing case were
kept. Findings R1 to R8 come from that review, R9 and R12 to R15 from a second
reading of the plan and the requirements, R10 from deriving the read-port
figures of the specification, R11 from a global-route probe, R16 from the
mutant survivors of run r11-closure and R17 from a reading of the signed mesh
format of release 1.2 before its RTL was written, R18 from a fix worked
through the spare plan of release 1.3, R19 from the metal-only fix of
release 1.3.1, R20 and R21 from a separate reading of that fix's plan, made
apart from its writing, R22 from the correlation of the ECO's estimate
with sign-off in run r27-release, R23 to R26 from the development runs of
release 1.4, and R27 to R29 from a reading of its RTL against the language
standard, of the rate condition against mixed box shapes and of the tied
partition input. Every fix is in the plan and
in the Alfreton-DWE specification and interface specification.

1 Findings
==========

Severity is serious where the fault breaks function or misses a target, moderate
where it breaks a protocol rule in a case that integration can meet, and minor
where a figure or a bound was wrong or missing. The findings are in the
following table.

=====  ========  ==============================================  =============================================  ==========================================
ID     Severity  Failing case                                    Fix                                            Covered by
=====  ========  ==============================================  =============================================  ==========================================
R1     serious   Metal1 rails and Metal5 straps both run east    Metal5 and TopMetal1 straps continue through   ``tests/check_floorplan`` in CI (no
                 to west, so a row is fed only where a           the corridor. Each TopMetal1 strap has a slot  placed cell on an unpowered row), and
                 TopMetal1 strap crosses it. With both layers    about 6 um tall at the trunk, the rows under   signoff ``grid`` and ``ir`` at both
                 kept out of the corridor, the clock buffers,    a slot hold no cells, and channels carry the   levels
                 the first local clock buffer at each tap and    grid wherever top-level cells stand.
                 the top's chain registers sit on floating
                 rails.
R2     serious   The reset distribution registers are scan       The reset wrapper holds the distributed reset  scan shift simulation through every chain
                 flops. A 0 shifted into one of them clears a    inactive while ``scan_en`` is high, and the    with patterns of 0s and 1s, at both levels
                 whole partition for a cycle and destroys the    shift constraints hold ``rst_n`` at 1.
                 contents of its chains.
R3     serious   Ten of 50 tile rows with 48 x 48 boxes and the  The camera rate is stated for boxes averaging  ``+test=workload`` (figure
                 rest at 19.6 x 19.6 average 768 samples a box.  768 samples or fewer over any 16 consecutive   ``bench_samples_per_kcycle``, goal 1569,
                 The band needs 330 read beats a tile, and one   tiles. The banded case and its rate are        read latency 64) and ``+test=banded``
                 spare half per partition cannot carry read      derived in the specification, section 4.4,     (figure ``bench_banded_samples_per_kcycle``)
                 time over from the small rows, so the frame     and stated in the README, section 1.1.
                 runs at 1.52 samples a cycle against 1.569.
R4     moderate  Destination base 0 and stride 1288 put row 3    ``DST_BASE`` and ``DST_STRIDE`` must be        ``+test=commands`` (frame start refused,
                 of tile column 14 at byte 4088, so its 16-byte  multiples of 16 bytes. A frame start that      no write issued), and the AXI rule checks
                 write burst crosses 4096. Reads were split at   breaks the rule is refused with error 6.       of the memory model in every run
                 4 KB, writes were not.
R5     moderate  A reset between the two beats of a write        ``rst_n`` is also the reset of the AXI slave   ``+test=reset`` (reset in mid-burst and in
                 burst with 16 reads outstanding, or 40 words    and of the ISP stream logic. The testbench     mid-packet, minimum length, a transfer in
                 into a mesh row, leaves the NoC or the ISP out  resets its memory model and stream drivers     the first cycle after release)
                 of step after release.                          with the design.
R6     minor     16 bursts of about 4.4 beats hold 70 beats in   The specification states a read latency        ``+test=workload`` with the memory model at
                 flight, so full rate needs a bounded read       bound of 64 cycles.                            64 cycles, and ``+test=axi`` with latency
                 latency, and the plan gave no bound.                                                           jitter
R7     minor     Four corners of 20 bits and the box size of 12  The descriptor takes two flits with a part     RTL assertion of fill before read, and
                 bits need 92 bits, more than one flit carries.  bit, and the ordering of fill before read is   ``+test=identity`` and ``+test=edges``
                                                                 counted from the second flit.                  comparing every output word
R8     minor     184.32 Msamples/s is 1.569 samples a cycle, so  Goal locked at 1569, figures corrected, top    signoff ``lock`` and ``goals``, and
                 a goal of 1566 would pass a rate that misses    region widened to about 1,000 um for a strip   ``tests/check_floorplan`` in CI
                 the cameras. 28 x 28 is 784 samples, not 768.   of about 5,560 x 1,170 um.
                 Each chain edge has 116 signals, not 115. The
                 strip added to 5,320 um and left 57 um beside
                 the mesh SRAM.
R9     serious   Register writes for the next plane, sent while  A frame start copies every register into a     ``+test=commands`` (register writes for the
                 a frame is being processed, would move the      working set that the walker, scheduler and     next frame sent during a frame, and a second
                 source reads and output writes of the tiles     output stage use until that frame is done. A   frame started right after the first)
                 still to come in the running frame.             later frame start is held until the
                                                                 frame-done packet of the running frame has
                                                                 been sent.
R10    serious   A tall, narrow box is read as one short burst   The read queue holds 32 bursts, derived in     ``+test=narrow`` (figure
                 a row. A 16 x 48 box (768 samples) needs 48     the specification for the worst 768-sample     ``bench_narrow_samples_per_kcycle``, goal
                 bursts a tile and a 12 x 64 box 64. Sixteen     shapes (12 x 64 needs 26.7 at a 64-cycle       1569, a frame of 12 x 64 and 16 x 48 boxes
                 bursts outstanding at a read latency of 64      latency). The condition on burst length that   at read latency 64)
                 cycles take at least 192 and 256 cycles for     the specification had added is withdrawn, so
                 these tiles, against the 163 that the camera    the camera rate depends on box size alone.
                 rate allows.
R11    serious   Found by a global-route probe, not by the       Banks 0 and 2, and 1 and 3, share a pin        global-route probes of run r09-part-route,
                 review. Logic spread over the pin channels and  channel. Channels and corridor hold no logic,  routed in r10-first-pass
                 the corridor joins cells on both sides of a     and read-data registers stand beside DOUT.
                 bank, where Metal2 to Metal4 have no resource,  The logic region is 360 um, so the partition
                 and the write data of banks 0 and 2 runs in     is 1063.20 um wide.
                 two channels. Overflow 13,743 at 52%
                 utilization.
R12    serious   Four mesh rows sent before their frame start    Mesh rows follow their frame start. A row      ``+test=commands`` (a mesh row before any
                 fill the mesh SRAM, and the frame start then    that arrives with no frame running, or beyond  frame start and one beyond the last row of
                 waits behind them on the command stream, so     the frame's last row, is consumed and dropped  frame 0, each answered by error 4)
                 the stream hangs.                               with error 4.
R13    moderate  A source base of 0x1004 puts sample 0 on byte   ``SRC_BASE`` must be a multiple of 8 bytes. A  ``+test=commands`` (frame start with
                 lane 4 of the first beat, so every box is read  frame start that breaks the rule is refused    ``SRC_BASE`` 0x4 refused with error 6,
                 four samples off.                               with error 6.                                  detail bit 0 set)
R14    serious   R2's fix holds the distributed reset inactive   The reset synchronizer stages and every reset  the scan simulation's capture cycle
                 only while ``scan_en`` is high. A 0 left in a   distribution register (the                     (``make sim_checks``)
                 reset distribution register or in the last      ``dwe_reset_register`` copies) are left out
                 synchronizer stage clears a partition when      of the scan chains as non-scan flops, which
                 ``scan_en`` falls for the capture cycle.        the stitcher skips by query, and ``rst_n`` is
                                                                 held high in test.
R15    moderate  The plan gave no sign for the 12.4 mesh         Points are unsigned 12.4 and clamped to the    ``+test=edges`` (corners at 0xFFFF beyond
                 coordinates. A corner at x = -3 stored as       source plane before interpolation, as the      the plane, every output word compared with
                 0xFFD0 is read as 4093 if the coordinates are   interface specification states. Samples of a   the reference model)
                 unsigned.                                       tile whose corner lies outside the plane are
                                                                 placed between the clamped corners, which the
                                                                 README lists as a limitation (section 1.1).
R16    minor     A configuration flit at a copy that holds a     The interface specification (section 5.3)      RTL assertion at the partition's
                 tile stops its filter clock while the window    allows a configuration flit at an enabled      ``inner_fill`` in every bench run, seen to
                 reads go on. With a disable flit sent after     copy only while it holds no tile. The top      fail in run r14-config-rule, and
                 the descriptor of the copy's first tile, the    sends one only at a frame start, which waits   ``+test=commands`` (frame 1 disables w0
                 copy returned 2 of its 320 words and the bench  for the last result word of every tile of the  and e0 right after frame 0)
                 ran into its watchdog.                          running frame.
R17    moderate  Four cases were worked through the signed mesh  The register joins the working set at a frame  ``+test=signed``, whose cases
                 format of release 1.2 before its RTL was        start (``mesh_signed``), so a write during a   ``fisheye_signed`` and
                 written. A ``MESH_FORMAT`` write during a       frame acts from the next one. In signed mode   ``fisheye_unsigned`` differ only in their
                 frame would switch the frame's remaining tiles  the walker's clamp stage sets a coordinate     ``MESH_FORMAT`` writes (corners beyond the
                 to the other reading if the walker used the     with bit 15 set to 0 ahead of the far-edge     left and top edges, one at 0xFFFF), write
                 register itself. A corner at -1/16 (0xFFFF)     compare. The interface specification           ``MESH_FORMAT`` during frame 0 and run
                 lies above every far-edge limit, so the         (sections 4.3 and 8.2) states the signed       frame 1 on a plane 4,096 samples wide and
                 existing compare sends it to the right edge in  range, the clamp order and that points beyond  frame 2 on one 4,096 samples tall
                 either mode. On a plane of 4,096 samples a      2047.9375 need unsigned mode. The register     (vertical words of 0x8000 and above) in
                 point at x = 3000 (0xBB80) reads as -1096 in    and its working-set bit reset to 0 with the    the other mode, every output word compared
                 signed mode and lands on column 0, and the      decoder. The error-3 case moves to index 8.    with the model. The run also resets inside
                 change gave no range rule. A reset in mid-                                                     a signed frame and then plays
                 frame that left signed mode set would change                                                   ``fisheye_unsigned`` on the reset value.
                 the result of a stream that never writes                                                       ``+test=commands`` (error 3 at index 8)
                 ``MESH_FORMAT``. The bench's error-3 case at
                 index 7 no longer fails.
R18    minor     A fix was worked through the spare plan: one    One group builds the narrow fix. In run        ``make spares`` (spare list and reach) and
                 more compare and a mux in front of the          ``r25-release`` the nearest complete group     OpenSTA on the sign-off extraction of run
                 register ``job_last``, so that a frame also     (``spare_036``) stands 81.9 um from            ``r25-release``, both read from the top's
                 ends at the end of a tile row whose two low     ``job_last``, six groups lie within 150 um,    final database
                 row bits are both set. The select is            and the register's data input has 4.48 ns of
                 ``finish`` and both bits, a NAND of the two     setup slack at slow, against about 1 ns that
                 bits and a NOR with ``finish`` inverted, and    the new select and the mux add. Each
                 the mux takes the register's old data input     ``clamped_x`` register has two to four groups
                 and ``last_column``. That is four of the nine   within 150 um, six groups in all, which hold
                 spare cells of one group (NAND, inverter, NOR,  six muxes. A word-wide change therefore fits
                 mux). A change across a whole word, such as a   only where each bit's select can be built
                 select in front of each of the 16 bits of       from the other gates of those groups (a NAND,
                 ``u_walker.clamped_x``, needs a select cell     NOR, AOI or OAI with a constant), and the
                 for every bit.                                  plan was left as it is.
R19    minor     A frame whose DST_STRIDE is shorter than its    Release 1.3.1 refuses the frame start with     ``+test=edges`` (case ``stride``), the
                 OUT_SIZE width is accepted by releases up to    error 6 and detail bit 4. The compare of the   model's self test, 16 stride mutants in
                 1.3, since the decoder checks only the          stored stride (12 bits) with the width in      ``make eco_mutants``, and ``signoff run
                 stride's low bits and zero. With a width of     tiles settles bits 2:0, 4:3 and 6:5 side by    signoff/dwe_top_eco.toml`` (equiv, frozen,
                 1,280 bytes and a stride of 1,264 the rows      side, so no path passes more than three        goals) in run ``r26-eco``
                 overlap, and the last row is written 16 bytes   multiplexers, a NOR tree of bits 11:7 and the
                 beyond the height x stride bytes of the frame.  OUT_SIZE fault bit gate it, and the term
                                                                 joins the three loads of register_faults[4]
                                                                 as one a21oi. It takes 29 spare cells of
                                                                 eight groups within 150 um and is routed in
                                                                 Metal1 to Metal4 alone.
R20    serious   The plan judged the new path at global route,   The placement of the cone weighs the chain     ``signoff run signoff/dwe_top_eco.toml``
                 where it read +2.29 ns. That estimate had no    from the registers to the moved loads by the   (slack) and ``make worst_paths`` in run
                 extraction of the 1.3 top and took the          wire of every net it drives, and slack is      ``r26-eco``
                 decoder's clock 0.65 ns early (1.677 against    taken only from extractions of the routed ECO
                 2.330 ns extracted). Worked by hand from the    top. In run ``r26-eco`` the new term is the
                 1.3 arrivals, the chain to the frame-start      ECO top's worst setup path, with +0.107 ns at
                 refusal kept only about 0.8 ns.                 sign-off (1.3: +0.150 ns), where the flow's
                                                                 extraction read +0.572 ns.
R21    minor     The bench's stride case set DST_STRIDE bits 11  The stride case gains three frames with        ``+test=edges`` (case ``stride``) and
                 and 15 but never bits 12 to 14, so a compare    exactly one of bits 12, 13 and 14 set, each    ``make eco_mutants``: 16 of 16 stride
                 that left out stored stride bits 8 to 10        accepted, and four mutants drop those bits     mutants killed, 12 of 16 before (run
                 passed every bench run.                         from the compare.                              ``r26-eco``)
R22    minor     The ECO's own estimates of the new term         No flow change in release 1.3.1. The next      ``make path_correlation`` and the
                 (``tile_column_register[6]`` to                 base revision's ECO stages, and the final      global-route session of the study in
                 ``dst_base[24]``) were far above sign-off's     stages of both levels, read their slow and     run ``r27-release``
                 +0.107 ns: +0.572 ns from the ECO's             fast extraction with sign-off's capacitance
                 extraction and +0.893 ns at global route. The   factors of 1.12 and 0.88. At global route
                 extraction is sign-off's own, but sign-off      the ECO annotates every net that it does not
                 reads its capacitance 1.12 times larger at      touch, the clock tree's included, from the
                 slow, which slows every stage of the path by    start database's extraction and estimates
                 0.465 ns in all. The global-route estimate      only the patch's nets. Read with the factor,
                 gives every net that the patch leaves alone,    the flow's extraction gives sign-off's slack
                 the clock tree's included, no wire: it took     on the path to 0.1 ps.
                 the launch clock 0.734 ns early and the
                 unchanged half of the path 1.87 ns fast, and
                 the new nets 1.12 ns slow.
R23    serious   The 1.3 top's worst setup path held 43          The clock-tree stage's setup repair only       ``check_buffer_chains`` in each
                 buffers in series in front of                   sizes, and buffering is left to global         placement, clock-tree and global-route
                 ``u_decoder.input_taken``. The clock-tree       route. Every placement, clock-tree and         stage of both levels (seen to fail on
                 stage's setup repair, working on the            global-route stage fails when more than 8      the 1.3 top with 43), run
                 ``cmd_tready`` output just below its margin,    buffers, inverters or delay cells stand in     ``r28-development``, and the 1.4
                 repeated one buffering move on the driver that  series with one load each. The repair          release run
                 the register shares 42 times without gain and   margin of the clock-tree and global-route
                 kept it, and routing turned the run into        stages is 0.45 ns, since their estimate
                 +0.150 ns at sign-off against +0.843 ns in      follows sign-off's extraction.
                 release 1.2.
R24    moderate  With the extracted wire values, hold repair     The corridor rule keeps a cell that a buffer   Partition global route without overflow,
                 put delay cells between two outer result        or delay cell on an outer port's net drives,   run ``r28-development``, and the 1.4
                 ports and their input buffers, and between an   and it weighs each cell's drivers as well as   release run
                 input buffer and its register north of the      its loads. A cell whose drivers and loads
                 corridor. The corridor rule, which moved a      lie on different sides of a bank goes to the
                 cell east of the logic region to the side of    logic region's edge at its own height.
                 its loads, took those cells into the north pin
                 channel, so their nets crossed bank 2 and
                 global routing failed (62 overflows on Metal2,
                 then GRT-0232 in the antenna reroute).
R25    moderate  The estimate's capacitance is a mean over long  The top's global-route repair keeps slew to    Top final stage +0.539 ns, run
                 nets. A ``sg13g2_nor3_1`` driving 383 um in     half its limit, which buffered 49 nets.        ``r28-development``, and the 1.4 release
                 the corridor band got 0.086 pF where the                                                       run
                 extraction has 0.110 pF, and the top's worst
                 path lost 0.33 ns after routing (+0.246 ns).
R26    minor     Six mutants survived the benches of release     Five mutants that change no output are proved  ``make proofs`` with its control mutants,
                 1.3 with no better test and no proof.           so (``make proofs``: ``output_tags``,          and the top's sign-off mutant check (29 of
                                                                 ``window_flags``, ``return_packing``,          30 caught, run ``r30-development``)
                                                                 ``filter_gate`` for ``~rst_n`` at 0 on the
                                                                 filter clock gate's enable, and
                                                                 ``descriptor_count`` for bit 1 of
                                                                 ``descriptor_count - 2'd1`` at 0). Two that
                                                                 the 1.4 draw added are killed by bench runs:
                                                                 a single-copy frame (``+part_enable=1``) and
                                                                 read gaps of 40% in ``+test=axi``.
R27    serious   The tile search indexed its enable vector with  The search steps an unsigned 2-bit candidate   ``make four_state_traffic`` in CI (Icarus,
                 a 2-bit size cast of a signed sum, which keeps  from the last copy that took a tile, so every  15 frames, one for each non-zero
                 the sign (IEEE 1800-2017, section 6.24.1), so   tool reads the order of interface              PART_ENABLE, every enabled copy takes a
                 copies e0 and e1 were indexed as -2 and -1 and  specification, section 8.1.                    tile, no unknown control output)
                 read x in a four-state simulator. Icarus skips
                 the east copies, and a frame with PART_ENABLE
                 4'b1100 never finishes. Verilator and Yosys
                 take the low bits, so the bench, the netlist
                 and the equivalence check did not show it.
R28    serious   The read queue of 32 bursts was sized for one   The read queue holds 64 bursts, which never    ``+test=narrow``, whose second frame is
                 box shape at a time. A frame that mixes two 60  hold the read port below 95% of its rate for   the mixed one
                 x 64 and fourteen 4 x 64 boxes in every 16      any row shape. The bound over 16 tiles is      (``mixed_samples_per_kcycle``, goal 1569
                 tiles (704 samples on average) ran at 1405      derived in specification, section 4.5.         in the bench)
                 samples per kcycle, because queue-bound narrow
                 boxes and port-bound wide boxes add.
R29    moderate  The tied input ``position`` had the hop's       ``position`` has its own budget, minimum       ``check_position_cone`` at the clock tree,
                 minimum input delay of -0.45 ns, so hold        equal to maximum, with the reason that it is   global route and final stages of the
                 repair put delay cells on its cone, and two     tied (specification, section 7.3).             partition
                 0.67 ns cells made it the partition's worst
                 setup path (+0.200 ns, run r29-release).
=====  ========  ==============================================  =============================================  ==========================================

2 Checked and found to hold
===========================

The review also worked the following cases through and found that the plan
holds for them, so nothing was changed. The four-bank mapping reads every 4 x 4
window without a bank conflict, clamped edge taps included, and the fill header
needs 14 of its 16 bits. The five-cycle fill path and the ordering of fill
before read hold for both copies, and the RTL asserts the fill latency, fill
before read and one address per SRAM cycle. The result chain needs 0.25 words a
cycle and four credits give about 0.7, and the RTL asserts the credit count. The
staging SRAM holds eight slots of 64 words. The SRAM read fits at the slow
corner, and hold padding for about 1,000 SRAM inputs and 530 hop inputs comes to
about 2 to 3% of the cell area. The H-tree wires are short in RC terms, and the
IR split and the TopMetal2 feed stay well inside the LEF's current limits.
