..
   ===========================================================================
   r04-top-place.rst: top placement with the partition abstract
   ===========================================================================

==============================
r04-top-place: dwe_top placed
==============================

``make top_place`` placed the top with the four partitions as macros, from an
abstract and a timing model written from the partition's placement
(``r03-part-place``). The die is 5043.52 x 1168.02 um (4.32:1): four
partitions of 950.88 um, a top region of 1000 um and six 40 um channels, two of
them at the strip's ends, where the outer copies' tie cells need rows. The
west pair is placed MY. The floorplan check passed every item and failed, as
it should, on a copy with ``u_part_w0`` in R0.

The functional worst slack was -1.98 ns, TNS -11.78 ns::

    Startpoint: scan_lockup_1 (negative level-sensitive latch clocked by clk)
    Endpoint: u_part_w1 (rising edge-triggered flip-flop clocked by clk)
        -2.994    5.266   macro clock tree delay
        -1.418    3.849   library setup time
                 -1.977   slack (VIOLATED)

The lockup latch launches on the falling edge into the partition's
``scan_in``, a path that no register can see in functional mode (scan_en is 0,
so every flop takes D), but the partition's timing model keeps the arc
without that condition. The functional SDC now cuts the paths into
``u_part_*/scan_in[*]`` with that reason, and shift mode times them at 40 ns.
Run ``r05-top-place`` follows.
