.. ============================================================================
.. top_t19.rst
.. Run T19: the top with scan input retiming, leaf clock buffers and a
.. port balancing ECO
.. ============================================================================

=====================================================================
Run T19: the top with its sign-off fixes of run T18
=====================================================================

1. What was run
===============

Run T19 is the top of the committed flow, built by `make top-handoff`
in the build folder of runs L8 and T18 from the power grid on, against
run L8's final lane views.
The lane was not rebuilt.
Four lane stage stamps changed only because shared scripts gained code
that the lane's settings never reach (the scan input retiming, the static
input repair and the ECO's new steps); the lane's scan and repair stages
were run again into scratch folders and gave byte-identical checkpoints,
and the ECO stamp was renewed by hand, as for run L8.
The make was stopped once in global routing and started again to take up
a Makefile change, which repeated that stage; one restart began the
lane's ECO stage, whose stamp had changed with the shared ECO scripts, and
was stopped within seconds, the lane's checkpoint untouched and its log
restored.

The changes against run T18, each from a miss of T18's sign-off run:

================================= ==========================================
Change                            Miss of run T18
================================= ==========================================
M2 to M7 via stacks of the top's  V6 spacing, 76,363 markers of
grid at a cut pitch of 78 nm      V6.S.1-2-3: the stacks' V6 cuts stood
(commit cb9be5a)                  34 nm apart, where the deck wants 45
A scan flop of the top in front   setup -46.2 ps from ``scan_in[16]`` into
of each lane chain's scan input   lane 4's scan input, timed at the
(commit cb9be5a)                  functional period through the lane's view
``test_mode`` buffered and        ``test_mode`` unbuffered to the reset
repaired with its case analysis   synchronizers, up to 5.93 ns of slew
lifted (commit cb9be5a)
A leaf buffer beside every clock  clock slew up to 163.5 ps at TT on 80
pin over 50 ps of slew on the     pins hung on upper tap buffers
placed tree (commit 232b451)
ECO: delay stages at the clock    port skew 74.2 ps, the a-priori and LLR
gates of port registers more      registers early against the register
than 25 ps ahead of the register  mean
mean (commit 56989ac)
ECO: buffer trees behind tie      12 pins of column 0's merge stage at up
cells repaired for slew           to 450 ps, behind a tied west input that
(commit 56989ac)                  the timer holds constant
ECO: a third session gives each   hold -3.2 ps at FF on one endpoint, whose
endpoint under 5 ps of hold on    net repair had edited while it kept its
the extracted wires a delay cell  old parasitics (+35.2 ps in the ECO's
(commit 56989ac)                  view)
================================= ==========================================

2. Results up to detailed routing
=================================

The figures of each stage are listed below against run T18.

=============================== ============ ============
Figure                          Run T18      Run T19
=============================== ============ ============
Scan flops                      7,069        7,101
Leaf buffers for slow clock     n/a          27 for 73
pins
Tree balance target, SS (ps)    787.0        739.5
Lane clock pins, SS (ps)        460.0-482.1  409.7-423.6
Delay stages                    631          433
Tree buffers                    1,796        1,607
Hold buffers at the hold stage  8,769        7,574
Setup after the tree (ps)       -65.4        +44.1
Setup after global route (ps)   -83.1        +43.7
Overflow after global route     0            0
Last routing iteration logged   41st         17th
Detailed route (minutes)        38           60
Setup after routing (ps)        -30.7        +25.8
Hold after routing, FF (ps)     -15.7        -33.6
Hold endpoints under 0 ps       187          116
Worst register clock slew, SS   192.2        68.0
after routing (ps)
=============================== ============ ============

Every setup figure of run T18 in the table was a shift path from
``scan_in`` into a lane; with the retiming flops run T19 has none.
Its detailed route ran beside other sessions on the same cores, which
explains its longer time.

3. Routed ECO
=============

The ECO measured the port registers of each clock gate against the
register mean on the routed wires and added five delay stages: two at a
gate of column 3's tone stage (48.6 ps ahead), one at the a-priori
dispatcher's second slice (32.9 ps) and two at the LLR output's second
slice (39.8 ps).
It found 471 slew violations, with the 13 tie cells that drive buffers
taken as switching, and 937 hold endpoints under the 10 ps margin; it
resized 153 cells for slew and inserted 128 slew buffers and 1,360 hold
buffers, sized up 4 clock buffers, and added 1,493 cells in all (at most
1.46 um moved).
Its route session routed all 41,050 nets to no marker in 56 minutes.
The flow's figures on the extracted wires are listed below.

============================= ========== ========== ==========
Figure                        Routed     ECO        Hold cells
============================= ========== ========== ==========
Setup at SS (ps)              +25.8      +25.0      +25.0
Hold at SS (ps)               -20.8      +8.7       +12.2
Hold at FF (ps)               -33.6      -4.6       +5.6
Hold endpoints under 0 ps     116        2          0
Slew violations               58         5          5
Worst register clock slew, SS 68.0       64.9       64.9
============================= ========== ========== ==========

The third session found 5 endpoints under 5 ps of hold on the extracted
wires and gave each a delay cell.
The five slew violations left after the ECO are in column 3's tone stage,
at up to 340.6 ps against 320 ps at SS, on nets that the ECO's repair
judged on their old wires.

4. Sign-off
===========

