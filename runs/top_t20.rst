.. ============================================================================
.. top_t20.rst
.. Run T20: the top with the denser upper grid and the routed port budgets
.. ============================================================================

=====================================================================
Run T20: the top with the denser upper grid and routed port budgets
=====================================================================

1. What was run
===============

Run T20 is the top of the committed flow, built by `make top-handoff` in a
build folder of its own from the power grid on, against run L8's final
lane views.
The lane was not rebuilt: the run's folder names the lane's folder of
runs L8 and T19.
Its stages up to detailed routing ran at commit 0e72e1f, and its routed
ECO at commit fff95f1.
The ECO's third session, which repairs slew and hold on the extracted
wires, was stopped after its route diverged (section 3), so the final
stage and the GDS were run by hand, with the committed scripts, on the
database of the ECO's route session; make's stamps do not cover them.
The lane's ECO stamp changed with the ECO scripts of both levels, whose new steps
the lane's settings never reach, and was renewed by hand, as for run T19.
The top's stamps up to detailed routing changed with the SDC, whose
35 ps input margin the stages before routing keep, and were renewed by
hand.
Two ECO routes were stopped by the machine's memory (section 3).

The changes against run T19, each from a miss of T19's sign-off run:

================================= ==========================================
Change                            Miss of run T19
================================= ==========================================
Top grid with M7 at 5 um, M8 at   static drop 4.22% (VDD) and 6.60% (VSS)
5 um and M9 at 10 um, the feed    against 2%, with each lane at its own
points on the chip's 40 um lines  run's 38.55 mW
(commits 0cc97e8, 5ae99dc)
ECO: late port register gates     port skew 114.3 ps on 6 list dispatcher
lose delay stages (0e72e1f)       registers late against the mean
ECO hold session: slew repaired   5 pins of column 3's tone stage at up to
on the extracted wires (f701899)  340.6 ps of slew
Routed sessions read the SPEF     hold -17.7 ps (SS) and -13.6 ps (FF) at
before the SDC, as sign-off does  the list inputs, removal -4.0 ps from
(cde2e81); before routing, 35 ps  ``rst_n``, where the flow read +12.2 ps
of extra input hold (0e72e1f)     and +5.6 ps
================================= ==========================================

2. Results up to detailed routing
=================================

The figures of each stage are listed below against run T19.
The flow's setup figures from the tree to detailed routing count the port
budgets from a register that the SDC picked on clock arrivals without
wires (section 3); the routed figure is the ECO's, which reads the SPEF
first.

=============================== ============ ============
Figure                          Run T19      Run T20
=============================== ============ ============
Scan flops                      7,101        7,101
Leaf buffers for slow clock     27 for 73    29 for 99
pins
Tree balance target, SS (ps)    739.5        738.7
Lane clock pins, SS (ps)        409.7-423.6  403.6-420.9
Delay stages                    433          415
Tree buffers                    1,607        1,618
Hold buffers at the hold stage  7,574        6,142
Setup after the tree (ps)       +44.1        +44.5
Setup after global route (ps)   +43.7        -69.4
Overflow after global route     0            0
Detailed route (minutes)        60           48
Setup after routing (ps)        +25.8        +20.9
=============================== ============ ============

Run T20's setup miss at global routing is the recovery of ``rst_n`` into
the east reset synchronizer, counted from a reference register at
896.4 ps where the register mean was 790.1 ps at SS; read on the routed
wires with the SPEF first, the same path has +36.8 ps.

3. Routed ECO
=============

Every stage before routing reads the SDC before its parasitics, so the
register nearest the mean, from which the port budgets count, is picked
on clock arrivals without wires.
At run T20's global route that register was a merge stage register of
column 3 at 896.4 ps, against a register mean of 790.1 ps at SS, so the
flow judged the port paths up to 106 ps apart from sign-off, which reads
its SPEF first.
Read on run T19's final ECO database with the SPEF first, the budgets gave
hold -18.1 ps into the list dispatcher's ``beat_data[595]`` without the
flow's input margin, where sign-off had read -17.7 ps at SS.
From commit cde2e81 the routed sessions read their SPEF before the SDC,
and again after it, as sign-off does, and from commit 3e73c38 they take
no input margin; the stages before routing keep the margin and the old
order, which run T20 was placed and routed with.

On the routed wires the ECO read hold -93.1 ps at FF on 703 endpoints,
mostly the list and a-priori dispatchers' beat registers and the scan
input retiming flops, whose clocks lie late against the new reference.
It removed 4 of the 6 delay stages in front of a merge stage gate of
column 3 (port registers 87.4 ps late), added one stage at each slice of
the a-priori dispatcher and the LLR output (27.3 to 33.9 ps ahead),
repaired 52 slew violations, and inserted 4,096 hold buffers; it added
4,305 cells and resized 157, and moved none more than 0.54 um.

