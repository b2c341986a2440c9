.. ============================================================================
.. lane_b0.rst
.. B0 timing ECO rounds on the lane of run L4
.. ============================================================================

=====================================
B0 rounds on lane run L4
=====================================

1. What was run
===============

Release B0 runs ``clk`` at 1069.5 ps, 41.5 ps shorter than A0, and is
reached by timing ECO rounds on the routed A0 databases.
The B0 scripts (``flow/b0_eco.tcl`` and ``flow/b0_eco_route.tcl``, commit
07d389d) were tried on the signed-off lane of run L4, whose sign-off setup
slack at A0 was +28.1 ps, about 13 ps short of B0.
Round 1 started from run L4's final database, and round 2 from round 1's.

A round holds the port nets, every clock net and clock driver (652
drivers), and every cell that an earlier round moved.
It repairs setup by sizing, Vt and pin swaps to a 35 ps margin, and
buffers only where sizing leaves a miss, which it did not in either round.
Resized cells are placed within 4 um in x and 1 um in y, so no cell moves
more than 5 um, and a cell that finds no site keeps its place and its
start size in the SLVT flavour, which has the same footprint.
Hold is then repaired to 12 ps without spending the setup margin.
The round counts its changed and added cells against run L4's 39,337
netlist cells, of which 3% is 1,180, and fails past that or past 5 um.

2. Rounds
=========

The rounds' figures are listed below. Counts are against the A0 database,
over all rounds so far, and slacks are the flow's on the round's routed
wires.

===== ===== ======= ===== ========= ============= ============= ============= =====
Round Added Resized Moved Move (um) Setup SS (ps) TNS SS (ps)   Hold FF (ps)  DRC
===== ===== ======= ===== ========= ============= ============= ============= =====
1     53    282     66    4.16      -3.6 to -7.5  -3.7 to -7.5  5.5 to 7.0    0
2     323   350     72    4.16      -7.5 to -10.2 -7.5 to -27.3 7.0 to 9.8    0
===== ===== ======= ===== ========= ============= ============= ============= =====

Round 2 has changed or added 673 of the 1,180 cells allowed.
The flow's worst setup path is an input port in both rounds.
Port delays count from the mean clock arrival at the port registers, which
the flow puts 20.7 ps later at SS than sign-off does, so the flow reads
those paths about 20 ps worse than sign-off.

3. Sign-off
===========

Sign-off's frozen and timing groups ran on each round with the B0
configuration (``signoff/mdet_lane_b0.toml``), which states the period as a
goal of 1.0695 ns because the locked clock entry binds at A0's period.

===== ========= ========== ========== ===============================
Round Frozen    Setup (ps) Hold (ps)  Verdict of the groups run
===== ========= ========== ========== ===============================
1     6 of 6    +13.2      -1.3       FAIL, one input (``tone_data``)
                                      into the a-priori registers
2     6 of 6    +9.5       +1.8       9 checks passed
===== ========= ========== ========== ===============================

Round 1 was built by an earlier version of the script, with an 8 ps hold
margin and hold repair ahead of placement; round 2 by the committed one.

4. Budget check on a planted lane
=================================

``tests/b0_over_budget.sh`` copies the A0 lane with 4% of its netlist
cells swapped from RVT to SLVT and starts a round from that copy, which must
stop on the round's 3% budget.
Run on run L4's A0 lane with the script as first committed, the round
stopped as it must::

    planted 1573 of 39337 cells swapped to SLVT
    [ERROR FLW-0207] 1891 instances changed or added against A0, over the budget of 1180

5. Not done
===========

The round on run L8's lane, the one that the committed flow builds, is
recorded in runs/lane_l8.rst: it passes the full sign-off at B0.
What follows was written of the rounds on run L4.

Neither round was taken through the GDS, equivalence, DRC, LVS or the drop
check, and neither has a full sign-off run.
The rounds ran on run L4's lane, not on the lane that the committed flow
builds, and the top has no B0 round.
The round's move check was seen to fail once, in an early trial whose
failed placement passes added up to a 9.67 um move.
The route session was since rewritten to share its routing and final files
with the A0 ECO and the final stage, and has not been run since.
