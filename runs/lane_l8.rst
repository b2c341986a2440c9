.. ============================================================================
.. lane_l8.rst
.. Run L8: the lane from a clean checkout by make signoff, and its B0 round
.. ============================================================================

=====================================================
Run L8: the lane from a clean checkout, and B0 on it
=====================================================

1. What was run
===============

Run L8 is the lane of the first `make -j3 signoff` from a clean checkout
into an empty build folder, started at commit 4bfbbbd and continued at
commits 6ff91f0, 64843c4, 2efef3b and 544ba8f, each a restart of the same
make in the same folder after a change to the top's flow or to the
sign-off targets. The lane's synthesis ran at 4bfbbbd, its floorplan at
6ff91f0, and every later stage at 64843c4.
Make reruns a stage only when the digest of its inputs changes, and none of
those commits changed an input of the lane's stages in the end.
One did for a moment: commit 3e4c81f took out code in
``flow/block_views.tcl`` that the lane reads but does not execute (the
lane has no hard block), and commit 2efef3b put the same text back. The
make started in between rewrote the stamp of the lane's clock-tree stage
and was stopped at once; the stamp was then written again by its own make
target from the restored text, and the lane's checkpoints from the clock
tree on were touched in stage order, so that make kept them.
Commit 544ba8f changed the ECO route's check of port wires so that a port
net that reaches no instance pin needs none; every lane port reaches one,
so the lane's ECO is the same, and its stamp was renewed the same way, with
its later checkpoints and the B0 round's touched in order.

The lane ran on four threads a stage (six in detailed routing and the
ECO), beside the top.
Stage times, in seconds: synthesis 38, floorplan 20, power grid 61, scan
24, global placement 243, repair 86, detailed placement 64, clock tree 314,
hold repair 150, global route 312, detailed route 1,860, ECO 146 and its
route 1,780, final 100, GDS 8.

2. Results
==========

Every figure repeats run L7's (runs/lane_l7.rst), which took run L6's
databases through the same scripts: 4,846 hold buffers at the hold
stage, an overflow of 54 at global route before the repair on routed
wires and none after it, no marker after detailed routing, and an ECO of
634 added cells (601 hold buffers, 33 slew buffers), 187 resized and 84
moved (at most 2.21 um), after which all 42,843 signal nets routed with no
marker and no pin without access point.
The final lane has 42,480 cells and 5,247.3 um2 of cell area.

The full `signoff run` on the final lane passed, with the same figures as
run L7's to the last digit (runs/lane_l8_signoff.txt)::

    SIGNOFF PASS mdet_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +4.1 ps, hold +8.6 ps, power 38.6 mW, cell area 5,247.3 um2.
The lock check is not applicable there because the release checkout has
no locked limits beside it; the same configuration compares them in the
working checkout.

3. B0 round on run L8
=====================

`make lane-b0` ran one B0 round on run L8's final lane, in its own folder,
at 1069.5 ps (runs/lane_b0.rst for the method).
It held 1,747 nets, 694 clock drivers and 1,053 port cells, resized 137
cells, added 5 and moved 40 (at most 4.81 um), 142 of the 1,274 that the 3%
budget allows; one resized cell found no site and kept its size in SLVT.
It rerouted 405 nets with no marker in 21 minutes.
The flow's figures, before and after:

========================= ========== ==========
Figure                    Before     After
========================= ========== ==========
Setup at SS (ps)          -17.7      -0.5
Setup TNS at SS (ps)      -47.1      -0.5
Hold at FF (ps)           +11.8      +13.8
Setup endpoints missed    6          1
========================= ========== ==========

The flow's one setup miss is again the ``tone_data`` input at the flow's
fixed external delay, which sign-off reads from the built tree.

The full `signoff run` with the B0 configuration failed on three checks:
power and static drop, because the configuration let the workload run at
A0's period while B0's mode signs off 1069.5 ps, and record, because
runs/signoff.csv had no row for B0.
Its timing passed at 1069.5 ps: setup +9.1 ps, hold +8.8 ps.
The configuration now runs the workload at B0's period (commit 199582e).
The full `signoff run` with it on the same round, with ``--record``,
passed (runs/lane_b0_l8_signoff.txt)::

    SIGNOFF PASS mdet_lane_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============================ ============ ============
Figure                       A0 (run L8)  B0 round 1
============================ ============ ============
Period (ps)                  1,111        1,069.5
Setup slack (ps)             +4.1         +9.1
Hold slack (ps)              +8.6         +8.8
Cell area (um2)              5,247.3      5,249.7
Power (mW)                   38.6         39.7
============================ ============ ============

Its frozen check passed against run L8's final lane, and its figures are
the B0 row of runs/signoff.csv.
So the lane reaches 935 MHz by one timing ECO round on its routed A0
database, with 142 cells changed.

4. Not done
===========

The top has no B0 round.

Sign-off again on a GDS without write times
===========================================

The lane's GDS is now streamed without write times, so one database gives
one GDS, and sign-off keeps its digest when the build folder is named
inside the checkout.
The full `signoff run` of run L8 was repeated on that GDS at commit
c81f700, in the main checkout beside the locked limits, which it compared
(lock passes, the outline goal of at most 24,600 um2 included): SIGNOFF
PASS, with the figures of the first run.
The top's levels check finds this run (run T19).
The B0 round was made again by the B0 scripts of commit a783169, which now
serve the top too, and gave a database with the same digest; its full
`signoff run` at 1069.5 ps again passes (SIGNOFF PASS).

