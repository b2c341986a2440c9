.. ============================================================================
.. lane_l5.rst
.. Run L5: lane placed at lower density, hold at 16 ps
.. ============================================================================

=====================================
Run L5: lane, density and hold margin
=====================================

1. What was run
===============

Run L5 took the lane from its floorplan through detailed routing and into
its routed ECO, with the RTL of run L4 and the scripts and settings of
commit 7f19e6d (commit dcec5f4 for the scan stage, whose change leaves the
lane's database unchanged byte for byte).
It answers three misses of run L4: the local density of the placed lane,
the hold margin that sign-off and the top's flat timing need, and an ECO
stage that did not reproduce its own clean result.
The changes are listed below.

================================ ========================== ==========================
Setting                          Run L4                     Run L5
================================ ========================== ==========================
Placement target density         0.65                       0.58
Moved cells into rows            nearest row                nearest row with its 10 um
                                                            stretch under 0.62
Hold margin, hold stage and      10 ps, setup kept at 42 ps 16 ps, setup kept at 42 ps
global route
Hold margin in the routed ECO    10 ps, setup kept at 42 ps 16 ps, setup kept at 10 ps
ECO routing                      in the repair session      in a session of its own,
                                                            then the marker nets, then
                                                            every signal net
================================ ========================== ==========================

2. Placement
============

In run L4 the placer reached 0.703 in the rows along the macro tops, and the
port buffers of the pins under the macros, moved there from over the
macros, took those rows to 0.739.
Each moved cell now takes the nearest row whose 10 um stretch stays under
0.62 of cell area, and the placer aims at 0.58.
The floorplan check reads::

    PASS  utilization            0.544 placed, from 0.52 at the floorplan, at most 0.70
    PASS  local_density          0.671 in the densest 10 um bin (11,8), at most 0.70

The 1,243 moved cells all found a row with room.
Global placement alone reached 0.613.

3. Clock tree and hold
======================

The memory clock leads came out at 40.6 to 63.6 ps against 50 ps, with
the lead of ``g_label[3]`` 3.6 ps past the 10 ps tolerance.
Hold repair at 16 ps added 4,846 buffers, against about 2,700 at 10 ps in
run L4, and ended at +15.6 ps at FF with setup at +27.9 ps at SS.

4. Routing and timing
=====================

The table below gives the flow's own figures at each stage.

=============== ====== ======== ========= ======== ======
Stage           Cells  WNS (ps) Hold (ps) Overflow DRC
=============== ====== ======== ========= ======== ======
7_place         35,183 +45.0    -12.4     n/a      n/a
8_cts           36,361 +41.6    -46.8     n/a      n/a
9_hold          41,207 +27.9    +15.6     n/a      n/a
10_global_route 41,884 +8.7     +6.2      0        n/a
11_detail_route 41,884 +6.8     -4.0      0        2
=============== ====== ======== ========= ======== ======

The larger hold margin cost setup on the routed wires: the repair at global
route met setup at +8.7 ps, where run L4 kept +40.8 ps, and its hold repair,
held at the setup margin of 42 ps, added only 7 buffers and left hold at
+6.2 ps.
Detailed routing took 91 minutes on six threads, under the load of two other
runs, and ended with 2 markers, shorts on M4 over the memories: one
between the memory output ``stored_list[569]`` and its memory
``g_distance[0]``, and one between the port net ``llr_data[145]`` and the
memory ``g_label[3]``.

.. image:: pictures/mdet_lane_congestion_l5.png

The lane at global route is pictured above, with the gcells that kept an
overflow before the repair on the routed wires in red, at the pin edge.

5. Routed ECO
=============

The repair session found 247 endpoints under the 16 ps hold margin,
added 254 hold buffers and 33 slew buffers, resized 94 cells and moved 49,
at most 1.62 um, and left 769 nets to route.
The routing session routed them along the saved guides and ended with 1
marker, the same short on M4 between ``stored_list[569]`` and the memory
``g_distance[0]`` that detailed routing had left.
Routed again alone, that net started from 26 violations and ended with 2.
The stage then routed all 42,534 signal nets again along their guides.
That route took 51 minutes on six threads and went from 16,076 violations
after its first pass to 3 after its last, all on the same net::

    violation type: Short
        srcs: net:stored_list\[569\] inst:u_list_memory/g_distance\[0\].u_ram.u_ram
        bbox = (147.5890, 15.8400) - (147.6160, 15.8640) on Layer M4

The stage then saved its database apart (``11_eco_markers.odb``) and
failed, as it must with markers left, so the run has no ECO database.

A trial of the split stage on run L4's routed lane, with the same margins,
added 1,381 hold buffers and left 491 markers after routing 2,976 nets in
the new session, so the new session alone does not clear the markers that
an ECO leaves; it was stopped during its retry of the marker nets.

The short lies 1.2 um below the memory's output pin ``rd_out[57]``, a
0.024 um stub on M4 at the memory's edge, which faces its channel (the
memory stands in MY), and the net leaves it for the candidate logic above
the macro row.
Run L4 routed the same memories clean.
Whether the 16 ps margin put more hold buffers into the channels beside
the memories' pins, and so crowded the router off the pin's track, is not
checked yet.

6. Open
=======

The lane of this run has no ECO database, final database or sign-off run.
Its one failing net survives every step that the ECO stage has, so the
stage cannot clear it by rerouting, and `make signoff` from a clean
checkout stops at the lane's ECO.
The markers at a memory's output pin on M4 are new in this run, and the
next run must find why the router takes M4 beside the memory's edge.
Setup at detailed routing is +6.8 ps, well short of the 42 ps that B0
needs, because the hold buffers of the 16 ps margin sit on the candidate
register's setup paths.
