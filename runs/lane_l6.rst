.. ============================================================================
.. lane_l6.rst
.. Run L6: memory pin edges kept clear of M5 vias
.. ============================================================================

=====================================
Run L6: memory pin edges
=====================================

1. Cause
========

Run L5's detailed routing left 2 markers and its ECO 3, all M4 shorts
between a net and a memory's obstruction at the memory's pin edge::

    violation type: Short
        srcs: net:stored_list\[569\] inst:u_list_memory/g_distance\[0\].u_ram.u_ram
        bbox = (147.5890, 17.3760) - (147.6160, 17.4000) on Layer M4

The memory ``g_distance[0]`` is placed MY, so its pins lie on its east edge
at x 147.616 um.
Its obstruction covers M1 to M4 over the whole macro, and M5 is free over
it.
The wire of ``stored_list[569]`` runs on M5 at x 147.612 um, on the M5
track 4 nm inside the edge, and drops to M4 there with a via whose M4
landing lies in the obstruction.
The other marker of run L5's routing (``llr_data[145]`` at the memory
``g_label[3]``) is the same case, on the track 100 nm inside the edge.
The memories' x origins sit on the site and M5 grid and their width is
16.72 um, so an M5 track lies 4 nm (MY) or 12 nm (R0) inside every pin edge.

2. Fix
======

Global routing now places an M5 obstruction over a 0.5 um strip inside each
memory's pin edge (commit 6af3787), which takes about ten M5 tracks over
each memory away from the router, of about 350.
The memories' pins are on M4 and are reached from outside the macro, so
their access is unchanged.
Run L6 restarted from run L5's hold-repaired database, and its global route
had the same overflow as run L5's before the repair on routed wires (54
against 50) and none after it.

3. Results
==========

The table below compares runs L5 and L6.

=============================== ========== ==========
Figure                          Run L5     Run L6
=============================== ========== ==========
Setup at global route (ps)      +8.7       -10.3
Hold at global route (ps)       +6.2       +4.0
Markers after detailed routing  2          0
Setup after routing (ps)        +6.8       -4.9
Hold after routing (ps)         -4.0       -7.3
Detailed routing (min)          91         59
ECO cells added                 287        634
=============================== ========== ==========

Detailed routing converged to no marker.
The worst setup path at global route runs from ``tone_data[96]`` through a
hold buffer and the input buffer into the candidate register, where the
16 ps hold margin and the input's 777.7 ps external delay meet.

The ECO repaired 171 setup endpoints and added 601 hold buffers and 33 slew
buffers.
Its route of the 1,653 changed nets stopped twice with DRT-1231 on a scan
pin (``u_output/llr_data[146]_reg/SE``, then
``u_pair_select/label_b[21]_reg/SI``), and the stage failed on the second,
since the router was started again only once.
The router may now start again six times (commit 51150bf).

With that, the ECO stage ran again and reached the same two stops, and its
third start routed through all 64 passes, but stalled at 779 markers from
the fourth pass on::

    [INFO DRT-0199]   Number of violations = 6253.
    [INFO DRT-0199]   Number of violations = 1188.
    [INFO DRT-0199]   Number of violations = 1104.
    [INFO DRT-0199]   Number of violations = 792.
    [INFO DRT-0199]   Number of violations = 779.
    [INFO FLW-0115] 779 markers on 421 nets, routing them again

Of the 779 markers, 535 lie at y 80 to 95 um, in the logic strip's rows
just above the memories (whose tops are at 84.6 um), mostly M2 and M3
shorts and end-of-line spacing between signal nets.
Of the 634 cells that the ECO added, 230 stand at y 80 to 95 um and 49
more at y 75 to 80 um, in the channels between the memories, so the new
cells crowd the rows where the markers are.
Run L5's ECO added 287 cells and left 1 marker after the same route.
The retry of the 421 nets was stopped unfinished, so run L6 has no final
database, and run L4 stays the signed-off lane.

4. Next
=======

The ECO's hold repair must put fewer cells into the rows above the
memories, by a smaller hold margin in the ECO, by hold repair at the
memory outputs before routing, or by leaving room in those rows at
placement.
