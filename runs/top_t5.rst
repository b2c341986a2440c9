.. ============================================================================
.. top_t5.rst
.. Run T5: trial of the top's clock tree and routing
.. ============================================================================

=====================================
Run T5: top, clock tree trial
=====================================

1. What was run
===============

Run T5 took the placed top of run T4, with the lane views of run L2, through
an earlier state of the clock tree, hold repair, global routing and
detailed routing scripts of commit 35a59b2.
The top's RTL was that of run T4, before the AHB-Lite reset-release fix.

2. Results
==========

The tree hangs each lane column on a tap of a placed trunk and balances the
top's register groups against the lanes' registers by delay stages.
Its report reads::

    block_insertion      294.6 ps slow, 180.9 ps fast
    balance_target       727.1 ps slow, 463.3 ps fast
    delay_stages         389 of BUFx4_ASAP7_75t_L, 24.9 ps slow and 14.4 ps fast each
    register_arrival     177.8 to 822.9 ps at slow

The lane clock pins arrive at about 436 ps at the trunk taps, and each lane
adds 295 ps to its registers, so every other register of the top was
delayed to about 730 ps.

=============== ====== ======== ========== ========== ======== ======
Stage           Cells  WNS (ps) TNS (ps)   Hold (ps)  Overflow DRC
=============== ====== ======== ========== ========== ======== ======
8_cts           29,796 -369.9   -2,111.0   -84.2      n/a      n/a
9_hold          42,118 -364.2   -1,977.8   +9.7       n/a      n/a
10_global_route 42,118 -574.7   -13,128.8  -229.5     3,421    n/a
11_detail_route 42,118 -550.4   -14,199    -185.1     n/a      13,377
12_final        42,118 -570.8   -14,126    -182.1     n/a      12,933
=============== ====== ======== ========== ========== ======== ======

Hold repair added 12,322 buffers, 6,500 of them at the stream input
registers in the edge columns.
Detailed routing went from 43,854 violations to 15,886 and 13,377 in its
first passes and was then capped at two passes, so the final database holds
its markers.
After routing the top's registers next to each lane column arrive 87 to
152 ps after the lane's registers at SS, because the balance was made on
placement estimates and the detoured clock routes slowed the top's deep
branches.
The top has no GDS, because this build had no routed lane.

``signoff run --only timing,layout`` on the final database, with the lane
views of the hold-repaired lane of run L2, ended with SIGNOFF FAIL.
Placement, grid, macros, parasitics, corners, sdc, constrained and
exceptions passed, and the failures are listed below.
Power and IR drop did not run, since they need the lane's GDS.

=========== ==============================================================
Check       Result
=========== ==============================================================
routing     12,933 markers
slack       setup -513 ps at SS, ``apri_valid`` into a clock-gate enable;
            hold -182 ps on 1,468 to 2,326 endpoints by corner
clocks      port skew 134 ps against 55.6 ps; clock slew 213 ps on 79 pins
electrical  1,160 slew violations at SS
=========== ==============================================================

3. Next
=======

The lanes' clock pins must be fed early, from a trunk fast enough that the
top's own registers need no delay stages, so that a lane's registers and
the top's registers next to it arrive together near the top's natural
insertion.
The top's global routing needs the same look at its overflow, in the 28 um
spine and the M6 band, as the lane's had before detailed routing is tried
again, and a run on the current RTL and the lane of run L3.
The dispatchers' clock-gate enables, whose logic sits at the centre while
their registers stand at the edges, miss setup by 370 to 513 ps and need an
RTL or floorplan change.