Run T19 was judged by the full `signoff run` with the lane's final views
and `--record`, at commit 3ca805a (runs/top_t19_signoff.txt)::

    SIGNOFF FAIL mdet (not signed off): 23 passed; failed: equiv, rtl, slack, clocks, electrical; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The run started with the pending rows of the checks that run T19 was
built to close taken out, so its open checks read as failed; the rows of
``signoff/pending`` now hold each of them with its figure and cause.
DRC, levels, LVS, routing, power, the SDC and constraint checks, grid,
corners, parasitics and goals pass, and the run wrote the top's 14
figures to runs/signoff.csv.
The checks that failed:

============ ==================================================================
Check        Worst item
============ ==================================================================
ir           4.22% on VDD and 6.60% on VSS against 2%, with each lane at the
             38.55 mW of its own run (338 mW in all); the grid above M7 is
             run T18's, and VSS's M9 feed points lie 4 um beside its M8
             straps
slack        hold -17.7 ps at SS and -13.6 ps at FF from ``list_data`` into
             the list dispatcher's beat registers (154 endpoints at FF),
             removal -4.0 ps at FF from ``rst_n``; setup is met in both modes
clocks       port skew 114.3 ps at SS on 6 of 1,363 port registers (list
             dispatcher beat registers 114 ps behind the register mean);
             clock slew 60.6 ps at TT on 3 scan input retiming registers
electrical   5 pins of column 3's tone stage at up to 340.6 ps at SS
equiv, rtl   32 lane scan inputs, now fed by the scan input retiming flops,
             differ from the synthesized netlist and the RTL
============ ==================================================================

With the lanes' scan inputs held with ``scan_en`` for the functional
comparison (commit 70bc986), equivalence and the RTL check pass on run
T19 in a run of their own (``--only equiv,rtl``); a lane reads its scan
inputs only in shift, which the lane's own sign-off proves.

The flow read hold at +12.2 ps (SS) and +5.6 ps (FF) where sign-off reads
the list stream's inputs 18 to 30 ps worse.
The port budgets count from the register nearest the register mean, and
the flow picks it with both corners loaded, sign-off one corner at a time;
at FF sign-off's reference register is clocked at 473.8 ps and the list
dispatcher's beat register 403 at 560.1 ps.
The list dispatcher's registers are the latest port registers (up to
916.3 ps at SS against a mean of 802.0 ps), and the ECO's port balance
only delays early groups.

DRC passes on the 510 windows that the deck ran on, with no V6 marker:
the 76,363 V6 spacing markers of run T18 came from the M2 to M7 via
stacks, whose V6 cuts now stand 46 nm apart.
A second draw of 510 windows (``--seed 2``, a run of its own after the
full run) also passes, with no judged marker.
The levels check now finds the lane's own run (SIGNOFF PASS) on the lane's
GDS: sign-off keeps the digests only of files below the project's root,
and the release run had named its build folder by an absolute path
outside the checkout, and each stream of the lane's GDS carried a new
write time.
With the lanes counted at their own run's power the top draws 338.1 mW.

5. Project scripts
==================

The project's scripts ran on run T19 with run L8's lanes: scan shift
through the top's 36 chains (lengths 153 to 2,295, 27 inverting) and the
lane's 4, both four-state simulations, the lane's outline, the SLVT share
(top 0.6%) and the SRAM power pass.
Flat timing, which now counts the port budgets from the top's own
registers as sign-off does, fails on the same hold misses as sign-off::

    FAIL flat_timing: 4 of 4 runs failed, worst setup WNS +35.1 ps, worst hold WNS -17.7 ps, largest port register spread 175.4 ps (no limit set) (893 s)

Every path across a lane boundary is met, setup +80.4 ps and hold
+57.8 ps at SS, and no scan input into a lane misses.

6. Clock depth
==============

The capture clock of ``list_data[595]``'s hold path at SS shows where the
top's 864 ps go: 92 ps at the ``clk`` port, whose driving cell sees
33.4 fF of wire to the first repeater; 348 ps through nine BUFx16f
repeaters and trunk buffers to the tap of column 0; 76 ps in the tap's
tree; 230 ps in eight delay stages that bring the group to the lanes'
registers; and 94 ps in the clock gate and its tree.
The lane's pins sit after the tap and one more buffer, and the lane's own
tree adds its 323.6 ps at SS.
In run T19 the trunk to the lane pins was 45 to 59 ps shorter at the tree
stage than in run T18 (409.7 to 423.6 ps against 460.0 to 482.1 ps) with
the same trunk script, so the target fell by 47.5 ps, the delay stages by
198 and the hold buffers by 1,195; the trunk's cause was not isolated,
and its structure was not changed.

7. Not done
===========

- The ECO's port balance does not yet pull late port register groups
  back, and the flow's input hold is not judged against sign-off's
  per-corner reference.
- The grid for the static drop is in run T20, which had not reached
  routing when this record was written.
- No B0 round on run T19.

8. Correction
=============

The cause given in section 4 for the flow's better hold reading at the
list inputs was incomplete.
Every stage of the flow read the SDC before its parasitics, so the
register nearest the mean, from which the port budgets count, was picked
on clock arrivals without wires.
Read after the routed ECO's own SPEF, as sign-off reads it, the budgets of
run T19's final ECO database give hold -53.1 ps into the list
dispatcher's ``beat_data[595]`` with the flow's 35 ps input margin of
commit 0e72e1f, that is -18.1 ps without it, where sign-off read -17.7 ps
at SS.
The routed sessions of the flow read their SPEF first from commit
cde2e81 (runs/top_t20.rst).