Two earlier ECO routes of run T20 were stopped by the machine's memory:
the router's first stubborn-tiles pass, the thirteenth, grew past 47 GB
at 87 markers, once on 8 threads and once on 6, with 6,901 hold buffers
from the ECO read with the input margin.
Without the margin the pass peaked at 42.9 GB at 75 markers.
A route ended after that pass left 17 markers, and routing their 16 nets
again left 21, so it was stopped and the route ran to the router's own
end: 0 markers after 45 minutes.

On its extracted wires the route session read 3 slew violations, and the
third session found 11 endpoints under its 5 ps of hold, which it gave
delay cells, and 3 slew violations, which it repaired with 89 cells added
or resized.
Its route of the 199 changed nets stopped three times on a scan flop's SE
pin without access point (DRT-1231), whose scan enable nets the retry
destroyed, and its later passes stood at 5,932 markers without progress,
most of them shorts between the list stream's port nets at the west edge
and on the supply nets; routing the 581 nets that they named again began
at 8,739.
The session was stopped there, and the database before it was kept.
Run again in a scratch folder on that database, the session stopped on
the same SE pin 100 seconds into its first pass, which already counted
698 markers at a fifth of the die.
The cause was not isolated.

4. Sign-off
===========

The full `signoff run signoff/mdet.toml -D lane_views=final --record -j 10`
ran at commit ad4fe70 on run T20's final database, with run L8's lanes at
their own run's power (runs/top_t20_signoff.txt).
Its verdict is SIGNOFF FAIL, with 25 checks passing, DRC (510 windows, no
judged marker), LVS, routing, levels, equivalence and the RTL check among
them.
The results against run T19 are listed below.

============ ============================== ==============================
Check        Run T19                        Run T20
============ ============================== ==============================
ir           4.22% (VDD), 6.60% (VSS)       1.23% (VDD), 1.01% (VSS)
slack        hold -17.7 ps SS, -13.6 ps FF  hold -9.3 ps SS, -8.5 ps FF
             on 154 endpoints, removal      on 4 endpoints; removal met
             -4.0 ps; setup +35.1 ps        setup +6.6 ps
clocks       port skew 114.3 ps on 6        port skew 89.3 ps on 21
             registers; clock slew 60.6 ps  registers; clock slew 40.1 ps
electrical   5 pins, up to 340.6 ps         3 pins, up to 339.1 ps
equiv, rtl   fail on the lanes' scan        pass
             inputs
power        338.1 mW                       338.5 mW
============ ============================== ==============================

The static drop now meets the top's 2% on both rails; the ir check fails
only because its pending row still stood, and the row is removed.
The hold misses and the slew pins are those that the ECO's third session
repairs on the extracted wires; it was stopped in this run (section 3).
The port skew misses are the list dispatcher's beat registers, up to
858.6 ps against a mean of 769.3 ps at SS, and at TT and FF the scan
output retiming register 18; the ECO's balance works on whole clock gate
groups, and these registers lie late within their groups.
Setup fell from +35.1 ps to +6.6 ps at SS, on the east reset
synchronizer's paths to the LLR outputs (``llr_data[54]``), which the
flow had read with over 150 ps to spare against its late reference.
Flat timing also reads the worst path across a lane boundary at +7.0 ps
(+80.4 ps in run T19), a tone stage strobe of column 0 into lane 1's
candidate clock gate enable with 525.8 ps in the lane's input buffer;
its cause was not isolated.

5. Project scripts
==================

The project's scripts ran at commit ad4fe70 on run T20 with run L8's
lanes: scan shift through the top's 36 chains and the lane's 4, both
four-state simulations, the lane's outline, the SLVT share (top 0.7%) and
the SRAM power pass.
Flat timing fails on the same hold endpoints as sign-off::

    FAIL flat_timing A0: 4 of 4 runs failed, worst setup WNS +6.7 ps, worst hold WNS -9.3 ps, largest port register spread 243.5 ps (no limit set) (705 s)

Across the lane boundaries setup is +7.0 ps and hold +54.3 ps at SS.

6. Not done
===========

- The ECO's third session, and with it the last hold and slew repair.
- The stages before routing read the SDC before their parasitics and
  kept the 35 ps input margin in this run. From commit 87e4dc2 each stage
  after the tree reads the SDC once without port references, estimates
  the clock wires and reads it again, without the margin; the hold stage
  run that way on run T20's tree database, in a scratch folder, read setup
  +37.3 ps and hold +9.9 ps and added 8,131 hold buffers, against -62.2 ps,
  +9.8 ps and 6,142 in run T20. No full run has used it.
- The top's B0 round beyond its first session (runs/top_b0.rst).
