.. ============================================================================
.. integration.rst
.. Notes for chip integration of the detector block
.. ============================================================================

=====================================
Felis-MDET integration notes
=====================================

1. Block
========

Felis-MDET is a list MIMO detector with decoder-driven re-detection, built in
ASAP7 and delivered as one hard block, ``mdet``.
It sits between the K-best search block, which feeds it candidate lists, and
the LDPC decoder, which sends it a-priori LLRs and takes its LLRs.
The block contains eight copies of the hardened lane ``mdet_lane`` and 48
SRAM macros.
Its outline is 845.1 x 299.7 um (run T25, as in run T18).

Release A0 runs the detector clock at 900 MHz and release B0 at 935 MHz.
Both releases have the same outline, pins and power grid, because B0 is a
timing ECO on the routed A0 databases.

The figures in these notes come from the lane of run L8, its B0 round and
the top of runs T25 to T27, as their reports give them.
Run T25 made the top through placement, run T26 its clock tree and routing
on that placement, and run T27 its routed ECO, final stage and GDS on run
T26's route.
The lane of run L8 and its B0 round pass sign-off.
Sign-off of the top of run T27 at A0 ends in SIGNOFF PASS, with a worst
slack of +19.3 ps on the setup side and +3.1 ps on the
hold side, recovery and removal included.
The B0 round on the current top is not yet made, so every B0 figure of the
top is marked as not available.

2. Ports and budgets
====================

2.1 Port budgets
----------------

The port list, the beat formats and the register map are given in Felis-MDET
interface, sections 2 to 5.
The budgets of the ports, as the block's constraints set them, are listed
below as the time that the chip may use outside the block, for each mode and
release.
Felis-MDET specification, section 7.6 derives them.

=============================== ======== ====== ========== ========== =======
Ports                           Clock    Share  A0         B0         Shift
=============================== ======== ====== ========== ========== =======
List stream                     ``clk``  40%    444.4 ps   427.8 ps   3.0 ns
A-priori and LLR streams        ``clk``  50%    555.5 ps   534.8 ps   3.0 ns
AHB-Lite and ``irq``            ``hclk`` fixed  1.1 ns     1.1 ns     3.0 ns
``rst_n``                       ``clk``  50%    555.5 ps   534.8 ps   3.0 ns
``hresetn``                     ``hclk`` 50%    1.25 ns    1.25 ns    3.0 ns
Test controls, chains 0 to 34   ``clk``  50%    555.5 ps   534.8 ps   3.0 ns
Chain 35                        ``hclk`` 50%    1.25 ns    1.25 ns    3.0 ns
=============================== ======== ====== ========== ========== =======

The list stream is ``list_valid``, ``list_data`` and ``list_ready``, and the
a-priori and LLR streams are ``apri_valid``, ``apri_data``, ``apri_ready``,
``llr_valid`` and ``llr_data``.
The test controls are ``scan_en`` and ``test_mode``, and a chain's ports
are its ``scan_in`` and ``scan_out`` bits.

The functional periods are 1,111 ps for ``clk`` in A0, 1,069.5 ps in B0 and
2.5 ns for ``hclk`` in both.
In shift mode both clocks have a period of 10 ns, and every port has 30% of
it outside.
The least outside time is zero for every port, so an input may change from
the reference edge on, and an output changes no earlier than that edge.

2.2 Port environment
--------------------

Each input is timed as driven by ``BUFx4_ASAP7_75t_R`` and each output as
loaded with 10 fF.
The chip's drivers must be no weaker and its loads no larger.
Each budget counts from the mean clock arrival at the block's registers, not
from the clock pin.
A chip flop on a port path that is clocked earlier or later than that
arrival gains or loses the difference.
Section 3.2 gives the arrivals.

3. Clocks
=========

3.1 Periods and uncertainty
---------------------------

The block has two clocks, which are asynchronous to each other (Felis-MDET
specification, section 5.1).
Every AHB-Lite port is timed to ``hclk`` at the block's boundary, so the
fabric's bus clock must reach the block as ``hclk`` itself.
The block is timed with 32 ps of setup and 8 ps of hold uncertainty on each
clock, and the chip's jitter and skew at the clock pins must fit within them.
Both clocks must run while their resets are asserted, because every flop
except the reset synchronizers resets synchronously.

3.2 Insertion and skew
----------------------

The top's tree balances its own registers against each lane's registers,
which lie behind the lane's own tree.
The insertion at each point is listed below, from the top's clock pin, as
the top's tree stage of run T26 reported it at the slow and fast corners,
with the lane's own insertion from the final views of run L8.

