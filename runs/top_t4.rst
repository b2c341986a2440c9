.. ============================================================================
.. top_t4.rst
.. Run T4: top placement at a lower target density
.. ============================================================================

=====================================
Run T4: top, lower target density
=====================================

1. What was run
===============

``make top`` and ``make check-top`` at commit e462b78 placed the top with a
global placement target density of 0.50 in place of 0.65, the fix that run
T3 called for.

2. Results
==========

The checker and the placement report read::

    PASS  utilization            0.179 of the rows, at most 0.70
    PASS  local_density          0.672 in the densest 10 um bin (42,12), at most 0.70
    20 passed, 0 failed
    llr_data[8] (output)                  523.5  496.3   27.2 (MET)
    worst slack min 3.9

The figures against run T3 follow.

====================== ======== ========
Figure                 Run T3   Run T4
====================== ======== ========
WNS                    +43.1 ps +27.2 ps
Worst hold slack (FF)  +2.5 ps  +3.9 ps
Placed cells           27,506   27,579
Densest 10 um bin      0.877    0.672
Checker                19 of 20 20 of 20
====================== ======== ========

The worst path is again from the east edge's reset synchronizer to the
LLR output gates.
The slack fell by 16 ps because the spread placement lengthens the spine's
local wires, and it keeps 27 ps of margin against the -55 ps aimed at.

3. Open
=======

- The top's setup margin (+27.2 ps) is below the 42 ps that B0 needs, on the
  reset-gate paths of the east edge.
- The timing is with ideal clocks. The top has no clock tree yet.
