.. ============================================================================
.. top_t12.rst
.. Runs T12 to T14: taller spine, stages, placement density
.. ============================================================================

=========================================
Runs T12 to T14: spine height and spread
=========================================

1. What was run
===============

Run T11 (runs/top_t10.rst) routed globally with no overflow, but its one
detailed routing pass left 38,287 markers, 94% of them in the 36 um spine.
Run T12 (commit 38bca7b) raised the spine to 50 um and derated M2 by 0.30
at global routing, where the lane's flat 0.15 had seen no overflow in a spine that
detailed routing could not finish.
It went through one pass of detailed routing and the final stage.
Run T13 (commit 4376cab) took run T12's floorplan and fixed the registers
of each column's stages under their own column, with the a-priori
dispatcher's control registers at the east edge, and stopped in global
placement.
Both placed the top against the placed and hold-repaired views of lane run
L6, whose stages up to hold repair are those of run L5.

2. Spine height
===============

At 36 um the spine has about 1,000 M2, 750 M4 and 560 M6 tracks across it,
and the tone bus (768 bits), the a-priori transport (256) and the LLR merge
(256) run along it beside the cells' own wiring.
Over the die M2 and M4 were about half used at global routing in run T11,
and most of that use lies in the spine.
At 50 um the spine has 39% more horizontal tracks, and the die grows from
286 to 300 um in height.

The global route of run T12, after its repair on the routed wires, reads::

    M2             1490280        627740           42.12%             0 /  0 /  0
    M4             1707437        804154           47.10%             0 /  0 /  0
    M6             1758644        384037           21.84%             0 /  0 /  0
    Total         10805085       2610458           24.16%             0 /  0 /  0

The table below compares runs T11 and T12.

============================== ============ ============
Figure                         Run T11      Run T12
============================== ============ ============
Spine height (um)              36           50
Local density, placed          0.632        0.580
Hold buffers                   10,832       7,225
Cells after hold repair        42,170       37,723
Setup WNS at global route (ps) -137.9       -85.6
Hold at global route (ps)      -25.3        +4.8
Global route stage (s)         about 1,800  1,041
Markers after one pass         38,287       24,896
Markers in the spine           36,044       24,293
============================== ============ ============

The markers fell by 35%, and on every layer (M2 11,401 to 6,795, M4 7,852
to 5,401, M6 4,798 to 3,958).
They are densest at x 200 to 300 um and 400 to 500 um, under column 1 and
at the centre, as in run T11.
The worst setup paths at global route are ``scan_in[17]`` into lane 4's scan
input (-49.6 ps at the hold stage, a shift path that the flow times at the
functional period) and ``apri_valid`` into the a-priori dispatcher's tone
counter (-85.6 ps at global route, -29.3 ps after the routing pass).
The dispatcher's 31 control registers stand at x 420 um, at the spine's
centre, while its data bank is at the east edge and ``apri_valid`` enters
there, so five wire buffers of about 75 ps each carry the pin to the centre.

One pass of detailed routing took 39 minutes on 8 threads.
So at 50 um the spine is still short of tracks for a clean route, and its
densest stretches coincide with the gathered stages (section 3).

.. image:: pictures/mdet_placed_t12.png

The placed top of run T12 is pictured above, with the lanes in blue, the
channels hatched and the spine's cells in grey.
The cells crowd the spine's two edges, where the lanes' pins are, and leave
its middle nearly empty.
The table below gives the share of the spine's row area that cells fill
after hold repair, in 5 um strips from its south edge.

============== ======= =====
Strip (um)     Cells   Fill
============== ======= =====
124.7 to 129.7 8,216   0.297
129.7 to 134.7 5,838   0.200
134.7 to 139.7 2,287   0.080
139.7 to 144.7 1,828   0.061
144.7 to 149.7 1,528   0.053
149.7 to 154.7 1,426   0.048
154.7 to 159.7 871     0.027
159.7 to 164.7 885     0.028
164.7 to 169.7 4,412   0.153
169.7 to 174.7 6,307   0.238
============== ======= =====

The outer 10 um at each edge hold three quarters of the cells, so the
extra 14 um of height went mostly unused by cells, and the markers' densest
20 um tiles lie at y 120 to 140 um, along the south edge.
The densest 10 um bin reads 0.580 in the floorplan check, below its limit
of 0.70, so neither the placer's target of 0.50 nor the limit holds the
cells off the edges, where the lane pins that they serve are.

3. Column stages
================

Counted by their median x, the stages of run T12's hold-repaired top stand
as listed below, against the columns at x 8.6, 218.6, 428.5 and 638.5 um,
each 197.6 um wide.

====================== ========= ========= ========= =========
Stage median x (um)    Column 0  Column 1  Column 2  Column 3
====================== ========= ========= ========= =========
Tone stage             163       313       385       530
A-priori stage         267       276       281       286
Merge stage            255       339       545       830
====================== ========= ========= ========= =========

The a-priori stages of all four columns stand under column 1, because the
transport has no tap at a column that would hold them, and the tone stages
of columns 2 and 3 lie west of their columns.
Run T13 fixed the 1,291 to 1,297 stage registers of each column in a band
about the spine's middle under that column, at half of each row, and the
a-priori dispatcher's control registers at the east edge.
Global placement then ran 22 routability rounds, and its overflow stalled
at about 0.5 in the timing-driven rounds that followed, until it stopped
after 75 minutes::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

Run T12's placement needed 4 routability rounds and 12 minutes.
The estimated congestion of run T13 started at 2.68, against 1.10 for run
T12, and came down only to 1.11.
So the fixed bands, in which every register's pins meet in a narrow strip,
look to the placer like a congested region that inflation cannot relieve.
The cause was not found, so stage fixing and the edge dispatcher are off in
the committed settings (commit 2dad58a), which are run T12's.