==================================== ===================== =====================
Point                                Slow                  Fast
==================================== ===================== =====================
Lane ``clk`` pins                    403.7 to 417.7 ps     260.3 to 267.7 ps
Lane's own insertion, pin to mean    323.6 ps              201.1 ps
Lane registers, mean                 727.3 to 741.3 ps     461.4 to 468.8 ps
Top registers on lane ports, mean    739.7 to 743.9 ps     453.0 to 453.8 ps
==================================== ===================== =====================

On the routed top of run T27, sign-off measures the mean arrival of ``clk``
at the top's registers as 796.5 ps at SS,
609.0 ps at TT and 501.8 ps at FF.
The port registers of ``clk`` lie within 46.2 ps of that mean
at SS, against a limit of 55.6 ps, and within 40.5 ps at TT and
36.2 ps at FF.
Clock slew reaches 51.8 ps at TT, against a limit of 60 ps.
Flat timing of run T27 with run L8's lanes reads the registers on the lane
ports 158.6 ps apart across the levels at SS, and the paths
across a lane boundary have at least +70.8 ps of setup and
+64.4 ps of hold slack there.

4. Resets
=========

4.1 Effect
----------

Each clock domain has its own active-low reset.
Each reset is asserted asynchronously and released inside the block through
synchronizers (two flops, and four for the gates of the stream ports, as
section 4.2 gives), so the integrator needs no synchronizer of its own.
A pulse of any length resets its domain for at least two cycles of that
domain's clock.
What each reset does alone is listed below, and Felis-MDET interface,
section 8 gives the full behaviour.

=========== ======== =========================================================
Reset       Domain   Effect when asserted alone
=========== ======== =========================================================
``rst_n``   ``clk``  Ends a running pass with outcome reset, holds both ready
                     outputs and ``llr_valid`` low, clears the counters and
                     the list-stored status, and leaves the AHB-Lite
                     registers as they are
``hresetn`` ``hclk`` Returns the AHB-Lite registers to their reset values,
                     abandons a transfer in progress, holds ``ahb_readyout``
                     low until two ``hclk`` edges after release, and leaves a
                     running pass to finish
=========== ======== =========================================================

The ready outputs, ``llr_valid``, ``llr_data`` and ``ahb_readyout`` are
ANDed with the synchronized resets, so they fall as soon as a reset pin is
asserted, without a clock edge.
The block's timing views carry these paths as arcs from ``rst_n``,
``hresetn`` and ``test_mode`` to those outputs.

4.2 Release order
-----------------

The detector domain leaves reset in the order below, counted in ``clk``
edges after ``rst_n`` rises (``rtl/mdet.sv``, ``rtl/mdet_reset_sync.sv``).
The count can be one edge longer, because ``rst_n`` is asynchronous to
``clk``.

========== ================================================================
Edge       Released
========== ================================================================
2          The centre's synchronized detector reset, pass control and the
           counters
3          Columns 1 and 2 and their lanes 2 to 5
4          Columns 0 and 3, the two dispatchers, the LLR output register
           and lanes 0, 1, 6 and 7; the synchronized resets of the west
           and east edges, and with them the output gates
18         ``STATUS.DET_RESET`` falls, and a pending START is decided
========== ================================================================

No ready output rises before a START is decided, so no beat is accepted
before every lane is out of reset.

Each column takes its reset from a register, one ``clk`` edge after the
column nearer the centre.
After a pulse on ``rst_n`` with no rising ``clk`` edge inside it, columns 0
and 3 are therefore first reset at edge 3 and again at edge 4.
The edge synchronizers count four edges, so the output gates reopen only
after the registers behind them have been reset, and no ready output and no
LLR beat of a tone accepted before the pulse leaves the block after it
(bench run ``rst_short``).
The fabric domain leaves reset two ``hclk`` edges after ``hresetn`` rises.
With ``test_mode`` at 1 both synchronizers are bypassed, so the reset pins act
directly on the logic.

5. Test
=======

5.1 Modes
---------

The block has a functional mode and a scan shift mode, set by the test pins
(Felis-MDET specification, section 5.4).
In functional operation ``scan_en`` and ``test_mode`` must be held at 0.
In scan shift both are 1 and both clocks run at 100 MHz.
``scan_en`` shifts every scan flop and opens every clock gate.
``test_mode`` selects the reset bypass of section 4.2 and disables the list
memories, so that shift and capture never write them.
The reset synchronizer flops are the only flops off the chains.

5.2 Scan chains
---------------

The block is full scan, with 36 chains whose ends are the ports
``scan_in[35:0]`` and ``scan_out[35:0]``.
Chains 0 to 31 are those of the lanes, four a lane, chains 32 to 34 are the
top's own on ``clk`` and chain 35 is the top's own on ``hclk`` (Felis-MDET
interface, section 9).
No chain mixes clocks, and no lockup latch is needed.

