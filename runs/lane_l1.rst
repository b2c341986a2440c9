.. ============================================================================
.. lane_l1.rst
.. Run L1: first synthesis and placement of the lane
.. ============================================================================

=====================================
Run L1: lane, first placement
=====================================

1. What was run
===============

``make lane`` at commit 3f0207b, with ``LIST_LEN`` 16, took the lane from
RTL through synthesis, floorplan, power grid, scan flop swap, global placement
with chain stitching, repair and detailed placement (about 8 minutes on four
threads).
The clock tree, hold repair and routing were not run.

2. Results
==========

The synthesis report (``build/mdet_lane/reports/synth_stat.txt``) reads::

    34596 1.24E+04 cells
     2017  147.039   BUFx2_ASAP7_75t_L
     4434 1.29E+03   DFFHQNx1_ASAP7_75t_L
     5440  237.946   INVx1_ASAP7_75t_L
   Chip area for top module '\mdet_lane': 12415.655340

The placement report (``7_place.rpt``) ends with::

    cells          35566
    cell_area_um2  4612.9
    worst slack max 39.2
    worst slack min -13.5

The figures of the run follow.

========================================= ==================================
Figure                                    Value
========================================= ==================================
Synthesized cells (without the 6 SRAMs)   34,590, of which 4,434 flops
Placed cells (without 5,201 taps)         35,566, 4,612.9 um2
Core                                      196.99 x 123.12 um, aspect 1.600
Utilization at floorplan and placed       51.9% and 54.4%
Densest 10 um bin                         66.6% (limit 70%)
M6 band                                   0 to 41.4 um from the pin edge
Worst setup slack (a reset pin path)      +39.2 ps
Worst register-to-register setup slack    +90.6 ps
Worst hold slack (SRAM write data)        -13.5 ps
SLVT share                                0.4%
========================================= ==================================

The worst register-to-register path runs from the a-priori sign register
through the penalty adder tree, 21 cells deep, into the metric adder.
The 5,440 inverters come from the flops, which have an inverted output only.
Where a flop drives a unit boundary, a port or another flop, synthesis cannot
fold the inversion into logic.

3. Decisions
============

The list length stays at 16.
With the top's first placement (run T1, 27,677 cells) the total is
8 x 35,566 + 27,677 = 312,205 placed cells before the clock tree, 38% above
the 227,000 of the specification.
Lengths 12 and 14 would be smaller, but the top takes one beat a cycle, so
they would carry 12 and 14 candidates a cycle against the goal of 15.8.
Sixteen is the shortest length that meets the goal, so it is the length
nearest 227,000 that the design can take.
The overshoot is listed as open in the README.

An earlier run of the same flow failed the floorplan checker with a local
density of 0.746 against 0.70.
Global placement now aims at a density of 0.65, and this run passes all 19
checks of ``tests/check_floorplan.tcl`` (densest bin 0.666).
The log of that earlier run was not kept.

4. Open
=======

- Hold on the SRAM write-data inputs (-13.5 ps at FF with ideal clocks) is
  left to the clock-tree stage, where the SRAM clocks arrive early.
- The setup margin of 42 ps that B0 needs is missed by about 3 ps, on paths
  from the ``rst_n`` pin only.
- The placed and hold-repaired count that design review R8 asks for needs the
  clock tree. A trial hold repair with ideal clocks added 253 buffers
  (about 35,800 cells), which is only a lower bound.
