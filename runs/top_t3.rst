.. ============================================================================
.. top_t3.rst
.. Run T3: top placement after the pass-end fix
.. ============================================================================

=====================================
Run T3: top, placement after the fix
=====================================

1. What was run
===============

``make top`` and ``make check-top`` at commit c9fe417 placed the top again,
because the pass control had changed (no START decided in a pass-end cycle
and the 16-cycle rest after it) and the flow now fixes the edge reset
synchronizer flops in their edge columns.

2. Results
==========

The placement report reads::

    max_delay/setup group in2reg
    u_apri_dispatch/turn[5]_reg/D (SDFHx1_ASAP7_75t_L) 1055.4 1009.4   46.0 (MET)
    max_delay/setup group reg2out
    scan_out[32] (output)                 523.5  480.4   43.1 (MET)
    max_delay/setup group reg2reg
    u_counters/passes[27]_reg/D (SDFHx1_ASAP7_75t_L) 1050.0  865.0  185.0 (MET)
    worst slack min 2.5

The checker reads::

    FAIL  local_density          0.877 in the densest 10 um bin (42,12), at most 0.70
    19 passed, 1 failed

The figures against run T2 follow.

====================== ======== ========
Figure                 Run T2   Run T3
====================== ======== ========
WNS                    +28.1 ps +43.1 ps
Worst hold slack (FF)  +3.9 ps  +2.5 ps
Placed cells           27,313   27,506
Scan flops             7,069    7,073
Densest 10 um bin      not run  0.877
====================== ======== ========

3. Diagnosis
============

The densest bin, x 420 to 430 um and y 120 to 130 um, holds the bottom rows
of the spine right above the middle channel, through which the AHB-Lite,
clock, reset and test pins of the south edge reach the spine.
A count of the cells whose centres lie in the bin gives 156 cells of the
AHB-Lite slave, 90 of the counters, 50 port buffers and a few others, 45.8
um2 on 52 um2 of rows.
Timing-driven placement pulls the slave and the counters towards the south
pins, and repair then moves the port buffers straight up out of the channel,
which has no rows, into the same rows.
Only half of the bin is rows, so the pile reads as a high density.
The spine is less than a fifth full, so the placer can aim lower there.

4. Open
=======

- The local density at the middle channel's mouth breaks the 70% limit that
  keeps room for B0's ECO cells. The next run places the top at a target
  density of 0.50 in place of 0.65.
