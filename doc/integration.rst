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
The first estimate of its outline is 870 x 285 um (Felis-MDET
specification, section 6.1).
Signals inside the block are routed on M1 to M7, and its supply grid is built
on M7 to M9.

Release A0 runs the detector clock at 900 MHz and release B0 at 935 MHz.
Both releases have the same outline, pins and power grid, because B0 is a
timing ECO on the routed A0 database.

2. Ports
========

The ports are grouped by interface and edge as follows.
The full port list, the beat formats and the register map are in Felis-MDET
interface, sections 2, 3 and 5.

================= ======================================================== ==============
Interface         Ports                                                    Edge
================= ======================================================== ==============
List stream       ``list_valid``, ``list_ready``, ``list_data[767:0]``     West
A-priori stream   ``apri_valid``, ``apri_ready``, ``apri_data[255:0]``     East
LLR stream        ``llr_valid``, ``llr_data[255:0]``                       East
AHB-Lite          ``ahb_*``, ``irq``                                       South
Clocks, resets    ``clk``, ``rst_n``, ``hclk``, ``hresetn``                South, centre
Test              ``scan_en``, ``test_mode``, ``scan_in[35:0]``,           South
                  ``scan_out[35:0]``
================= ======================================================== ==============

The LLR stream has no ready, because the decoder must take every beat.
Its latency is fixed for each pass kind (Felis-MDET interface, section 4.2).

3. Clocks
=========

The block has two clocks, which are asynchronous to each other.
The integrator provides them as follows.

======== ======== ========================== ================= =============================
Clock    Port     Functional period          Scan shift        Domain
======== ======== ========================== ================= =============================
Detector ``clk``  1.111 ns in A0, 1.0695 ns  10 ns             Streams, lanes, counters
                  in B0
Fabric   ``hclk`` 2.5 ns                     10 ns             AHB-Lite slave
======== ======== ========================== ================= =============================

Every AHB-Lite port is timed to ``hclk`` at the block's boundary, so the
fabric's bus clock must reach the block as ``hclk`` itself.
The block is timed with 32 ps of setup and 8 ps of hold uncertainty on each
clock, and the chip's jitter and skew at the clock pins must fit within them.
Both clocks must run while their resets are asserted, because every flop
except the reset synchronizers resets synchronously.
The insertion delay of each clock will be given from the routed database.

4. Resets
=========

Each clock domain has its own active-low reset.
Each reset is asserted asynchronously and released inside the block through
a two-flop synchronizer, so the integrator needs no synchronizer of its own.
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

With ``test_mode`` at 1 both synchronizers are bypassed, so the reset pins act
directly on the logic.

5. Power
========

The block has one supply, with the rails ``VDD`` and ``VSS``.
Its grid is fed at points on M9 that stand for the chip's upper grid crossing
the block, every 40 um for each rail.
The chip's grid must reach the block at least that densely over its whole
area.

The static drop limit is 3% of the supply for each rail, measured from the
M9 feed points.
It is shared as 2% for the top's grid and 1% inside each lane.
The drop in the chip's own grid above M9 is outside this budget.
Each SRAM macro is counted at 4 mW, and the 48 macros at about 193 mW
(Felis-MDET specification, section 7.8).
The block's total power will be given from the sign-off power run on the
workload.

6. Port timing
==============

The block's port budgets are the time that the chip may use outside the
block, as listed below.
Each port is modelled as driven by ``BUFx4_ASAP7_75t_R`` and loaded with
10 fF, and the chip's drivers and loads must be no weaker and no larger.
Felis-MDET specification, section 7.6 derives the times at each release.

======================== ======== ====================================
Ports                    Clock    Time outside the block
======================== ======== ====================================
List stream              ``clk``  40% of the period (444 ps in A0)
A-priori and LLR streams ``clk``  50% of the period (556 ps in A0)
AHB-Lite and ``irq``     ``hclk`` 1.1 ns in each direction
Every port in scan shift both     30% of the period (3.0 ns)
======================== ======== ====================================

7. Test
=======

The block is full scan, with 36 chains whose ends are the ports
``scan_in[35:0]`` and ``scan_out[35:0]``.
Chains 0 to 34 are on ``clk`` and chain 35 on ``hclk``, and no chain mixes
clocks (Felis-MDET interface, section 9).
In scan shift ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz.
``scan_en`` also opens every clock gate, and ``test_mode`` bypasses the reset
synchronizers and disables the list memories.
In functional operation both pins must be held at 0.
The reset synchronizer flops are the only flops off the chains.

8. Deliverables
===============

The views planned for hand-off are listed below, for A0 and for B0.
None of them is built yet.

=========== ================================================================
View        Content
=========== ================================================================
GDS         Layout of ``mdet`` with its eight lanes
LEF         Abstract of ``mdet``, with pins and routing blockages
Liberty     Timing model of ``mdet`` at the sign-off corners
Netlist     Final Verilog netlist of both levels
SPEF        Parasitics extracted from the routed database of both levels
SDC         Constraints of ``mdet`` for each mode (func and shift)
=========== ================================================================

The lane's constraints for both modes are written
(``constraints/mdet_lane.sdc``), and those of the top are not yet.
B0 is delivered with its ECO scripts and its sign-off configuration.
