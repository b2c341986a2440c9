.. ============================================================================
.. top_t25.rst
.. Run T25: both levels from an empty folder, on the RTL with four-stage edge
.. reset synchronizers
.. ============================================================================

=========================================================================
Run T25: both levels from an empty folder, four-stage edge synchronizers
=========================================================================

1. What was run
===============

Run T25 is `make -j3 signoff` in a clean checkout at commit bb03e76,
beside the locked limits, with an empty build folder (the machine's
earlier build folder was gone).
Commit bb03e76 lengthened the top's two edge reset synchronizers, which
gate the stream ports, from two stages to four: after an ``rst_n`` pulse
with no rising ``clk`` edge inside it, the ports reopened at the second
edge while the column registers behind them were first reset at the
third (bench run ``rst_short``, which fails on the two-stage gates and
passes on the four-stage ones).
The lane's RTL did not change.
The run was made without ``RECORD`` and ``RELEASE_BARS``, so it is not a
release run.
Its lane was built up to the placed abstract by a first make call at
commit 1f3fcd8, whose lane inputs are the same files; the make call at
bb03e76 found those stages up to date by their content.

2. Lane
=======

The lane repeated run L8's stage figures (runs.rst) and its sign-off:
`signoff run signoff/mdet_lane.toml` by make gave SIGNOFF PASS, 29
checks passing, setup +4.128 ps and hold +8.622 ps, 38.553 mW.
The lane's B0 round was held back by hand once its first session had
run, so that the top's detailed routes and sign-off took the route lock
first, and it was stopped with the make call (section 4).
After the top's ECO was stopped, `make -j2 signoff-lane-b0` at commit
b03ee92 made the lane's ECO again, since the ECO script had changed (its
databases came out the same, and make rebuilt nothing after it), then
the lane's B0 round, which repeated run L8's (142 of 1,274 instances
changed, largest move 4.806 um, no marker), and its sign-off:
SIGNOFF PASS at 1069.5 ps, 30 checks passing, setup +9.071 ps, hold
+8.822 ps, 39.666 mW.

3. Top through detailed routing
===============================

Synthesis counted 12 reset synchronizer flops (two for each of the
centre and ``hclk`` synchronizers, four for each edge one).

=============================== ============
Figure                          Run T25
=============================== ============
Setup after placement (ps)      +49.8
Tree buffers                    1,634
Delay stages                    421
Hold buffers at the hold stage  7,920
Setup after global route (ps)   +42.4
Overflow after global route     0
Detailed route (minutes)        62
Markers after detailed routing  1
Setup after routing (ps)        +22.9
Hold after routing (ps)         -36.0
=============================== ============

The one marker is an M3 spacing between VSS and the signal net
``net31910``, at (322.78, 162.56) um; every signal net is routed again
by the ECO's route session.

4. Routed ECO at commit bb03e76
===============================

The first session added 1,325 cells, removed 2, resized 147 and moved 31
(none more than 0.81 um), split 1 port net and hung 22 clock buffers of
late port registers higher in their subtrees.
Its route of 41,228 nets ended with no marker in 63 minutes, and read
setup +21.7 ps at SS and hold -105.7 ps at SS and -65.9 ps at FF on 201
endpoints, all at the list dispatcher's data registers.

Cause, read on the routed database (11_eco.odb and its SPEF, by a scratch
script): the clock of ``u_list_dispatch/beat_data[160]_reg`` arrived at
1,042.2 ps at SS, against a register mean near 757 ps.
The session had hung five single-register leaf buffers (95.1 to
110.4 ps late) on the output of the slice's clock gate, an ICGx1, which
had driven one buffer, and twelve of the slice's sixteen leaf buffers on
the net of the buffer below it, which had driven four.
The gate then drove six buffers spread over about 70 um (21.6 fF) with
121.3 ps of delay and 272.7 ps of slew, and the buffer below it sixteen
(74.4 ps), so every register of the slice came out later instead of
earlier.
Each move's saving was read on the tree as it stood, without the load
that the other moves add to the same net.

The hold session then added 1,211 delay cells in 6 rounds and left 99
endpoints under 10 ps, the worst at -30.9 ps
(``u_list_dispatch/beat_data[223]_reg/D``). Its full route was stopped,
since the run could not pass.

Fix, commit 8d6f097: the climb stops below a clock gate, and a net takes
at most ``eco_port_trim_net_loads`` (2) hung buffers. On the same
detailed route, the first session then hung 12 buffers; the clock buffers
of the slice's registers that are 40 to 52 ps late and of five leaf
buffers 95 to 110 ps late stay where they are or climb one level, so
sign-off's port skew limit (55.6 ps at SS) may not be met by them.

5. Routed ECO at commit 8d6f097
===============================

The ECO sessions, the touch stage, the final stage, the GDS and the
top's sign-off run by hand in the Makefile's order, from the same
detailed route, with the route lock, started at 23:33 UTC.
The first session (171 s) added 1,399 cells, removed 2, resized 147,
moved 31 (none more than 0.81 um) and added 5 clock delay stages at port
register gates.
Its route of 41,301 nets left one marker after 63 iterations, its retry
of that net left two, and the session then began to route all 41,272
signal nets again (at 01:05 UTC), as the route session does after a
failed retry.
That route was stopped at 01:12 UTC, before its end, since the hold
session and sign-off could not end within the session, and the machine
was used for the trial below.

6. Why the list dispatcher's registers are late
===============================================

Read on the detailed route (11_detail_route.odb and its SPEF, scratch
scripts):

* The five leaf buffers that the ECO finds 95 to 110 ps late each drive
  one or two ``u_list_dispatch/beat_data`` registers of the data slice
  ``gen_slice[1]``, 0.3 um from them, at x = 125.6 to 167.8 um. Their
  input nets are two of the slice's sixteen leaf nets, driven from
  x = 204.6 and 208.7 um: the nets' pin boxes have half-perimeters of
  83.9 and 94.7 um, and each carries 7 and 9 loads.
* On the extracted wires the stage from the leaf net's driver to a leaf
  buffer's output takes 57.7 to 67.3 ps, against 24.6 to 37.9 ps for the
  slice's other leaf stages.
* A trial (not committed) judged each climb move on clock wires
  estimated from the placement, before and after it. There the latest
  port register of the slice reads 801.6 ps, about 45 ps after the mean,
  and no move brought it earlier by 1 ps without making another register
  of the subtree up to 24 ps later: every move was undone. The placed
  estimate does not show the routed delay of these long leaf nets, so it
  cannot judge the climb, and the trial was dropped.

The cause lies in the tree stage: the slice's leaf buffers stand about
40 to 80 um east of the registers that the floorplan fixes next to the
west edge column. This has not been changed.
On the tree stage's database (8_cts.odb), the slice's leaf nets 8 and 0
are the two longest leaf nets behind any clock gate (pin box
half-perimeters of 94.7 and 83.9 um); the longer clock nets are the
taps' own upper nets.
A trial tree stage (not committed) with a sink cluster diameter of 30 um
(``-sink_clustering_max_diameter``) on the same placement left those two
leaf nets as they were (94.7 and 83.9 um), with 41 leaf buffers in place
of 33 and 1,612 tree buffers in place of 1,634: the builder's clustering
does not reach the gated slice's leaf level.
