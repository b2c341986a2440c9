.. ============================================================================
.. lane_l7.rst
.. Run L7: lane ECO routed again in full, sign-off
.. ============================================================================

=====================================
Run L7: full ECO route and sign-off
=====================================

1. Cause and fix
================

Run L6's ECO (runs/lane_l6.rst) routed only the 1,653 nets that it changed,
around wires that stayed fixed, and stalled at 779 markers in the logic
strip's rows just above the memories, where 230 of its 634 new cells went.
Those rows are the densest of the lane, at 0.715 and 0.711 of the row area
in the 5 um strips above the memories' tops at 84.6 um, and the ECO raised
them by 0.8 points only.
The same rows had routed with no marker in run L6's full detailed route,
so the stall came from the fixed neighbours rather than from the cells.

The ECO now sends every signal net back to the router along its guides,
with the clock nets kept (commit ec95a0d).
Run L7 took run L6's routed database through the ECO again with that
setting, then through the final stage, the hand-off views, the GDS and the
full `signoff run`.
Its stages up to detailed routing are those of run L6.

2. Results
==========

The repair was the same as run L6's: 634 cells added (601 hold buffers and
33 slew buffers), 187 resized and 84 moved, at most 2.21 um.
The router then took every one of the 42,843 signal nets, met no pin
without access point, and converged in eight passes in 67 minutes on six
threads::

    16080. 1488. 861. 27. 10. 8. 8. 0.

The table below compares the two ECO routes and the flow's timing on
run L7's extracted wires.

================================== =============== ===============
Figure                             Run L6          Run L7
================================== =============== ===============
Nets routed                        1,653 changed   42,843, all
Router stops on DRT-1231           2               0
Markers at the end                 779, stopped    0
Setup at SS after the ECO (ps)     n/a             -5.3
Hold at FF after the ECO (ps)      n/a             +11.8
Cell area (um2)                    n/a             5,247.3
================================== =============== ===============

The flow's one setup miss (-5.3 ps) is the input ``tone_data`` into the
candidate register at the flow's fixed 777.7 ps external delay.
Sign-off takes the port budgets from the built tree and reads that
path as met.

.. image:: pictures/mdet_lane_congestion_l7.png

The lane at global route (run L6's, which run L7 shares) is pictured above,
with the gcells that kept an overflow before the repair on routed wires in
red, at the pin edge.

3. Sign-off
===========

The full `signoff run` on run L7's final lane passed, with figures
written to runs/signoff.csv (runs/lane_l7_signoff.txt)::

    SIGNOFF PASS mdet_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table below gives its main figures beside run L4's.

============================ =========== ===========
Figure                       Run L4      Run L7
============================ =========== ===========
Setup slack (ps)             +28.1       +4.1
Hold slack (ps)              +0.2        +8.6
Cell area (um2)              5,039.3     5,247.3
Static drop, VDD / VSS (%)   0.69 / 0.55 0.70 / 0.63
Power (mW)                   38.1        38.6
============================ =========== ===========

The larger hold margin of the committed flow holds 8.6 ps of hold at
sign-off and costs 24 ps of setup and 4% of cell area against run L4.
The DRC deck ran on 52 of the die's 260 windows, as sign-off draws them.

4. Not done
===========

The lane was run only once per stage, so the 67-minute route time is one
sample.
The project's own scripts and flat timing need the top's final database
and were not run on run L7 alone.
No B0 round has run on run L7.
