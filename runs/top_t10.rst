.. ============================================================================
.. top_t10.rst
.. Runs T8 to T10: top against lane L5, edge dispatcher
.. ============================================================================

=====================================
Runs T8 to T10: top, edge dispatcher
=====================================

1. What was run
===============

Runs T8 to T10 placed the top against the placed and hold-repaired views of
lane run L5, with the floorplan of run T7.
Run T8 (commit 7f19e6d) took it through hold repair with the settings of
run T7 and the new fill limit for moved cells.
Runs T9 and T10 fixed the a-priori dispatcher's control registers at the
spine's east end (section 2), and run T10 (commit 362c4c7) went on to
global routing and one pass of detailed routing.

2. Edge dispatcher
==================

In run T8 the dispatcher's 31 control registers sat at the spine's centre,
where their strobes to the lanes drew them, about 400 um from
``apri_valid`` at the east edge.
At the hold stage the pin's path into the tone counter missed setup::

    Startpoint: apri_valid (input port clocked by clk)
    Endpoint: u_apri_dispatch/tones_left[1]_reg
    -51.5   slack (VIOLATED)

The floorplan now fixes those registers in the spine beside the east edge
column, and leaves the dispatcher's data register bank free.
Run T9 placed them at the width of the plain flops, and the wider scan flops
that replaced them overlapped.
Global placement then ran 29 routability rounds in 54 minutes, against 4 in
8 minutes in run T8, since no placement could spread the overlapping fixed
cells, and legalization failed on 27 overlaps (DPL-0011).
Run T10 places each at the scan flop's width.
Its global placement took 12 minutes, and the placed top passes every
floorplan check, with a local density of 0.611 (0.632 in run T8, 0.772 in
run T7, before moved cells took rows with room).

.. image:: pictures/mdet_placed_t10.png

The placed top of run T10 is pictured above, with the lanes in blue, the
channels hatched and the spine's cells in grey.

At the hold stage the same path now reads::

    Startpoint: apri_valid (input port clocked by clk)
    56.0   slack (MET)

The table below compares the two runs at the hold stage.

============================ ========== ===========
Figure                       Run T8     Run T10
============================ ========== ===========
Setup WNS at SS (ps)         -58.9      -58.8
Setup TNS at SS (ps)         -1,247.8   -86.3
Worst ``apri_valid`` path    -51.5      +56.0
Hold at FF (ps)              +9.8       +9.4
Hold buffers                 10,832     8,739
Cells                        42,170     39,697
============================ ========== ===========

The remaining misses at the hold stage are ``scan_in[17]`` and
``scan_in[16]`` into the scan input of lane 4 (-58.8 and -27.5 ps).
The flow times scan shift at the functional period, because it leaves
``scan_en`` free, while sign-off's shift mode runs at 10 ns and its
functional mode holds ``scan_en`` at 0, so these two paths are not judged
at 900 MHz there.

3. Global routing
=================

Run T10's global route ended with an overflow of 39 after 16 minutes (run
T7: 1), in the spine at x 260 to 300 um, on M2, M4 and M6::

    M2   1452622   716483   49.32%   2 / 0 / 20
    M4   1356303   712665   52.54%   2 / 0 / 13
    M6   1513197   412790   27.28%   1 / 0 /  6
    Total                            5 / 0 / 39

The repair on the routed wires then ran for about 45 minutes on one thread,
and the incremental global route that follows it stopped the stage::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

So the stage saved no database, and the run has no routed figures.
Run T7, with the same floorplan and settings but for the edge dispatcher
and the fill limit for moved cells, had an overflow of 1 before its repair
and none after it.
The placed picture shows a denser band of cells there.
A count of the hold-repaired cells in that stretch of the spine (x 255 to
305 um) finds the a-priori transport stages of all four columns, which
belong at their own columns, and the dispatcher's free data register bank
beside them:

==================================== =====
Module                               Cells
==================================== =====
Tone stages of columns 0, 1 and 2    1,155
A-priori stages of columns 0 to 3    1,292
Merge stages of columns 0 and 1      281
A-priori dispatcher (data bank)      143
List dispatcher                      97
Hold buffers of the a-priori stages  168
==================================== =====

Run T7's hold-repaired top, which routed with an overflow of 1, holds the
a-priori stages of all four columns in the same stretch too (1,367 cells),
but only 402 cells of the tone stages, against 1,155 in run T10.
So the a-priori transport gathered there in both runs, and run T10 added
the tone stages of three columns on top of it.
The same floorplan placed again without the edge dispatcher (run T11, with
the settings of commit e8cca9e) gives the counts below at the placement
stage, beside runs T7 and T10.

============ ====== ====== ======
Cells        T7     T10    T11
============ ====== ====== ======
Tone stages  403    1,135  375
A-priori     1,334  1,237  1,320
All          2,663  3,447  2,609
============ ====== ====== ======

So the fixed dispatcher registers drew the tone stages there.
The edge dispatcher is off again in the committed settings, and each
column's stages must be held at their own column before it comes back.

Run T11 routed globally with no overflow, before and after its repair, in
29 minutes.
Its repair added 292 slew buffers, 6 setup buffers and 274 hold buffers,
and the stage reads setup -137.9 ps at SS on ``scan_in[17]``, -84.0 ps on
``apri_valid`` into the tone counter, and hold -25.3 ps, so the top's misses
at global route are larger than run T7's (-79.6, -17.6 and +2.4 ps).

Run T11's detailed routing stopped after its first pass, as set, and the
stage took 38 minutes on eight threads, with 38,287 markers and no open
net.
On those wires the stage reads setup -132.6 ps (TNS -3,667.7 ps) and hold
-15.1 ps.
Sorted by where they lie, 36,044 of them (94%) are in the spine, 1,663 in
the west column, 522 in the east column, and only 58 at the lanes' pin
edges and in the channels.
By layer the spine holds 10,786 on M2, 7,584 on M4, 6,522 on M3, 4,790 on
M6 and 3,333 on M5.
The densest 20 um tiles lie at the spine's centre (x 400 to 440 um, up to
1,615 markers a tile) and under column 1 (x 260 to 300 um).
So the spine is short of tracks for its horizontal buses, although global
routing at a derate of 0.15 found no overflow there, and the next run must
derate the spine's layers further for global routing or widen the spine.

4. Open
=======

Runs T10 and T11 have no final database, GDS or sign-off run.
The congestion in the spine at x 260 to 300 um must be found and removed
before the next run, and the router stops after one pass, so that the
markers of the first pass are reported.
