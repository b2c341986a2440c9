.. ============================================================================
.. top_t2.rst
.. Run T2: top placement with edge reset synchronizers and scan retiming
.. ============================================================================

=====================================
Run T2: top, placement closed
=====================================

1. What was run
===============

``make top`` at commit d414b7f placed the top again after the two fixes that
run T1 called for.
The RTL gives the west and east edges reset synchronizers of their own for
the output gates, and the scan stage ends each lane chain on a retiming scan
flop of the top, which takes the lane's chain end as data and scan input and
drives the ``scan_out`` port.
The lane abstract was that of the lane placed with the same commit.

2. Results
==========

The placement report (``build/mdet/reports/7_place.rpt``) reads::

    max_delay/setup group in2reg
    gen_lane[4].u_lane/scan_in[0] (mdet_lane)  978.1  930.3   47.8 (MET)
    max_delay/setup group reg2out
    llr_data[254] (output)                523.5  495.4   28.1 (MET)
    max_delay/setup group reg2reg
    u_counters/passes[31]_reg/D (SDFHx1_ASAP7_75t_L) 1055.0  902.7  152.3 (MET)
    worst slack max 28.1
    worst slack min 3.9

The figures before and after the fixes follow.

====================================== ============ ============
Figure                                 Run T1       Run T2
====================================== ============ ============
WNS                                    -367.7 ps    +28.1 ps
TNS                                    -38,947.1 ps 0
Worst hold slack (FF)                  +2.1 ps      +3.9 ps
Worst ``scan_out`` path                -367.7 ps    met
Worst ``llr_data`` path                -171.6 ps    +28.1 ps
Placed cells                           27,677       27,313
Scan flops (reset synchronizers apart) 7,037        7,069
====================================== ============ ============

The 32 added scan flops are the retiming flops of the lane chains.
The worst path now starts at the east edge's reset synchronizer and runs
through its test bypass and a buffer tree to the 257 output gates.

3. Open
=======

- The top's 27,313 cells are 2.5 times the specification's estimate of
  11,000, mostly repeaters on the spine buses.
- The lane chains leave the top inverted, because the retiming flop drives
  the port from its inverted output. A scan shift simulation must allow for
  it.
- The timing is with ideal clocks. The top has no clock tree yet.
