..
   ===========================================================================
   r05-top-place.rst: top placement after the status fix
   ===========================================================================

=====================================
r05-top-place: dwe_top placed again
=====================================

With the scan paths cut, the worst path was the frame-number increment behind
``sts_tready``, -0.099 ns::

    4.300    4.300 ^ input external delay
    4.494 ^ sts_tready (in)
    ... 15 stages of a ripple increment ...
    7.991 v u_status.frame_number[15]$_DFFE_PN0P_/D
            -0.099   slack (VIOLATED)

The status unit now forms the next frame number a cycle ahead, so the late
input only enables the load. The results before and after are in the following
table.

==============  ========  ========  ==================================
State           WNS (ns)  TNS (ns)  Worst endpoint
==============  ========  ========  ==================================
before          -0.099    -0.29     ``u_status.frame_number[15]``
after           -0.017    -0.03     ``east_fill[43]``
==============  ========  ========  ==================================

The remaining misses end at the east DMA output register, whose select from
the scheduler's read queue fans out to about 160 fill registers at the
region's edge. Both are inside the 5% of the period allowed at placement. The
signoff early run on this database passes lock, sdc, constrained and
exceptions.
