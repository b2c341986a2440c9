.. ============================================================================
.. top_t21.rst
.. Run T21: the top with wired port budgets after the tree and the port trim
.. ============================================================================

=====================================================================
Run T21: wired port budgets after the tree, and the port trim
=====================================================================

1. What was run
===============

Run T21 is the top of the committed flow, built by `make top-gds` in the
main build folder against run L8's final lane views; the lane was not
rebuilt.
Its floorplan, power grid and scan stages ran again at commit 169b624
and gave databases identical to run T20's, byte for byte; the stamps of
global placement, repair and detailed placement, which changed only with
the SDC's input hold margin (a hold figure, which those stages do not
repair), were renewed by hand, and their databases are run T20's.
From the clock tree on, every stage ran at commit 87e4dc2 (tree to
detailed routing) and 169b624 (routed ECO), each by make.
The lane's ECO stamp changed with the ECO scripts, whose new steps the
lane's settings never reach (no port balance, no port trim, no hold
session), and was renewed by hand, as for runs T19 and T20.

The changes against run T20, each from a miss of T20's sign-off run or
its record:

================================= ==========================================
Change                            Miss of run T20
================================= ==========================================
Stages after the tree read the    the flow read the port budgets from a
SDC once without port references, register picked on clock arrivals
estimate the clock wires and read without wires (896.4 ps against a mean
it again; no input hold margin    of 790.1 ps at SS), 4,096 hold buffers
(87e4dc2)                         in the ECO, hold -9.3 ps at sign-off
ECO: port registers found through port skew 89.3 ps on 21 registers,
any depth of logic; late port     late within their gate groups; column
registers' clock buffers hung     3's merge stage gate pulled in by four
higher in their subtrees before   stages on three-gate port registers,
the groups are balanced (169b624) its registers 138 ps ahead of the mean
ECO hold session: port nets left  the session buffered 20 list port nets,
alone; after one retry on a pin   stopped three times on SE pins without
without access point, the full    access point of untouched instances and
route (169b624)                   nets, and its markers did not converge
================================= ==========================================

2. Results up to detailed routing
=================================

The tree stage gave run T20's tree again (415 delay stages, 1,618 tree
buffers, balance target 738.7 ps at SS), since its own steps did not
change; its timing is read on the estimated clock wires from here on.

=============================== ============ ============
Figure                          Run T20      Run T21
=============================== ============ ============
Setup after the tree (ps)       +44.5        +30.1
Hold buffers at the hold stage  6,142        8,131
Setup at the hold stage (ps)    -62.2        +37.3
Setup after global route (ps)   -69.4        +44.0
Overflow after global route     0            0
Detailed route (minutes)        48           43
Setup after routing (ps)        +20.9        +17.0
=============================== ============ ============

Run T20's setup figures from the hold stage to detailed routing were
read against the late reference register; run T21's read the wired one.

3. Routed ECO
=============

The ECO's first session read setup +19.9 ps and hold -31.5 ps at SS and
-41.7 ps at FF on 93 endpoints on the routed wires (run T20: -88.4 ps
and -93.1 ps on 703), and found 1,359 port registers on ``clk`` through
any depth of logic (sign-off counts 1,363).
It hung 14 clock buffers of late port registers one to three levels
higher in their subtrees (scan retiming flops and list dispatcher
registers, estimated 41.4 to 104.6 ps after the mean, moved 32.8 to
117.0 ps earlier), added one delay stage at the LLR output's second
slice (25.8 ps ahead) and pulled no gate in.
Its repair added 173 buffers for slew, resized 156 cells, inserted 32
hold buffers and 29 delay cells at hold endpoints: 1,049 cells added,
157 resized, 25 moved, none more than 0.49 um.
The route session routed 41,229 nets to no marker in 42 minutes (all
signal nets along their guides, as from run T16).
On its extracted wires it read setup +30.5 ps, hold -36.5 ps at SS and
-33.1 ps at FF on 17 endpoints, and 4 slew violations.

Read on the route session's database, the 1,359 port registers lay
between 43.8 ps ahead of the mean and 43.7 ps after it at SS (sign-off
allows 55.6 ps).
The estimate by which the trim chose its levels was not borne out for
every buffer: the leaf buffer of ``scan_in_retime_19``, hung one level
higher with an estimated gain of 45.6 ps, loaded its new net to 41.9 fF
and now takes 89.2 ps behind a slew of 55.8 ps, so that the register
lies 43.7 ps after the mean (50.0 ps before the trim), and the hold
misses of the route session are the scan input retiming registers
behind it.

4. Hold session
===============

The ECO's third session (`flow/eco_hold.tcl`) ran by hand at commit
97f2552 on the route session's database, since its script had changed
after the route session.
On the extracted wires it repaired slew with 47 cells, found 47
endpoints under 5.0 ps of hold with setup to spare and gave them 67
delay cells in three rounds; 205 nets lost their wires.
Its detailed route of those nets, in the same session, stopped once on a
pin without access point (DRT-1231, the SE pin of
``gen_column[1].u_apri_stage/data[8]_reg``, on a net that the session had
not changed); the retry, routed to the router's end, left 1,138 markers,
and the full route of 41,314 signal nets that followed, still in the
same session, left 1,138 again.
The stage failed (FLW-0130) and saved no 11_eco.odb.
Run T21 has no final stage and no sign-off run.

The marker report of that session was not read: the machine that held
the build folder was replaced before it was, and the folder was lost
with it.
What the figures show is that a full detailed route in the hold session
ended where the route of the changed nets had, while the route session,
which starts from a saved database in a process of its own, has ended
every run of the top since run T16 with no marker (41,229 nets in run
T21, 42 minutes).
Run T20's hold session, routed in the same way, also stopped on SE pins
of untouched instances and did not converge.

5. Change after run T21
=======================

The hold session no longer routes: like the first session, it saves its
database with the nets to route (every signal net but the clock nets,
as ``eco_reroute_all`` asks) as 11_eco_hold_patch.odb, and the route
session (`flow/eco_route.tcl` with ``ECO_PASS=hold``) routes it in a
process of its own and saves 11_eco.odb only with no marker left.
Its reports and figures carry the hold session's names
(11_eco_hold_drc.rpt, 11_eco_hold.rpt and the ``final_`` lines of
eco.txt).
A session that adds or resizes no cell saves nothing, and the route
session then leaves 11_eco.odb as it is.
The setting ``eco_final_access_retries`` is gone: the hold session's
route has the route session's retries.

The first and the hold session now share their search for hold endpoints
and their delay cell insertion (`flow/eco_procs.tcl`), which hands the
pins over in the order of their names.
Sorted as objects, as before, the pins came in the order of their
addresses, which changes from process to process: two hold sessions on
the same lane database inserted the same 981 delay cells under other
names and in another order, and their saved databases differed.
With the pins in name order, two such sessions saved identical databases,
and the first session, run again on the lane's routed database, saved a
patch database identical to the one of the lane's own build (that lane
session inserted no delay cell).

The change was tried on the lane, whose settings have no hold session,
in a scratch copy of the checkout with ``eco_final_hold`` at 20 ps and
two rounds, on the lane's routed ECO database rebuilt in this folder;
its figures are in the README's status.
The top has not run it yet.
