.. ============================================================================
.. top_t17.rst
.. Runs T17 and T18: the top from a clean checkout, its routed ECO, and the
.. tree balanced against the final lane
.. ============================================================================

=====================================================================
Runs T17 and T18: the top from a clean checkout, with its routed ECO
=====================================================================

1. What was run
===============

Both runs are the top of the first `make -j3 signoff` from a clean
checkout (runs/lane_l8.rst for the lane, run L8), in one build folder.

Run T17 (commits 4bfbbbd, 6ff91f0 and 64843c4) took the top of the
committed flow of run T16 through detailed routing, with the routed ECO
that the top now has: the lane's ECO scripts, with hold repaired to the
top's 10 ps margin, setup by sizing to 20 ps, clock buffers sized up in
front of register clock pins slower than 62 ps at SS, and every signal
net routed again along its guides.
Its tree was balanced, as before, against the insertion of the
hold-repaired lane's views.

The lane's final views of run L8 then read the lane's insertion from its
clock pin to the mean of its registers 22.1 ps later at SS and 15.5 ps
later at FF than the hold-repaired lane's (323.6 against 301.5 ps, 201.1
against 185.6 ps): routing and extraction slow the lane's own tree.
A top balanced to the earlier figure clocks every lane register that much
late against the top's, which costs setup on paths out of the lanes and
hold on paths into them; flat timing had read setup misses on paths
across lanes in runs T12 and T16.
So run T17 was stopped in its ECO route, and from commit 3e4c81f on the top
times the lane by its final views from the clock tree on, and balances its
tree against the final lane's insertion; the top's tree now waits for the
routed lane.
Run T18 is the same make, restarted at commit 2efef3b: make reran the
top from its tree stage, on run T17's placement.

2. Results up to detailed routing
=================================

Run T17 repeats run T16 (runs/top_t15.rst) at every stage it reached: the
same placement (setup +40.8 ps), 8,231 hold buffers, no overflow, no
marker after 39 passes of detailed routing, and hold at FF -17.5 ps on the
extracted wires.
Its global placement took 27 minutes and its detailed route 38, on four
and eight threads.

Run T18's tree is 63 delay stages deeper (631 against 568 of
BUFx4_ASAP7_75t_L) and its target 24.1 ps later at SS (787.0 against
762.9 ps).
At SS the lanes' register means (783.6 to 805.7 ps) now lie 5 to 22 ps
ahead of the means of the top's registers on each lane's port paths
(804.3 to 811.7 ps); with the final lane's insertion, run T17's lanes
(781.6 to 803.7 ps against 775.8 to 783.8 ps) lay up to 20 ps behind
them.

=============================== ============ ============
Figure                          Run T17      Run T18
=============================== ============ ============
Tree balance target, SS (ps)    762.9        787.0
Delay stages                    568          631
Tree buffers                    1,733        1,796
Hold buffers at the hold stage  8,231        8,769
Setup after the tree (ps)       -56.4        -65.4
Overflow after global route     0            0
Routing passes to no marker     39           39
Detailed route (minutes)        38           38
Setup after routing (ps)        -78.1        -30.7
Hold after routing, FF (ps)     -17.5        -15.7
Hold after routing, SS (ps)     +4.1         -21.2
Hold endpoints under 0 ps       56           187
=============================== ============ ============

Every setup miss in the table is a shift path from ``scan_in``, which the
flow times at the functional period and sign-off at 10 ns.
The later top clock costs run T18 hold on the inputs: its worst hold
after routing is ``list_data`` into the list dispatcher's beat registers
at SS.

3. Routed ECO
=============

Run T17's ECO found 796 hold endpoints under the 10 ps margin and 449 slew
violations, inserted 868 hold buffers and 144 slew buffers, resized 151
cells for slew and 13 for setup, sized up 9 clock buffers, and added 1,012
cells in all (at most 1.35 um moved); it was stopped while its 41,042
nets were routing.

Run T18's ECO found 1,054 hold endpoints under the margin and 424 slew
violations, inserted 1,459 hold buffers, sized up 9 clock buffers and
added 1,583 cells in all (at most 1.35 um moved); no endpoint was left for
the delay cells in front of register pins.
Its first route session routed all 42,315 nets to no marker in 39 passes
and then stopped on the stage's own check that every port net keeps a
wire: 17 unused AHB inputs (``ahb_prot``, bits of ``ahb_wdata``) reach no
instance pin and never had one. The check now asks a wire only of port
nets that reach a pin (commit 544ba8f), and make ran the ECO again: the
same repair, and the same 39 passes to no marker, in 46 minutes on eight
threads beside the lane's sign-off runs.
The flow's figures on the extracted wires, before and after:

============================= ========== ==========
Figure                        Before     After
============================= ========== ==========
Setup at SS (ps)              -30.7      -31.8
Hold at SS (ps)               -21.2      +1.5
Hold at FF (ps)               -15.7      -3.2
Hold endpoints under 0 ps     187        1
Slew violations               66         25
Worst register clock slew, SS 192.2      166.6
============================= ========== ==========

