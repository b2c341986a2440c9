.. ============================================================================
.. top_t6.rst
.. Run T6: top placed on the current RTL and the lane of run L3
.. ============================================================================

=====================================
Run T6: top, current RTL placed
=====================================

1. What was run
===============

``make lane-views top-place check-top`` at commit 268c89d placed the top on
the RTL with the AHB-Lite reset-release fix, with the placed views of the
lane of run L3, and with the flops of the top held to LVT.

2. Results
==========

The top's checker reads::

    FAIL  local_density          0.739 in the densest 10 um bin (42,12), at most 0.70
    PASS  flop_vt                0 flops, latches or clock gates off LVT
    20 passed, 1 failed

The placed top has 29,149 cells (4,532.5 um2 without taps), against 27,579
in run T4, and meets setup at SS by 7.2 ps, on the LLR output port, and hold
at FF by 4.0 ps, with ideal clocks.
The reset synchronizer flop that repair had taken to SLVT in run T4 stays on
LVT.

3. Open
=======

The local density of 0.739 near the middle of the spine is over the 70% that
keeps room for B0's cells, where run T4 reached 0.672, and the 42 ps B0
margin is not kept on the LLR output port.
Neither was looked into further in this run.
