.. ============================================================================
.. top_t24.rst
.. Run T24: the routed ECO again, with port nets split and a touch stage
.. ============================================================================

=====================================================================
Run T24: the routed ECO again, port nets split, and the touch stage
=====================================================================

1. What was run
===============

Run T24 is the top's routed ECO and final stage made again by `make
BUILD=build top-handoff`, started on the working tree that became
commit 911986d (it differed only in the touch stage's hold procedure,
which that commit fixed before the stage ran), from run T23's detailed
route (11_detail_route.odb and its SPEF, built at commit 6868e4f) and
with run T23's lane (run L8's figures, SIGNOFF PASS).
The build folder of run T23 had survived the end of the last session.

Changes against run T23, each from a finding on run T23's databases
(section 2):

* The ECO's first session splits every port net with a load pin over
  the slew limit on the routed wires: a buffer
  (``eco_port_slew_buffer``, BUFx4) halfway between the port and the
  pin (``split_slew_nets``).
* The hold session's nets go to the full route of the fifth session at
  once (``eco_final_full_route``), with no route of the changed nets.
* A touch stage after the ECO (`flow/eco_touch.tcl`, stage 11_touch)
  that adds no cell and moves no wire: the driver of each pin over the
  slew limit is swapped to its twin at the next faster threshold
  voltage, and each endpoint under 5 ps of hold gets cells of its worst
  hold path swapped to their twins at the next slower one; a twin has
  the same size, pins and obstructions on routing and cut layers (in the
  kit's LEF, the low and regular threshold cells differ only in their
  implant layers). Its guard stops the stage if any cell was added,
  removed or moved, any other master changed, or any net's pins changed
  (`tests/touch_guard.sh` plants each of those and sees the guard find
  it).

The lane's ECO stamp changed with the shared ECO scripts, whose lane
path (the first session and its route; the lane has no hold session and
no touch stage) did not change. The lane's ECO ran again once by make,
on an uncommitted first version of these scripts after commit 2b42379,
and gave the same databases and the same final views (SHA-256 of 11_eco.odb, the Liberty views, LEF, netlist,
SDC and GDS identical to run T23's; only the SPEF files differ, in
their header). Its stamp was then renewed by make, twice, after later
changes to procedures that the lane's path does not call, and its
databases were kept.

2. Findings on run T23's databases
==================================

Read on run T23's routed ECO (11_eco.odb and SPEF, by scratch scripts):

* Hold: 1 endpoint under 3 ps (the -0.1 ps path at FF), 2 under 5 ps and
  31 under 10 ps.
* The two slew pins are the first buffers of two list stream inputs:
  ``list_data[694]`` runs from the west edge at y = 270 um to
  ``wire7239`` at (50, 173) um, 33.4 fF of wire, and ``list_data[717]``
  from y = 279 um to ``wire33037`` at (33, 172) um, 30.0 fF. Both were
  already over the limit after the first session's route (353.1 and
  327.4 ps, 11_eco_hold_before.rpt), since every ECO session leaves port
  nets as routed; run T23's record said the full route had moved them
  there, which it corrects.
* The hold session's `repair_design` runs with no estimated parasitics
  and times nets by wire load models (EST-0027): in run T23 it found 224
  pins over the limit with its 20% margin, where 4 were over it on the
  extracted wires, and added or resized 56 cells. It is kept as it
  stands in the hold session; the touch stage does not use it.

Trials of a touch that adds cells, each on a copy of run T23's routed
ECO (scratch):

* Delay cells at the endpoints under 5 ps and `repair_design` at the hold
  session's margin buffered 190 nets by its wire load view and sped one
  list stream path up to -17.5 ps of hold, which three rounds of delay
  cells left there; dropped.
* Delay cells and a buffer halfway along each of the two port nets (8
  nets to route): the route of those nets stopped on a scan enable pin
  without access point (DRT-1231) of an untouched register, then held
  116 markers (shorts of the new nets to VSS on M3 and to existing nets
  on M6) through 64 iterations; stopped. The buffers, placed toward the
  middle, were moved by legalization to the free sites at x = 7 um
  beside the ports; on the estimated wires of the global route the two
  pins then read 72 ps.
* Threshold swaps only (the touch stage as committed): 2 cells swapped
  (``u_apri_dispatch/beat_data[57]_reg`` to SDFHx1 at the regular
  threshold, hold -0.12 to +8.35 ps; a delay cell to its regular twin,
  +3.41 to +5.38 ps), hold at FF -0.1 to +5.4 ps in the flow, setup
  unchanged, no endpoint left under 5 ps; the two port-driven slew pins
  have no driver cell to swap.
* With a 250 ps slew limit planted on the same database (2,314 pins
  over it), the slew swaps changed 338 drivers and left 1,935 pins over
  it.

3. Routed ECO, first session and its route
==========================================

The first session split the two port nets (``eco_port_slew_0`` on
``list_data[717]``, ``eco_port_slew_1`` on ``list_data[694]``) and
otherwise repeated run T23's: 1,051 cells added (1,049 and the two
buffers), 157 resized, 25 moved (none more than 0.49 um), 29 delay
cells. Its route of 41,231 nets ended with no marker in 41 minutes.
On the extracted wires: setup +30.9 ps at SS, hold -36.3 ps at SS and
-32.5 ps at FF on 15 endpoints, and 1 slew violation
(``gen_column[3].u_tone_stage/_1172_/Y`` at 325.8 ps); the two port
nets' pins are no longer over the limit.

4. Hold session and full route
==============================

The hold session read setup +18.5 ps and hold -25.9 ps at SS and
-24.5 ps at FF on 12 endpoints, with 1 slew violation, for which its
`repair_design` changed 49 cells; it gave 146 endpoints under 10 ps 178
delay cells in 5 rounds and left none, and 419 nets lost their wires.
The route session removed every signal wire but the clock's (41,012)
at once and saved 11_eco_hold_full.odb (33 s).

The fifth session (``ECO_PASS=hold_full``) routed the 41,431 signal
nets in about an hour and left one marker: M3 spacing at (387.83,
142.58) um between the scan enable net ``net31788`` (48 SE pins, driven
by ``place31789``) and a VSS via stack of the grid, at the lower edge of
``gen_column[1].u_tone_stage/data[760]_reg`` under an M7 strap. Its
retry of that net left the same marker, reported twice, and the code of
that commit then routed every signal net again in the same session
(40 minutes), which ended on the same marker. The stage failed
(FLW-0124), its database was kept as 11_eco_hold_full_markers.odb, and
make deleted 11_eco.odb with the failed recipe.

From commit e6aec5c such markers go to a sixth session
(``ECO_PASS=hold_markers``), which routes again, in a process of its
own, every net of the cells within 2 um of each marker
(``eco_marker_window``), and the fifth session no longer routes every
net a second time. That session ran by hand with the route lock, on the
kept database: 49 nets, 275 markers after its first iteration, none
after its seventh, 12 minutes. It saved 11_eco.odb. In the route
session's own timing (SDC read before its SPEF): setup +32.1 ps at SS,
hold -1.6 ps at SS and +1.7 ps at FF, 1 slew violation
(``gen_column[0].u_merge_stage/data[34]_reg/D``, 326.9 ps).
The ECO stage's stamp was then renewed by make at commit e6aec5c, which
also made the lane's ECO again with the committed scripts (19 minutes):
its 11_eco.odb came out identical to run T23's (SHA-256).

5. Touch stage
==============

The touch stage ran by make at commit e6aec5c (85 s). On the extracted
wires, read as sign-off reads them (SPEF before the SDC):

=============================== ============ ============
Figure                          Before       After
=============================== ============ ============
Setup at SS (ps)                +19.9        +19.9
Hold at SS (ps)                 +9.5         +9.5
Hold at FF (ps)                 +1.8         +5.1
Hold endpoints under 0          0            0
Slew violations                 1            0
Cells swapped                                2
=============================== ============ ============

* Slew: the driver of ``gen_column[0].u_merge_stage/data[34]_reg/D``,
  ``place23922``, to BUFx3 at the super-low threshold.
* Hold: ``u_apri_dispatch/beat_data[57]_reg`` to SDFHx1 at the regular
  threshold, +1.84 to +10.56 ps at ``u_llr_out/llr_data[42]_reg/SI``,
  the path that run T23's sign-off read at -0.124 ps.
* No endpoint was left under 5 ps, and the guard found nothing but the
  two masters changed.

The final stage (174 s) and the GDS (22 s) ran by make.

6. Sign-off
===========

`signoff run signoff/mdet.toml -D build=build -D lane_views=final
--record -j 10`, at commit ee817cc on the final database of section 5,
with the lane's own run beside it (runs/top_t24_signoff.txt, 61
minutes): SIGNOFF PASS, 29 checks passing; not applicable: frozen,
antenna, rebuilt, faults and record (14 figures written to
runs/signoff.csv).

* Slack: setup +32.1 ps at SS (``gen_column[2].u_merge_stage/valid_reg``
  into the clock gate of column 3's merge stage), recovery +19.9 ps
  (``rst_n``), hold +5.1 ps, every item met in both modes and at every
  corner; the list stream's hold at SS reads +9.5 ps.
* Electrical: 13 of 13 items, no slew pin over 320 ps.
* Clocks: port skew 44.9 ps at SS against 55.6 ps (1,363 port
  registers), clock pin slew 37.1 ps at TT against 60 ps.
* Static drop 1.23% on VDD and 1.01% on VSS against 2%, power
  338.19 mW with each lane at its own run's 38.55 mW; DRC with no judged
  marker on 510 windows, LVS, routing and levels pass.
* A first start of this run, at commit e6aec5c, was stopped after 7
  minutes, since the pending rows of run T23's hold and slew misses were
  still listed and sign-off fails a row under which nothing fails; the
  rows were removed at commit ee817cc and the run started again.

The project's scripts (`tests/signoff_scripts.sh`, at commit e6aec5c,
on the same databases): 9 of 9 pass; flat timing of the assembled
hierarchy reads setup +19.9 ps and hold +5.1 ps over both corners and
both modes.