The one setup miss is again a shift path from ``scan_in``.
The one hold miss at FF is a path from column 1's tone stage into the list
dispatcher's beat register (-3.2 ps), whose capture clock arrives 59.7 ps
after its launch clock.
The slowest register clock pins are the scan output retiming registers
of the top's chain ends, which the tree builder hung on the upper buffers
of the clock taps (``clkbuf_3_5_0_clock_tap_*``, 190 ps at SS before the
ECO) instead of on leaf buffers of their own; sizing those buffers cannot
make up for the wire.


4. Sign-off
===========

Run T18 was taken through the final stage and the GDS, and make started
the full `signoff run` on it with the lane's final views
(runs/top_t18_signoff.txt)::

    SIGNOFF OPEN mdet (not signed off): 23 passed; open: drc, slack, clocks, electrical, levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

Size, structure, design, equivalence, bench, coverage, gate simulation,
placement, mutants, RTL, grid, parasitics, corners, macros, LVS, power,
exceptions, constraints, SDC, crossings, static drop, routing and goals
pass (power 29.7 mW, with the lanes counted by their Liberty views only).
Six checks fail, each on an item of ``signoff/pending``: record, because
runs/signoff.csv has no row for the top; levels, which finds no run of
the lane's own on its GDS although make's lane run on that GDS passed in
the same folder (naming its report as the lane macro's report did not
change that, and the cause was not found); DRC, whose only judged rule
that fails is V6.S.1-2-3, 76,363 markers of V6 spacing in the power grid's
via arrays between the M6 and M7 straps (the deck ran on 510 of the die's
2,550 windows); and these three:

============ ==================================================================
Check        Worst item
============ ==================================================================
slack        setup -46.2 ps at SS in the functional mode, ``scan_in[16]`` into
             lane 4's scan input (2 endpoints), which the lane's Liberty view
             times at the functional period; hold -3.2 ps at FF on one shift
             path, column 1's tone stage into the list dispatcher's beat
             register 23, whose capture clock comes 59.7 ps after its launch
electrical   25 pins over 320 ps of slew: the ``test_mode`` net reaches the
             four reset synchronizers across the die with no buffer (up to
             5.93 ns at SS), because the flow holds it at 0 by case analysis
             and so never repairs it; 12 pins of column 0's merge stage at up
             to 450 ps
clocks       port skew 74.2 ps at SS against 55.6 ps, 513 of 1,331 port
             registers over, the earliest the LLR output registers (773.5 ps
             against a mean of 847.6 ps); clock slew up to 163.5 ps at TT
             against 60 ps on 80 pins, at the scan output retiming registers
             and a few registers on the upper buffers of the clock taps
============ ==================================================================

Run T12's hold miss from ``list_data`` into the list data bank (-22.9 ps,
165 endpoints) and its TIELO slew are gone: the routed ECO repaired the
first, and the floorplan's tie cell a load the second.

5. Project scripts
==================

`make signoff` ran the project's scripts on run T18 and run L8's lane:
scan shift through the top's 36 chains and the lane's 4, both four-state
simulations, the lane's outline, the SLVT share (lane 1.0%, top 0.8%) and
the SRAM power (4.187 mW at least) pass.
Flat timing fails::

    FAIL flat_timing slow func: setup WNS -53.2 ps on all paths; hold WNS -10.2 ps on all paths; setup WNS -53.2 ps on paths across lanes
    FAIL flat_timing slow shift: hold WNS -18.2 ps on all paths
    FAIL flat_timing fast func: hold WNS -3.2 ps on all paths
    FAIL flat_timing fast shift: hold WNS -3.2 ps on all paths

All three setup misses across a lane boundary are scan inputs into lane
scan flops, timed at the functional period (``scan_in[16]`` into lane 4,
-53.2 and -23.3 ps; lane 6, -0.02 ps): no functional path across a lane
boundary misses.
The hold misses at SS are ``list_data`` inputs into the list dispatcher's
beat registers, which sign-off's own timing of the top reads as met.
The port registers' clock arrivals spread by 158.4 ps across the levels.

6. Not done
===========

- The scan output retiming registers sit on the upper buffers of the
  clock taps; the clock stage does not yet give them leaf buffers of their
  own, and the ECO only sizes existing buffers.
- The flow's repair never sees the ``test_mode`` net, which its SDC holds
  at 0; its electrical repair does not yet lift that case analysis.
- The lanes are balanced against the mean of all top register groups, not
  against the registers on their own port paths.
- No scan input retiming register stands in front of the lane chains.
- The top's grid still connects M6 to M7 at the stock cut pitch.
- runs/signoff.csv has no row for the top.
- Each stage ran once; the route times are single samples taken beside
  other runs.