Each lane chain is retimed at the top at both ends.
A scan flop of the top stands in front of each lane chain's input and
another after its output.
Each lane chain is therefore two flops longer at the top than in the lane,
and it inverts twice more, so its parity is the lane's own.
Each retiming flop takes its input as both data and scan input, so it
takes the same value in capture as in shift.
The chains of run T25, as the project's scan shift simulation traced them
on run T27, are listed below, where lane j carries chains 4j to 4j+3 of the
top, its own chains 0 to 3.
Chains 32 to 35 are as in run T18, and the lane chains as in run T19.

=================== ============== ============== ==============
Chains              Length, lane   Length, top    Inverting
=================== ============== ============== ==============
4j                  1,108          1,110          no
4j+1 to 4j+3        1,109          1,111          yes
32                  top only       2,294          no
33, 34              top only       2,295          yes
35                  top only       153            yes
=================== ============== ============== ==============

A simulated shift of 2,423 cycles passed 128 pattern bits through every
chain of run T27.

6. Power
========

6.1 Supply and feed points
--------------------------

The block has one supply, with the rails ``VDD`` and ``VSS``.
Its grid is built on M7 to M9 and fed at points on M9 that stand for the
chip's upper grid crossing the block.
The grid and its feed points are listed below (``flow/config/mdet.tcl``,
power grid settings, and ``signoff/mdet.power.toml``).

============== ===================================================================
Item           Value
============== ===================================================================
M9 straps      1.6 um wide, one pair every 10 um, vertical
M8 straps      1.5 um wide, one pair every 5 um, 1.0 um apart
M7 straps      0.544 um wide, one pair every 5 um, which also take in the
               lanes' M6 supply pins
Feed points    672 for each rail, on every M9 strap where the chip's
               upper grid crosses it every 40 um, from y = 8.54 um to
               288.54 um
Supply pins    The M9 straps
============== ===================================================================

The chip's grid must reach the block at least that densely over its whole
area, from the layer above M9.

6.2 Power by level and release
------------------------------

Power is measured by sign-off at the typical corner (0.7 V, 25 C) with the
activity of the testbench's workload run at the release's period.
The figures are listed below.
All of it is drawn from the one supply.

===================== ======= ================ ========= ========= =========
Level                 Release Run              Total     SRAMs     Leakage
===================== ======= ================ ========= ========= =========
``mdet_lane``         A0      L8               38.55 mW  25.13 mW  0.82 mW
``mdet_lane``         B0      B0 round of L8   39.67 mW  25.71 mW  0.82 mW
``mdet``, own cells   A0      T27              30.11 mW  none      0.05 mW
``mdet``, own cells   B0      not available
Die                   A0      L8 and T27       338.5 mW  201.1 mW  6.62 mW
===================== ======= ================ ========= ========= =========

The die's figure is the sum of eight lanes and the top's own cells, since
the top's sign-off run counts each lane at the power of the lane's own run.

6.3 Static drop
---------------

The static drop limit is 3% of the supply for each rail, measured from the
M9 feed points.
It is divided as 2% for the top's grid and 1% inside each lane, because the
drops add (Felis-MDET specification, section 7.8).
The drop in the chip's own grid above M9 is outside this budget.
Sign-off's static drop of each level is listed below.

===================== ======= ================ ======== ======== ======
Level                 Release Run              ``VDD``  ``VSS``  Limit
===================== ======= ================ ======== ======== ======
``mdet_lane``         A0      L8               0.70%    0.63%    1%
``mdet_lane``         B0      B0 round of L8   0.72%    0.66%    1%
``mdet``              A0      T27              1.23%    1.01%    2%
``mdet``              B0      not available
===================== ======= ================ ======== ======== ======

The lane's drop is measured from its M6 supply pins, and the top's from the
feed points.
The top's figure carries each lane at its own run's power.

6.4 SRAM power
--------------

Each SRAM is counted at 4 mW or more, as the specification sets
(Felis-MDET specification, section 7.8).
The view's own power of each macro is 2.59 mW in A0 and 2.69 mW in B0,
most of it charged on its ungated clock.
Sign-off adds 1.6 mW to each, which gives 4.19 mW a macro in A0 (run L8)
and 4.29 mW in B0 (B0 round of run L8), and 201.1 mW for the 48 macros in
A0.

7. Floorplan and pin map
========================

7.1 Outline and layers
----------------------

The lanes stand in two rows of four about a 50 um spine, with 12 um channels
between the lane columns (Felis-MDET specification, section 6.1).
The block routes signals on M1 to M7 and builds its supply grid on M7 to
M9.
Its abstract blocks every layer from M1 to M9 over the whole outline, so the
chip routes over the block only above M9 and reaches it only at its pins.

7.2 Pin map
-----------

