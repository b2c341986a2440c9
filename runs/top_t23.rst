.. ============================================================================
.. top_t23.rst
.. Run T23: the top rebuilt, with the hold session's route of changed nets
.. ============================================================================

=====================================================================
Run T23: the top rebuilt, and the hold route of the changed nets
=====================================================================

1. What was run
===============

Run T23 is the lane and the top of the committed flow, built from an
empty build folder by `make -j3 lane-handoff top-handoff` at commit
6868e4f (the Makefile of that make had the fifth ECO session, the route
of ``ECO_PASS=hold_full``).
The machine had been replaced since run T22, and its build folder was
lost with run T22's databases and reports.

The lane repeated run L8's stage figures (routed ECO: setup -5.3 ps at
SS, hold +11.8 ps at FF, 5,247.3 um2), and its `signoff run` at commit
6868e4f gave SIGNOFF PASS (setup +4.128 ps, hold +8.622 ps,
38.553 mW).

The top's stages up to detailed routing repeated run T21's figures to
the tenth of a picosecond (runs.rst): 8,131 hold buffers at the hold
stage, setup +44.0 ps and no overflow after global routing, and no
marker after detailed routing (+17.0 ps, hold -40.9 ps at FF on the
extracted wires).

Two stops, each with its cause:

* The top's first detailed route was killed for memory by the kernel in
  its first stubborn-tiles pass, at 38 GB and 65 markers, while the
  lane's `signoff run` ran beside it on the machine's 47 GB. The router
  alone peaks near 43 GB in that pass (runs T20 and T23). Run again
  alone, from the same global route, it ended with no marker in 45
  minutes. From commit ee1b654 every detailed route and every
  `signoff run` that make starts takes one lock, so that make -j never
  runs two of them side by side.
* The hold session crashed (signal 11) after its delay cells, in its
  new report of the endpoints left under the threshold, which read the
  hold search's path ends after setup searches that free them. make then
  deleted 11_eco.odb, the route session's database, with the failed
  recipe. The report was fixed at commit 1bfd236 (pins and slacks are
  read first, as the endpoint search already did), the route session
  ran again by hand from the same patch database, and the hold session
  and its routes ran by hand in the Makefile's order, with the route
  lock; the stamp of the ECO stage was renewed by make at commit
  1bfd236, and the final stage ran by make.

2. Routed ECO, first session and its route
==========================================

The first session and its route repeated run T22's: 1,049 cells added,
1 removed, 157 resized and 25 moved (none more than 0.49 um), 29 delay
cells at hold endpoints, 14 clock buffers of late port registers hung
higher in their subtrees and one clock delay stage at the LLR output's
second slice; 41,229 nets routed to no marker in 45 minutes.
On the extracted wires: setup +30.6 ps at SS, hold -36.8 ps at SS and
-33.0 ps at FF on 17 endpoints, 4 slew violations, clock pin slew
42.2 ps.
The route session ran twice (section 1); its second run, from the same
patch database, read the same figures.

3. Hold session
===============

Changes against run T22's hold session (commits 6868e4f, 1bfd236 and
9a3cede): the threshold is 10 ps (5 ps), a route of the changed nets
only, with a full route left to a session of its own, a report of the
endpoints left under the threshold, and six rounds of delay cells
(three).

On the extracted wires the session read setup +18.2 ps at SS and hold
-26.5 ps at SS and -25.1 ps at FF on 13 endpoints, with 4 slew
violations, which it repaired with 56 cells.
With three rounds it found 158 endpoints under 10 ps and gave them 182
delay cells; 6 endpoints were left under the threshold, all of them the
D and SI pins of three scan input retiming registers, with over 200 ps
of setup to spare: ``scan_in_retime_19`` at -4.9 ps, 21 at +7.2 ps and
18 at +8.2 ps.
Run again with six rounds, the session gave the same 158 endpoints 190
delay cells and left none under 10 ps; 457 nets lost their wires.

The route of those 457 nets stopped once on a pin without access point
(DRT-1231) and started again without that net; its first iteration then
counted 3,965 markers.
On the lane, a route of 1,961 changed nets after 981 delay cells had
stalled at 195 markers from its third iteration to its last, and again
after the retry of the marker nets, so that the route session would have
left a full route to a new session after well over an hour.
To keep the session's time, the route was stopped there, and the step
that the route session takes after such a route (every signal wire but
the clock's removed, 40,988 of them, and the database saved as
11_eco_hold_full.odb) was made by a scratch script; the full route ran
by `flow/eco_route.tcl` with ``ECO_PASS=hold_full``, as the Makefile
runs it.
So the route of changed nets has not yet ended clean on any level: on
the lane it stalled, and on the top it was stopped.

4. Lane trial of the route of changed nets
==========================================

