.. ============================================================================
.. lane_l3.rst
.. Run L3: lane floorplan redone, routed to GDS
.. ============================================================================

=====================================
Run L3: lane, floorplan to GDS
=====================================

1. What was run
===============

Run L3 took the lane from synthesis to GDS with the RTL of commit e5513f8
(new clip rule, clock gates of the input registers split by location,
registered reset on the output register's enable) and the scripts and
settings of commit 35a59b2, stage by stage: placement from
``make lane-place``, then the clock tree, hold repair, global routing with
its repair on the routed wires, detailed routing and the final stage.
The clock tree stage of that commit was also run on its own on the same
placed lane and gave the same tree.

2. Floorplan and placement
==========================

In run L2 the two halves of the macro row met back to back with a 24.7 um
gap between them.
The placer filled the gap with logic down to the pin edge, under the band
and between two macros, where no horizontal layer is free, and global
routing overflowed by 35,154 there.
The halves now stand two halos (2.16 um) apart with no cells between them,
and the rest of the row's width widens every channel from 12 to 15.1 um.
Port and repair buffers that land over a macro are moved up to the rows at
its top edge, since left to the legalizer they went sideways into the
channels at the pin edge.

The placed lane reads (``check-lane`` on ``7_place.odb``)::

    PASS  local_density          0.696 in the densest 10 um bin (1,8), at most 0.70
    PASS  channels               clear widths 15.44 15.25 15.25 15.25 15.25 17.52, at least 12.0, none shared
    PASS  slvt_share             0.8% of 35321 cells, at most 20%
    19 passed, 0 failed

.. image:: pictures/mdet_lane_placed_l3.png

3. Clock tree and input budgets
===============================

With one clock gate for the whole candidate register the gate sat near the
tree's root.
Split into eight gates, each next to its 96 registers, the gates still
clock about 120 ps ahead of the mean register, and with 30% of the period
inside the lane ``tone_valid`` missed the gates' enables by 54 ps and
``rst_n`` the output register by 22 ps.
Both signals fan out over the whole lane, and the top drives both from a
register at the lane's column, so their budget inside the lane is now half
the period.
After that the tree stage reads::

    tree_buffers         713
    register_arrival     347.4 to 396.2 ps at slow
    register_mean_slow   346.0 ps
    register_mean_fast   199.5 ps

The memory clocks lead the registers by 20.6 to 78.1 ps, against the 50 ps
of the specification, and the buffer stage to a memory pin measured 70 to
118 ps against the 40 ps that the script first assumes.

4. Routing
==========

The global router at the kit's layer derate of 0.25 overflowed by 1,294,
nearly all of it in steps of the pin nets across the macros next to the pin
edge.
M5, the only vertical layer over the macros, carries there little more than
the straight wires from the pins, so it is derated by 0.10 and the other
layers by 0.15.
A trial that blocked M2 and M4 in the strip below the macros made the
overflow worse (3,448) and was dropped.
The trials on the same hold-repaired database are listed below.

===================================================== ========
Global routing setting                                Overflow
===================================================== ========
Derate 0.25 on every layer                            1,294
Derate 0.25, M2 and M4 blocked below the macros       3,448
Derate 0.25, M5 0.10, M2 and M4 blocked               1,968
Derate 0.25, M5 0.10                                  348
Derate 0.15, M5 0.10                                  133
===================================================== ========

The stage then repaired slew, setup and hold on the routed wires (91 and 56
buffers, 357 cells resized, 203 hold buffers) and rerouted the changed nets
incrementally, which left no overflow.

.. image:: pictures/mdet_lane_congestion_l3.png

The map shows the first pass of the global route; the incremental pass after
the repair left no overflowing gcell.

Detailed routing took 40 minutes on six threads and ended with no DRC
violation, no antenna violation and no unrouted net.

5. Results
==========

The figures of the stages follow, at SS for setup and FF for hold.

=============== ====== ======== ========= ========== ========
Stage           Cells  WNS (ps) TNS (ps)  Hold (ps)  Overflow
=============== ====== ======== ========= ========== ========
7_place         35,321 +41.4    0         -12.2      n/a
8_cts           36,577 +38.8    0         -25.1      n/a
9_hold          39,444 +27.5    0         +9.9       n/a
10_global_route 40,253 +23.4    0         -3.2       0
11_detail_route 40,253 -14.0    -50.4     -14.0      0
=============== ====== ======== ========= ========== ========

Cell counts exclude taps.
Timing after detailed routing uses parasitics extracted from the routed
wires.

The misses after detailed routing are in the sign-off run below.

6. ECO on the routed lane
=========================

A timing ECO on ``11_detail_route.odb`` was tried in three forms: repair on
the extracted parasitics (sizing and Vt for setup, delay cells for hold,
and slew repair), legalization of the new and resized cells only, then
rerouting either the changed nets or every signal net along the updated
guides.
The resizer stopped on the saved global routes (RSZ-0074) while buffering
and crashed in buffer removal, so setup was left to sizing, and the router
then crashed twice (signal 11) and once lost the pin of a port net.
No ECO database came out, so the misses below stand, and the ECO script was
not added to the flow.

7. Sign-off
===========

The full ``signoff run`` of the lane on this database, with the misses
below standing in ``signoff/pending``, ends with::

    SIGNOFF OPEN mdet_lane (not signed off): 24 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its verdict lines are kept in ``lane_l3_signoff.txt`` and its main figures
in ``signoff.csv``, which ``--record`` wrote.
The open checks are listed below.

=========== ====================================================================
Check       Result
=========== ====================================================================
slack       setup -14.0 ps at SS (5 endpoints), hold -19.1 ps at FF (59)
clocks      one register clock pin at 62.8 ps of slew at TT, against 60
electrical  64 pins over the 0.32 ns slew limit in the metric unit
ir          3.1% drop on VDD and 3.0% on VSS against 1%, at the pin edge
=========== ====================================================================

A first run of the same databases also failed sdc, because the shift
mode's port budget in the sign-off configuration still held the reset and
the strobe to 70%; the configuration was corrected before the recorded run.

The drop is worst at the port buffers in the channels next to the pin edge.
They sit 40 um below the first M6 strap, where the band leaves the lane only
its M5 straps.
Each SRAM counts 4.19 mW with the 1.6 mW that the limits add (project check
``tests/sram_power.py`` on the run's power report), and SLVT is 1.7% of the
cells.
