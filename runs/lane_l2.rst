.. ============================================================================
.. lane_l2.rst
.. Run L2: lane clock tree, hold repair and global route
.. ============================================================================

=====================================
Run L2: lane, clock tree and routing
=====================================

1. What was run
===============

``make lane`` and ``make lane-global_route`` at commit 65db658 took the
placed lane of run L1, with the flow's later repair settings, through the
clock tree, hold repair and global routing.
The SRAM clock pins were taken off the tree before it was built and then
hung on ungated tree nets with a buffer each, to arrive ahead of the
registers.
Detailed routing was not run.

2. Results
==========

The clock tree report (``build/mdet_lane/reports/clock_tree.txt``) reads::

    tree_buffers         647
    register_arrival     322.2 to 382.6 ps at slow
    register_mean_slow   336.9 ps
    register_mean_fast   196.0 ps

Each SRAM clock pin arrives 36.6 to 63.1 ps ahead of the mean register
arrival, against the 50 ps of the specification.
The hold repair report (``hold.txt``) reads::

    hold_buffers         2705
    setup_slack_slow     -9.2 ps
    hold_slack_fast      9.4 ps

The global route ends with::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              420730        150591           35.79%             8 /  0 / 11612
    M4              427156        163876           38.36%            12 /  0 / 21769
    Total          2160248        881186           40.79%            23 /  6 / 35154

The figures of the stages follow, at SS for setup and FF for hold.

=============== ====== ======== ========= ========== =========
Stage           Cells  WNS (ps) TNS (ps)  Hold (ps)  Overflow
=============== ====== ======== ========= ========== =========
7_place         35,565 +36.8    0         -13.3      n/a
8_cts           36,697 -13.1    -33.2     -54.6      n/a
9_hold          39,402 -9.2     -20.5     +9.4       n/a
10_global_route 39,402 -229.5   n/a       -139.4     35,154
=============== ====== ======== ========= ========== =========

Cell counts exclude the 5,201 taps.

3. Diagnosis
============

The placed and hold-repaired lane has 39,402 cells, of which 2,705 are hold
buffers, so hold repair added 7.4% to the cells of the clock tree stage.
Design review R8 expected about 4,700 added cells a lane.
With eight such lanes and the top of run T2 the total is 342,529 cells
before the top's own clock tree and hold repair.

The setup misses after the tree are on lane inputs that reach clock-gate
enables without a register: ``tone_valid`` to the candidate register's gate
and ``rst_n`` to the output register's gate.
The gates sit near the root of the tree (about 143 ps), while the port
budget counts from the mean register arrival (337 ps), so these paths lose
about 190 ps against a register endpoint.

The overflow lies over the two middle macros and the gap between them, where
the lane's 1,052 pins enter (picture below).
Over the macro row the macros block M1 to M4, and M6 is the top's reserved
band, so no horizontal layer is left there, and nets that must move sideways
between the pins, the macro channels and the candidate register cannot.
The timing with global-route parasitics follows from the detours and means
nothing until the overflow is gone.

.. image:: pictures/mdet_lane_congestion_l2.png

4. Next
=======

- The lane floorplan needs a decision on the pins and the band: spreading
  the pins along the whole edge, placing the candidate register at the
  channel mouths, or giving the band a horizontal gap for the lane.
  This changes the plan's floorplan and needs the same review as the plan.
- The clock-gate enables fed from lane inputs need either a register in the
  RTL or a lane input budget that allows for the early gate clocks.
- The local density after hold repair reaches 0.770 in one bin at a channel
  mouth, over the 0.70 limit.