The pins are placed by edge and interface as listed below, in the block's
coordinates with the origin at the south-west corner.
Each bus is spread evenly along its edge in bit order, so the buses of one
edge interleave.

====== ====== ===================================== ==========================================
Edge   Layer  Place                                 Pins
====== ====== ===================================== ==========================================
West   M4     y = 1.3 to 298.4 um                   ``list_*``
East   M4     y = 1.4 to 298.3 um                   ``apri_*``, ``llr_*``
South  M5     Centre channel, x = 417.4 to 427.4 um ``clk``, ``rst_n``, ``hclk``, ``hresetn``,
                                                    AHB-Lite, ``irq``
South  M5     Channels beside the centre, x = 207.5 ``scan_en``, ``test_mode``, ``scan_in``,
              to 637.3 um                           ``scan_out``
Above  M9     Straps of section 6.1                 ``VDD``, ``VSS``
====== ====== ===================================== ==========================================

The valid and ready pins of each stream sit near the middle of their edge,
at about y = 150 um.

7.3 M6 band
-----------

Over each lane the top reserves a third of the M6 tracks for its own buses,
as one band of 41.4 um along the lane's pin edge, over the macro row and
beside the spine (Felis-MDET specification, section 6.2).
The lane's abstract leaves the band open except for two pairs of supply
straps.
The band lies inside the block, so it concerns the chip only where the lane
views are used, as in flat timing of the two levels.

8. Integration rules
====================

The integrator must keep the following conditions, which the block's
sign-off assumes.

* ``scan_en`` and ``test_mode`` are held at 0 in functional operation.
* ``clk`` and ``hclk`` run while their resets are asserted.
* The ``hclk`` period is 2.5 ns or longer, and at most 6 ns.
  A pass end is reported because no START is decided in the 16 ``clk``
  cycles after it, so ``BUSY`` stays low for at least 17 ``clk`` periods,
  and these span three ``hclk`` periods only up to 6 ns (Felis-MDET
  interface, section 7.2).
  This is a timing margin and not a handshake.
* ``ahb_readyout`` is low while ``hresetn`` is asserted and for two
  ``hclk`` edges after it rises, so that no transfer is accepted in reset,
  where AHB-Lite has a slave drive it high.
  Masters must drive ``ahb_trans`` IDLE while ``hresetn`` is low, as
  AHB-Lite requires (Felis-MDET interface, section 8.2).
* The decoder takes every LLR beat, since the LLR stream has no ready, with
  the fixed latency of Felis-MDET interface, section 4.2.
* Inputs are driven no weaker than ``BUFx4_ASAP7_75t_R``, outputs loaded
  with at most 10 fF, and the budgets of section 2.1 are met against the
  arrivals of section 3.2.
* The supply reaches every M9 strap at least every 40 um.

9. Hand-off views
=================

``make handoff`` writes the views of each level and release into
``build/handoff/A0`` and ``build/handoff/B0``, where a release's database
exists.
They are listed below.

=============== ====================================================================
View            Content
=============== ====================================================================
GDS             Final layout of each level, the top's with its eight lanes
LEF             Abstract of each level, with its pins and every used layer blocked,
                the lane's with the top's M6 band open
Liberty         Timing view of each level at SS, TT and FF, one corner a file, and
                each clock's insertion beside it
Netlist         Final Verilog netlist of each level, without taps and fill
SPEF            Parasitics of each level for each corner
SDC             Constraints of each level for each mode (func and shift), with every
                port budget written against the register that marks the mean
                clock arrival
=============== ====================================================================

The Liberty views carry the clocks alone, without a driving cell on the
clock port, derates or uncertainty, which the chip applies itself.
Each was written with one corner loaded, because with several the fast view
would get the slow clock-to-output and hide hold misses at the chip.
The top's views time the lanes by the lanes' own views of the same release.
The kit's extraction rules hold one RC set, so the slow and fast SPEF hold
the same values, and the typical SPEF is a copy of the slow one.
Each SDC was written with the slow and fast corners loaded, so its
reference registers suit both.
Read back on the B0 round of run L8, the written SDC gave setup and hold
slack within 0.2 ps of the committed constraints' at SS and FF.
The top's views of B0 are not available, since the B0 round on the current
top is not yet made.
B0 is also delivered with its ECO scripts and its sign-off configuration.

10. Not checked
===============

The following was not checked, or rests on estimates.

* The SRAM has a typical view only, used at every corner with a 10% derate,
  so every timing figure that passes through an SRAM is an estimate.
* The kit ships no layout of the SRAM, so its cells are empty in the GDS,
  and DRC and LVS do not see inside them.
* The power figures rest on the SRAM's typical view and on the activity of
  a simulation without cell delays, which leaves out glitch power.
  The SRAM figures are estimates.
* The current top has no B0 figure for timing, power or drop, since its B0
  round is not yet made.
