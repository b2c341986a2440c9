.. ============================================================================
.. top_b0.rst
.. B0 timing ECO rounds on the top
.. ============================================================================

=====================================
B0 rounds on the top
=====================================

1. What was run
===============

The top's B0 round is the lane's (``flow/b0_eco.tcl`` and
``flow/b0_eco_route.tcl``), with the top's settings: the lanes are timed
by the views of the lane's B0 round, written from its final database one
corner a session, and hold is repaired to the top's 10 ps.
The round holds the port nets, every clock net and clock driver and the
port cells, counts its changed and added cells against the A0 top's
instances, of which 3% is the budget, and stops past that or past 5 um of
movement.
``tests/b0_over_budget.sh --top`` starts a round from a top with 4% of
its cells changed (1,920 against a budget of 1,248), which stopped on the
budget.

A trial round ran on run T18's top at commit a783169, and a round on run
T19's top at commit d75811c.
Neither A0 top passes sign-off, so neither round was judged by the full
B0 `signoff run`.

2. Rounds
=========

The rounds' figures are listed below, counted against the A0 database,
with the flow's slacks at 1069.5 ps on the round's routed wires.

===== ========= ===== ======= ===== ========= ============= ============= ============ =======
Round A0 top    Added Resized Moved Move (um) Setup SS (ps) TNS SS (ps)   Hold FF (ps) Markers
===== ========= ===== ======= ===== ========= ============= ============= ============ =======
1     T18       74    12      9     0.27      -52.4 / -52.5 -74.4 / -75.5 -3.2 / +10.0 0
1     T19       88    7       0     0.00      -6.4 / n/a    -8.3 / n/a    +5.6 / n/a   50
1     T20       93    23      0     0.27      -13.1 / n/a   n/a           -9.1 / n/a   n/a
1     T24       67    6       2     0.27      -9.4 / +18.3  -11.1 / 0.0   +5.1 / +0.8  0
===== ========= ===== ======= ===== ========= ============= ============= ============ =======

Each slack is given before and after the round.
Run T18's setup misses are the lane scan inputs that run T19 retimes.
On run T19 the round's repair met setup by sizing 7 cells (the flow's
worst slack +39.9 ps on its placement estimate, 3 endpoints under 0 ps
before) and hold by 88 buffers (+10.0 ps), 95 of 40,190 instances against
a budget of 1,205.
Its route of the 200 changed nets left 31 markers, the nets that they
named left 50, and the round then began a full detailed route of the
41,127 signal nets, which had not ended when this record was written, so
the round has no routed figures.
On run T20 the round's first session ran by hand into a scratch folder
at commit ad4fe70, on the final database of run T20 (section 1 of
runs/top_t20.rst): it found 2 setup endpoints under 0 ps at 1069.5 ps
(-13.1 ps at SS) and 4 hold endpoints (-9.1 ps at FF), resized 23 cells
and inserted 54 hold buffers, 116 of 42,366 instances against a budget of
1,270, and moved none more than 0.27 um; its route session was not run.
The same session at commit 2de4b04, which read the SDC with the 35 ps
input margin of the stages before routing, read hold -44.4 ps at SS on
610 endpoints and stopped on the budget at 2,869 instances, as the round
script must.

Run T24's top is the first A0 top that passes sign-off (SIGNOFF PASS,
runs/top_t24.rst). The round on it ran by `make BUILD=build lane-b0
lane-b0-views top-b0` at commit e593d8a: the lane's round repeated run
L8's (142 of 1,274 cells changed, setup -17.7 to -0.5 ps at SS in the
flow, no marker), and the top's first session found 3 setup endpoints
under 0 ps at 1069.5 ps (-9.4 ps, TNS -11.1 ps at SS; hold +5.1 ps at
FF), added 67 cells and resized 6, 73 of 40,571 instances against a
budget of 1,217, and moved none more than 0.27 um. Its route of the 148
changed nets counted 59 markers at 40% of its first iteration, and it
was stopped there: the round script would have routed every signal net
again in the same session, which the A0 ECO no longer does. From commit
e4b8995 the round's route follows the A0 ECO's at the top: its nets go
to a full route in a session of its own (``B0_PASS=full``), and markers
that route leaves go to a session that routes their region again
(``B0_PASS=markers``). Those sessions ran by hand in the Makefile's
order on the round's patch database, at commit e4b8995: the full route
of 41,350 signal nets ended with no marker in 48 minutes (so the marker
session had nothing to do), and the session filled the rows and wrote
the round's files. In the round session's own timing at 1069.5 ps
(extracted wires, SDC read before the SPEF): setup +18.3 ps at SS with
no endpoint under 0, TNS 0; hold +0.8 ps at FF and -0.3 ps at SS on 1
endpoint, ``list_data[214]`` into the list dispatcher. The round's GDS
was streamed by hand as the Makefile streams it. A partial `signoff run signoff/mdet_b0.toml --only
slack,electrical -j 10` at commit 2cf9c76 (runs/top_b0_t24_slack.txt,
11 minutes) passed both: slack 42 of 42 items at 1069.5 ps, with worst
setup-side slack +15.2 ps and hold +9.7 ps, and electrical 13 of 13.
It is SIGNOFF PARTIAL, not signed off: the full B0 run, with the lane's
B0 run beside it, has not been made; the round has no touch stage of
its own.

On run T18 the partial sign-off run (``--only slack,clocks,frozen``) passed
the frozen check and read setup -66.9 ps at SS on the same scan input
path, hold +10.0 ps at FF, and run T18's clock misses.