4. Run T14
==========

Run T14 (commit b5ffe05) repeated run T12 with the placer's density target
lowered from 0.50 to 0.30, so that the strips along the spine's edges
spread towards its middle.
The table below compares the two runs, with the fill of the outer and the
middle 5 um strips of the spine after hold repair.

================================= ========== ==========
Figure                            Run T12    Run T14
================================= ========== ==========
Fill, south edge strip            0.297      0.208
Fill, north edge strip            0.238      0.183
Fill, middle strips               0.027-0.05 0.054-0.08
Setup at placement (ps)           +41.9      +14.2
Hold buffers                      7,225      7,736
Setup at global route (ps)        -85.6      -138.6
TNS at global route (ps)          -2,365.8   -3,848.5
Hold at global route (ps)         +4.8       +5.0
Global route overflow             0          0
Global route stage (s)            1,041      4,547
================================= ========== ==========

The strips spread only by about a third, and the longer wires cost setup
on the path from ``apri_valid`` to the dispatcher's tone counter, the
worst path in both runs.
The repair on the routed wires took more than four times as long.
Run T14's first routing pass was stopped half way, where the router
counted 15,403 violations against 14,886 at the same point of run T12's
pass, so the spread bought no routing either.

5. Run T12 routed to the end
============================

Run T12's global route was then routed again from the same database with
the router running to the end, the setting that the flow now keeps
(commit f551d9a).
The router converged in 23 passes and 118 minutes on 8 threads, at a peak
of 20.8 GB::

    24896. 4945. 3313. 591. 231. 129. 83. 48. 29. 29. 27. 27. 9. 2. 2. 2. 2. 3. 2. 1. 1. 1. 0.

The routed top has no marker, no antenna violation and no open net.
So the 50 um spine routes clean with the cells gathered at its edges, and
the spreading of section 4 is not needed for routing.
On the extracted wires the flow reads the worst setup paths below at SS.

========================================== ==========
Path                                       Slack (ps)
========================================== ==========
``scan_in[1]`` into lane 4 (shift path)    -34.8
``apri_valid`` into the tone counter       -30.7
``apri_valid`` into the ready register     -29.5
Register to ``scan_out[16]``               -4.7
========================================== ==========

The worst hold path in the flow's report is ``list_data`` into the list
dispatcher's data bank at SS (-61.6 ps), whose clock arrives 160 ps after
the arrival that the flow's input delay assumes.

6. Sign-off checks on the routed top
====================================

Run T12's final stage was run on the routed database, beside run L7's final
lane (runs/lane_l7.rst), and `signoff run` checked its placement,
parasitics, slack, slews, clocks and routing, with the lane's final views.
Placement, parasitics and routing pass, and sign-off asked for the pending
routing row to be removed, since nothing fails under it.
The other three stay open:

============ ==================================================================
Check        Worst item
============ ==================================================================
slack        setup -66.9 ps at SS, ``apri_valid`` into the tone counter (32
             endpoints); hold -22.9 ps at FF, ``list_data`` into the list data
             bank (165 endpoints)
electrical   394 pins over 320 ps of slew at SS, 259 of them on one TIELO net
             that holds the constant west input of column 0's merge stage, at
             7.0 ns
clocks       port skew 116.1 ps at SS and clock slew 133.9 ps at TT at the
             scan output retiming register 16, whose tree leaf stands 80 um
             away (6 of 1,385 port registers over 55.6 ps)
============ ==================================================================

The top was then streamed to GDS, and sign-off's structure, power grid,
static drop and LVS checks passed on it.
LVS asked for the pending row of run T11's shorts to be removed, since
nothing fails under it.
The macro check stays open, because run T12 was placed with the lane's
abstract whose obstructions end at the last cell row, where the final LEF's
reach the outline (12 differences).
Both runs' reports are in runs/top_t12_signoff.txt.

The project's own scripts ran on the same top and lane.
Scan shift through all 36 top chains and the lane's 4, both four-state
simulations, the lane's outline, the SLVT share of both levels (1.0% each)
and the SRAM power (4.187 mW at least) pass.
Flat timing fails at both corners in both modes::

    FAIL flat_timing slow func: setup WNS -76.1 ps on all paths; hold WNS -20.5 ps on all paths; setup WNS -43.0 ps on paths across lanes
    FAIL flat_timing slow shift: hold WNS -28.2 ps on all paths
    FAIL flat_timing fast func: hold WNS -18.1 ps on all paths
    FAIL flat_timing fast shift: hold WNS -21.0 ps on all paths

7. Routed ECO trial
===================

The lane's routed ECO was tried on run T12's routed top, with the lane's
ECO settings and a hold margin of 10 ps, in a scratch folder.
Its repair found 451 hold endpoints and 384 slew violations, added 2,850
cells, resized 252 and moved 57 (at most 1.13 um), and left 5,588 nets to
route.
The route of those nets stopped three times on a pin without access point
(DRT-1231), each on another net, and its third start counted 17,589
markers after its first pass; it was stopped unfinished to free the cores
for run T16's sign-off.
So the top has no routed ECO stage yet.

A DRC run of sign-off on run T12's GDS was started as well and stopped
unfinished for the same reason.

8. Not done
===========

Run T12's routed top was not taken through DRC or a full sign-off run,
since it was placed with the lane abstract whose obstructions end at the
last cell row and with the dispatchers before their change.
The worst paths of flat timing were not listed.
Nothing yet spreads the cells over the spine's middle, such as partial
placement blockages along the lanes' pin edges.
No run tried the stages held by region constraints in place of fixed
registers, or a wider band.