Before the top's hold session, the new route was tried on the lane of
run T23, whose settings have no hold session, in a scratch copy of the
checkout at commit 6868e4f with ``eco_final_hold`` at 20 ps and two
rounds: 963 endpoints got 981 delay cells and 1 endpoint was left under
20 ps, and 1,961 nets lost their wires.
Their route stopped once on a pin without access point (the SI pin of
``u_candidates/candidates[473]_reg``), and the retry fell from 2,029
markers to 195 by its third iteration and stayed there to its last;
routing the 206 nets that the markers named again left 195 markers
again, 23 minutes after the route began.
The markers lay between the new cells' nets and the untouched wires
beside them (shorts, end-of-line keep-outs and spacing on M2 and M3),
which that route does not move.
The route session then removed every signal wire but the clock's and
saved 11_eco_hold_full.odb, and the session of ``ECO_PASS=hold_full``
routed its 43,824 nets to no marker in 22 minutes: setup -0.0 ps at SS,
hold +23.4 ps at SS and +17.9 ps at FF (+11.8 ps before the session).

5. Full route of the hold session
=================================

The session of ``ECO_PASS=hold_full`` routed the 41,445 signal nets of
11_eco_hold_full.odb to no marker, with no retry, in 50 minutes.
On its extracted wires, against the hold session's figures before its
cells:

=============================== ============ ============
Figure                          Before       After
=============================== ============ ============
Setup at SS (ps)                +18.2        +28.8
Hold at SS (ps)                 -26.5        -1.5
Hold at FF (ps)                 -25.1        -0.1
Hold endpoints under 0          13           3
Slew violations                 4            2
Clock pin slew (ps)             42.2         42.3
=============================== ============ ============

The three hold misses are ``list_data[254]`` and ``list_data[214]`` into
the list dispatcher's beat registers (-1.5 and -0.4 ps) and
``u_apri_dispatch/beat_data[57]_reg`` to ``u_llr_out/llr_data[42]_reg``
(-0.1 ps); the session had left every endpoint at 10 ps or more on the
wires before the route.
The two slew violations are the inputs of two wire buffers,
``wire7239/A`` at 353.2 ps and ``wire33037/A`` at 327.5 ps against
320 ps.
So the full route of every signal net moved hold by more than the
session's 10 ps threshold on the list stream's port paths, whose long
nets from the west edge it routes anew each time, as it did in run T22
at the 5 ps threshold (-2.6 ps on 2 endpoints).
What would keep those paths as timed is a route that leaves the wires
of unchanged nets where they are: the route of changed nets, which has
stalled on markers against untouched wires beside the new cells on the
lane, or a full route that keeps the port nets' wires. Neither has been
tried on the top.

The final stage and the GDS ran by make from the full route's database
(12_final 196 s, GDS 24 s). The routed top, written by `make
top-routed-picture` from it, is runs/pictures/mdet_routed_t23.png: the
spine between the two rows of four lanes, as in run T20.

6. Sign-off
===========

`signoff run signoff/mdet.toml -D build=build -D lane_views=final
--record -j 10`, at commit 41fa537 on the final database of section 5,
with the lane's own run of section 1 beside it (runs/top_t23_signoff.txt,
58 minutes): SIGNOFF FAIL, 26 checks passing, clocks failing only on its
stale pending row, slack and electrical open.

* Slack: setup +17.8 ps at SS (met in both modes); hold met at SS and TT,
  and -0.124 ps at FF in both modes on 1 of 20,548 endpoints,
  ``u_apri_dispatch/beat_data[57]_reg/QN`` to
  ``u_llr_out/llr_data[42]_reg/SI``, the path that the flow read at
  -0.1 ps. The list stream's port paths that the flow read at -1.5 and
  -0.4 ps at SS pass sign-off.
* Electrical: slew at ``wire7239/A`` 353.2 ps and ``wire33037/A``
  327.5 ps at SS against 320 ps (``wire7239/A`` 323.2 ps at TT), as the
  flow read them.
* Clocks: every item passes, port skew among them (run T20: 89.3 ps at
  SS on 21 port registers); the check fails only because its pending
  row no longer names a failure, and the row is removed.
* Passing as in run T20: DRC (no judged marker on 510 windows), LVS,
  routing, levels (each lane counted with its own run's 38.55 mW),
  power (338.2 mW), the static drop, equivalence and the RTL check.

The project's scripts (`tests/signoff_scripts.sh`, at the same commit):
8 of 9 pass; flat timing fails on hold at FF, -0.1 ps in both modes on
the same path, with setup +17.8 ps and hold +8.7 ps at SS (+85.7 ps and
+47.2 ps across the lane boundaries).

What is left on run T23 is one hold endpoint 0.124 ps short and two
slew pins, all moved there by the hold session's full route after the
session had left them with margin; a last scripted pass on the routed
database that touches only those nets (a delay cell at the SI pin, the
wire buffers' drivers sized up) and routes them alone is the next step.

Correction, from run T24 (runs/top_t24.rst): the two slew pins were not
moved there by the full route. The hold session's own report before its
cells (11_eco_hold_before.rpt) already lists ``wire7239/A`` at 353.1 ps
and ``wire33037/A`` at 327.4 ps, after the first session's route: both
are list stream port nets, which every session of the ECO leaves as
routed, and the hold session's repair, which times nets by wire load
models (EST-0027), did not see them. Only the hold endpoint was moved by
the full route.
