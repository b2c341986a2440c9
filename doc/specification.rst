.. ============================================================================
.. specification.rst
.. Block specification, floorplan and clocking
.. ============================================================================

=====================================
Felis-MDET specification
=====================================

1. Design
=========

Felis-MDET is a list MIMO detector with decoder-driven re-detection for a 5G
handset modem, built in ASAP7.
It handles four spatial layers and up to 256-QAM.
The K-best search block delivers a list of candidates for every tone, and the
detector keeps these lists and returns max-log LLRs to the LDPC decoder.
In a first pass the LLRs come from the list alone.
In each re-detection the decoder returns a-priori LLRs for every tone, and the
detector rereads the stored list, adds each candidate's a-priori penalty to
its distance and returns extrinsic LLRs.
The ports, registers and stream latencies are those of Felis-MDET interface,
and this specification does not repeat them.

1.1 Levels
----------

The design has two levels.
The top, ``mdet``, holds the spine that carries beats to and from the lanes,
the dispatcher, pass control, the counters, the AHB-Lite slave and the clock
and reset roots.
The lane, ``mdet_lane``, is a hardened partition that is placed eight times.
A lane stores the lists of its own tones in six ``fakeram_256x128`` macros
and computes their LLRs, so the die holds 48 macros.

1.2 Releases
------------

Release A0 runs the detector clock at 900 MHz.
Release B0 runs it at 935 MHz (+3.9%), which a carrier-aggregation
combination needs.
B0 is reached after netlist freeze by rounds of timing ECO on the routed A0
databases of both levels.
The RTL, the floorplan, the macros, the pins, the power grid and the M6
reservation stay frozen.
Each round is proved equivalent to the frozen netlist and signed off at
935 MHz, and the run table records the instances touched and the WNS of each
round.
B0 has its own sign-off configuration, with the same limits and a table of
what is frozen.
The ECO is held to the limits below, counted for each level against its
frozen A0 database.

============================== ==============================================
ECO limit                      Value
============================== ==============================================
Instances changed or added     At most 3% of the level's instances
Movement of any instance       At most 5 um
Clock buffers                  Resized only, none added
============================== ==============================================

1.3 Size
--------

The design holds 381,436 cells and 48 SRAMs at ``LIST_LEN`` 16, in eight
lanes of 42,480 cells and six SRAMs each and 41,596 cells of the top's own
(runs L8 and T18).
This is the planned size from here on.
The customer's statement of work estimated 27,000 cells a lane and 11,000
at the top, about 227,000 as placed, and the design is 68% above that
estimate.
The function is that of section 2 at the shortest list length that can be
chosen (section 1.4), and no level is padded or cut to approach the
estimate.

A cell is a standard cell other than a tap cell or a filler, and the SRAMs
are counted apart, as in the sign-off figures synth_cells and placed_cells,
which the counts below match.
The sign-off figure logic_cells, which leaves out buffers and tie cells, is
the sum of the logic gates, inverters, flops and other sequential cells of
synthesis (32,281 a lane and 17,804 at the top).
The estimate and the counts of each level are listed below.

============= ====== ======== =========== ======= ======
Level         Copies Estimate Synthesized Final   SRAMs
============= ====== ======== =========== ======= ======
``mdet_lane`` 8      27,000   34,310      42,480  6
``mdet``      1      11,000   18,523      41,596  0
Die                  227,000  293,003     381,436 48
============= ====== ======== =========== ======= ======

The cells of each class are listed below for the synthesized netlist and
the final database of each level, with the final cell area, and for the die
as eight lanes and the top.
A class is found from the instance name that the flow's step gives a cell
(hold, clkbuf, input, place and the like) and from its master.
Synthesis maps each register to a DFFHQN flop, which the scan stage swaps
for its SDFH twin, so both count as flops on scan chains.
Clock gates and the reset synchronizers' flops are the other sequential
cells.
``tests/cell_classes.py`` writes these tables, and the counts after each
stage, to runs/ (Cell classes of runs L8 and T18).

====================== ========== ========== ======== ========= ========= ======== ========= =========
Class                  Lane synth Lane final Lane um2 Top synth Top final  Top um2 Die final   Die um2
====================== ========== ========== ======== ========= ========= ======== ========= =========
Logic gates                22,608     22,608  2,473.5     3,894     3,896    452.3   184,760  20,240.1
Inverters                   5,217      5,217    229.1     6,815     6,815    371.0    48,551   2,204.2
Flops on scan chains        4,435      4,435  1,616.6     7,037     7,069  2,576.7    42,549  15,509.1
Other sequential               21         21      5.5        58        58     16.2       226      60.2
Buffers from synthesis      2,015         42      3.6       707        45      3.3       381      31.7
Port buffers                   12      1,049    108.5         4       693     70.8     9,085     938.9
Repair buffers                  0      1,923    180.1         0     9,877  1,089.6    25,261   2,530.5
Clock tree                      0      1,174    190.6         0     2,426    420.8    11,818   1,945.8
Hold buffers                    0      6,010    439.7         0    10,435    760.7    58,515   4,278.7
Tie cells                       2          1      0.0         8       282     12.3       290      12.7
---------------------- ---------- ---------- -------- --------- --------- -------- --------- ---------
Cells                      34,310     42,480  5,247.3    18,523    41,596  5,773.7   381,436  47,752.0
SRAM macros                     6          6  8,426.9         0         0      0.0        48  67,415.0
Tap cells                       0      4,569    133.2         0     7,086    206.6    43,638   1,272.5
Fillers                         0    319,889  9,135.4         0 1,320,264 38,248.1 3,879,376 111,331.7
====================== ========== ========== ======== ========= ========= ======== ========= =========

The lane's cells are listed below by unit, with the hold buffers, tree
cells and other buffers among the final cells.
A cell outside every unit counts with the one unit that its output reaches
through other such cells, and with the level where it reaches a port, a
lane or several units.

========================== ====== ========= ====== ===== ========== ============= =========
Unit                       Copies Synthesis  Final  Hold Clock tree Other buffers Final um2
========================== ====== ========= ====== ===== ========== ============= =========
``mdet_lane_tracker_bank``      4    12,140 12,680   854        199           371   1,547.8
``mdet_lane_llr``               1    10,250 10,862   796        100           148   1,288.1
``mdet_lane_candidates``        1     3,251  5,128 1,384         76           587     631.4
``mdet_lane_apriori``           1     3,690  4,788 1,177        137            73     690.2
``mdet_lane_metric``            1     2,804  2,934   220          0            12     362.6
``mdet_lane_output``            1       832  1,382   356         50           200     180.0
``mdet_lane_pair_select``       1       720    903   156          1           106     118.9
``mdet_lane_metric_copy``       4       480    871   387          4             0     126.4
``mdet_lane_control``           1       138    200    47          0            25      25.8
``mdet_lane_list_memory``       1         0    172    29          6           137      13.7
Level, no single unit                     5  2,560   604        601         1,355     262.4
-------------------------- ------ --------- ------ ----- ---------- ------------- ---------
Total                                34,310 42,480 6,010      1,174         3,014   5,247.3
========================== ====== ========= ====== ===== ========== ============= =========

The top's cells are listed below by unit in the same way.

===================== ====== ========= ====== ====== ========== ============= =========
Unit                  Copies Synthesis  Final   Hold Clock tree Other buffers Final um2
===================== ====== ========= ====== ====== ========== ============= =========
``mdet_tone_stage``        4     7,420 11,933  2,341        708         1,608   1,871.8
``mdet_dispatch``          2     2,330 10,111  4,596        257         2,941   1,288.6
``mdet_merge_stage``       4     3,436  5,529    609        261         1,306     825.5
``mdet_apri_stage``        4     2,164  3,396    909        255            68     559.3
``mdet_llr_out``           1       831  1,021    116         64            66     156.6
``mdet_counters``          1       762    910    158          7            17     128.5
``mdet_ahb_slave``         1       653    679      2         14            74     106.3
``mdet_column_ctrl``       4       280    432    142          2             7      67.7
``mdet_pass_ctrl``         1       330    378     61          2             2      54.6
``mdet_reset_sync``        4        24     42      2          0             8       6.1
Level, no single unit              293  7,165  1,499        856         4,518     708.6
--------------------- ------ --------- ------ ------ ---------- ------------- ---------
Total                           18,523 41,596 10,435      2,426        10,615   5,773.7
===================== ====== ========= ====== ====== ========== ============= =========

The estimate falls short at synthesis already.
The synthesized netlists of the die hold 293,003 cells, 29% above it, with
34,310 a lane (27% above 27,000) and 18,523 at the top (68% above 11,000).
The kit's only flop with a scan twin, DFFHQN, has an inverted output only,
so synthesis adds inverters behind the flops.
The die holds 48,551 inverters, and a flop feeds 3,825 of a lane's 5,217
and 6,789 of the top's 6,815.
The top's own logic is mostly flops and their inverters, 7,037 and 6,815
of its 18,523 synthesized cells, and its tone, a-priori and merge stages
and its two dispatchers hold 15,350 of them.

The physical flow then adds 88,433 cells to the die, which the estimate
does not count.
Hold buffers are the largest class, with 6,010 a lane and 10,435 at the
top, 58,515 in all or 15% of the die's cells.
Of a lane's hold buffers 4,559 drive scan inputs only, where design review
R8 expected about 800, and 52 reach the SRAM inputs, where it expected
3,890, since the SRAMs are clocked about 50 ps early.
At the top 4,227 drive scan inputs only and 3,752 are fed from input ports,
and the two dispatchers, which hold the stream input registers, take 4,596.
Repair buffers follow, with 1,923 a lane and 9,877 at the top, 8,379 of
which come from timing-driven global placement.
The clock tree adds 1,174 cells a lane and 2,426 at the top, where 631
delay cells balance the top's register groups against the lanes'
insertion.
Each switching port gets a buffer, 1,049 in a lane and 693 at the top.
Placement removes most of the buffers of synthesis, so that 381 of the
die's 16,827 remain.

By unit, the lane's tracker banks (12,680 cells) and LLR stage (10,862)
make up more than half of it, and they grew by 4% and 6% after synthesis.
The candidate register and a-priori units grew most, by 1,877 and 1,098
cells, with 2,561 hold buffers between them.
At the top the dispatchers grew from 2,330 to 10,111 cells and the tone
stages from 7,420 to 11,933, and cells that serve no single unit from 293
to 7,165.
The lane's cells cover 4,146.8 um2 after synthesis, near the 4,000 um2 from
which section 7.4 derives the outline, and 5,247.3 um2 in the final
database.

1.4 List length
---------------

The list length ``LIST_LEN`` (L below) is a parameter of ``mdet_pkg``.
It is planned at 16 and accepted at every even value from 12 to 20.
It sets the list beat width (48 bits a candidate), the macro count of a lane
(ceil(L/4) label memories and ceil(L/8) distance memories) and the tone rate
of a lane (L/2 cycles a tone).
The RTL works at every accepted length.
Its effect on a lane follows.

====== =========== ============== ============= ============ ==========
L      Beat bits   Label memories Dist memories SRAMs a lane SRAMs, die
====== =========== ============== ============= ============ ==========
12     576         3              2             5            40
14     672         4              2             6            48
16     768         4              2             6            48
18     864         5              3             8            64
20     960         5              3             8            64
====== =========== ============== ============= ============ ==========

The RTL and the lane testbench work at every even length from 12 to 20, but
only 16 and 18 can be chosen.
A length of 12 or 14 carries only 12 or 14 candidates a cycle through the top
against the goal of 15.8, and a length of 20 exceeds the lane's latency bound
by one cycle (section 7.2) unless a pipeline stage of the lane is removed.
Between 16 and 18 the length is set once, from the cell counts of the first
synthesis and of the first placed and hold-repaired lane, to the value that
brings the placed total nearest 227,000 cells, the estimate of the statement
of work (section 1.3).
The floorplan scripts take the macro count from the netlist.
Section 7 gives the rate, latency and outline that follow from each length.

1.5 Chosen length
-----------------

``LIST_LEN`` is set to 16.
The counts that the choice rests on are listed below (runs L1, L2 and T2).

===================================== ==========
Count at ``LIST_LEN`` 16              Cells
===================================== ==========
Lane, first synthesis                 34,590
Lane, placed before the clock tree    35,566
Lane, placed and hold-repaired        39,402
Top's own logic, first synthesis      18,488
Top's own logic, placed               27,313
Total placed, eight lanes and the top 311,841
Total with hold-repaired lanes        342,529
===================================== ==========

The total is 37% above 227,000 before the clock tree and 51% above it with
the lanes hold-repaired (design review, R8; 2,705 hold buffers a lane, run
L2).
Sixteen is the shorter of the two lengths that can be chosen (section 1.4),
and the nearer to 227,000.
The final size at this length, 381,436 cells in runs L8 and T18, and its
causes are given in section 1.3.

2. Function
===========

This section defines the LLRs bit-exactly.
The reference model and the RTL must give exactly these values.

2.1 Data formats
----------------

The quantities of one tone are listed below, with their place in the beats
of Felis-MDET interface, section 3.

=========== =============================================== ==========================================
Symbol      Meaning                                         Place
=========== =============================================== ==========================================
``d_i``     Distance of candidate i, 16-bit unsigned        List beat, bits ``32L+16i+15:32L+16i``
label i     32-bit label of candidate i                     List beat, bits ``32i+31:32i``
k           Label bit, ``k = 8l + b``, bit b of layer l     0 to 31
m           Bits per layer, ``2*(QAM_BITS+1)``              ``CONFIG.QAM_BITS`` of the first pass
``La_k``    A-priori value of bit k, signed 8-bit           A-priori beat, bits ``8k+7:8k``
``LLR_k``   Output value of bit k, signed 8-bit             LLR beat, bits ``8k+7:8k``
=========== =============================================== ==========================================

Bit k is used when ``b < m``, so QPSK uses bits 0 and 1 of each layer and
256-QAM uses all 32.
A re-detection keeps the m of the last first pass.
A positive LLR or a-priori value favours a label bit of 0.
In a first pass every ``La_k`` is 0.

2.2 Metric
----------

The penalty ``P_i`` of candidate i is the sum of ``|La_k|`` over the used bits
k whose label value disagrees with the sign of ``La_k``.
A label bit of 1 disagrees with a positive ``La_k`` and a label bit of 0 with
a negative one.
A ``La_k`` of 0 adds nothing, and ``|-128|`` is 128.
With 32 used bits ``P_i`` is at most 32 x 128 = 4,096.

The metric is ``M_i = d_i + (P_i << LLR_SHIFT)``, an unsigned 20-bit value.
It never saturates, because its largest value is
65,535 + 4,096 x 2^7 = 65,535 + 524,288 = 589,823, below 2^20 = 1,048,576.
In a first pass ``M_i = d_i``.

2.3 Trackers
------------

Each label bit k has two trackers, one for each hypothesis h (0 or 1), with a
20-bit minimum ``min[k][h]`` and a flag ``seen[k][h]``.
At the start of every tone each minimum is ``2^20 - 1`` and each flag is 0.
Every candidate of the tone then updates every bit k, with h its label bit k:
``seen[k][h]`` becomes 1, and ``min[k][h]`` becomes ``M_i`` if ``M_i`` is
strictly less than ``min[k][h]``.
All L candidates update the trackers in every tone, used bits and unused bits
alike.

Every metric is below ``2^20 - 1``, so the first candidate of a hypothesis
always replaces the start value.
An implementation may therefore load the first matching metric of a tone in
place of clearing the minimum, with identical LLRs.

2.4 Extrinsic LLR
-----------------

After the last candidate of a tone, ``LLR_k`` is formed as follows.

1. An unused bit gives 0.
2. If both ``seen[k][0]`` and ``seen[k][1]`` are 1, the difference
   ``min[k][1] - min[k][0]`` is taken as a signed 21-bit value and shifted
   right arithmetically by ``LLR_SHIFT``, which rounds towards minus infinity.
   ``V = (difference >>> LLR_SHIFT) - La_k``.
   ``LLR_k`` is V saturated to the range -128 to 127.
3. If only ``seen[k][0]`` is 1, ``LLR_k = LLR_CLIP``.
4. If only ``seen[k][1]`` is 1, ``LLR_k = -LLR_CLIP``.

The clip of rule 3 and rule 4 carries the sign of the hypothesis that was
seen, positive when only 0 was seen.
The clip stands in for the missing hypothesis and holds no a-priori part, so
nothing is subtracted from it.
Subtracting ``La_k`` would turn the sign round whenever the decoder agrees
with the list more strongly than the clip (``LLR_CLIP`` 32 and ``La_k`` +80
would give -48 for a bit that the list and the decoder both hold at 0).
Every candidate sets one flag of each bit, so at least one flag is set.
``LLR_SHIFT`` (0 to 7) and ``LLR_CLIP`` (0 to 127) come from the pass's own
START, and m from the last first pass.

2.5 Example
-----------

The example is the case of design review, R1, worked with the rules above.
A re-detection runs with ``LLR_SHIFT`` 7, ``LLR_CLIP`` 20 and 256-QAM
(``QAM_BITS`` 3, so all 32 bits are used).
``La_k`` is +96 on bit 0, -128 on bits 1 to 4 and 0 elsewhere.
Candidate A has label 0x00000000 and distance 63,900.
Candidate B has label 0x00000001 and distance 65,500.
The other candidates repeat these two labels at larger distances, so they
change no minimum.
The metrics are formed as follows.

===================== ================ ======================
Step                  Candidate A      Candidate B
===================== ================ ======================
Label bit 0           0                1
Label bits 1 to 4     0                0
Penalty ``P``         4 x 128 = 512    512 + 96 = 608
``P << 7``            65,536           77,824
Metric ``M``          129,436          143,324
===================== ================ ======================

The LLRs follow.

========= =============================== ===================================== ======
Bits      Trackers                        V                                     LLR
========= =============================== ===================================== ======
0         min0 129,436, min1 143,324      (13,888 >>> 7) - 96 = 108 - 96        12
1 to 31   only hypothesis 0 seen          ``LLR_CLIP``                          20
========= =============================== ===================================== ======

Had the two minima of bit 0 been the other way round, the difference would
be -13,888, and the shift would give -109, since -108.5 rounds towards minus
infinity.
A metric held at 16 bits would have saturated both candidates at 65,535 and
given 0 - 96 = -96 for bit 0.

3. Lane
=======

3.1 Storage
-----------

A lane keeps the lists of its own tones, at most 256 in a pass.
Tone t of a pass goes to lane ``t mod 8`` and is stored at address
``t div 8``, which is the number of tones that the lane has already taken in
the pass.
The address counter clears at every pass start.
The memories are mapped as follows.

================== ===================== ================================================
Memory             Count                 Word at address n
================== ===================== ================================================
Label memory j     ceil(L/4), 4 at 16    Labels of candidates 4j to 4j+3, candidate
                                         4j+q in bits ``32q+31:32q``
Distance memory j  ceil(L/8), 2 at 16    Distances of candidates 8j to 8j+7, candidate
                                         8j+q in bits ``16q+15:16q``
================== ===================== ================================================

At lengths that do not fill the last memory of a kind, its spare bits are
written as 0.
Every memory is read and written at the same address in the same cycle, so
the six macros act as one 768-bit word.

3.2 Passes
----------

In a first pass the 768-bit beat is registered straight into the candidate
register, written to all six memories in the next cycle and streamed into
the metric pipeline two candidates a cycle.
In a re-detection the beat carries the a-priori values in bits 255:0.
The lane reads all six memories at its address, loads the candidate register
from them and streams it in the same way.
In either pass a lane takes one tone every L/2 cycles, and its beats must
arrive at least L/2 cycles apart.
The a-priori values are held in three register sets (input, penalty stage and
LLR stage), so that the next tone's values do not overwrite them while the
current tone is in the pipeline.

3.3 Re-detection pipeline
-------------------------

The re-detection pipeline at L = 16 is listed below.
Cycles count clock edges from the edge that samples ``tone_valid`` at the lane
input.

======== =====================================================================
Cycle    Step
======== =====================================================================
0        A-priori values and tone valid registered at the lane input
1        Memory read at the lane's address
2        Candidate register loaded from the six macros (218 ps clock-to-output,
         typical view)
3 to 10  Candidate pairs 0 to 7 selected (96-bit 8:1 multiplexer)
4 to 12  Penalty sum (two stages) and metric addition for each pair, so the
         metrics of pair 7 are registered at 12
13       Last tracker update
14 to 15 Difference, shift, a-priori subtraction, saturation and clip
16       LLR output register, ``llr_valid`` at the lane pins
======== =====================================================================

Pair p is selected at cycle 3 + p and its metrics are registered at 5 + p.
In general the LLR beat is registered at cycle 8 + L/2, which is 16 at a length
of 16 and leaves 2 cycles of the decoder's 18.
A lane's next beat can arrive at cycle L/2.
The candidate register is then reloaded at the same edge at which the last
pair is selected from it, and the trackers take the first pair of the next
tone at the same edge at which the LLR stage takes the minima of the current
one.

3.4 First-pass pipeline
-----------------------

A first-pass beat is registered straight into the candidate register at
cycle 0, and the memory write follows at cycle 1.
The pipeline is otherwise that of section 3.3, two cycles shorter, so the LLR
beat is registered at cycle 6 + L/2, which is 14 at a length of 16.

3.5 Metric broadcast and trackers
---------------------------------

The tracker update is the critical path of the lane.
Each pair's metrics A and B, a flag that says which of the two is smaller,
and the two labels are registered in four copies.
Each copy feeds the 16 trackers of eight label bits (one layer), so that no
metric fans out to all 64 trackers.
A tracker selects one input from the two label bits of its own bit k and
the flag (the smaller of A and B when both candidates match its hypothesis,
A or B when one does, none when neither does) and makes one 20-bit
comparison a cycle.
The first pair of a tone clears the seen bits, and a tracker that has not
seen a candidate takes its input without comparing, which gives the same
minima as starting from 2^20 - 1.
No multicycle or false path is used inside the detector clock.

3.6 Clock gating
----------------

The tracker banks, the candidate register, the a-priori registers, the LLR
stage registers and the output register are clock-gated through the clock
gate wrapper.
Valid bits are never gated.
The candidate register has one gate for every two candidates and the a-priori
input register one for every eight bits, since their enable comes from
``tone_valid`` and must reach gates that sit low in the tree, next to their
own registers.
The output data register is also clocked in the cycle after each beat and
from the second edge of a reset, so ``llr_data`` is zero whenever
``llr_valid`` is low.
The reset reaches that clock enable through a register, because the gate
sits early in the tree.
A reset that meets a beat clears ``llr_data`` at its first edge, since the
data input is zero while ``rst_n`` is low.
Only at power-up, before that second edge, can ``llr_data`` hold a value
with ``llr_valid`` low.
The SRAM clocks are never gated, so that the power report counts each macro
at 4 mW (section 7.8).

3.7 Reset and test
------------------

The lane's ``rst_n`` is a synchronous reset, registered in the top.
It is at least two cycles long.
It clears the valid pipeline and the pass state, holds ``llr_valid`` low and
``llr_data`` at zero (from its second edge, section 3.6), and leaves the
datapath registers and the memory contents as they are.
Whether the stored lists are still valid is decided in the top (section 4.3).
After a reset the lane takes no beat before its next ``cfg_start``, and a beat
must never arrive in the cycle of a ``cfg_start``.
The top meets both rules, because every pass starts with ``cfg_start`` and
its first beat reaches a lane several cycles later.
With ``test_mode`` at 1 the memories are disabled, so scan shift and capture
never write them.
With ``scan_en`` at 1 every clock gate of the lane is open.

4. Top
======

4.1 Spine
---------

The top's data path is a spine that runs west to east between the two rows
of lanes, with one pipeline stage for each lane column.
Every lane sees the same latency from input port to output port, so the
merged LLR stream leaves in tone order with no reordering.
The three buses of the spine are listed below.

==================== ========= ======= ==================================================
Bus                  Direction Width   Stages
==================== ========= ======= ==================================================
Tone bus             East      768     List input register at the west edge, then one
                                       stage for each column, which feeds that column's
                                       two lanes
A-priori transport   West      256     A-priori input register at the east edge, then one
                                       stage for each column, untapped, the last of which
                                       drives the tone bus's low 256 bits at the west end
LLR merge            East      256     One stage for each column, then the LLR output
                                       register at the east edge
==================== ========= ======= ==================================================

A one-hot lane strobe of eight bits travels with the tone bus.
The strobe bits of lanes 2c and 2c+1 at column c's stage are their
``tone_valid`` inputs.
In a re-detection the list part of the tone bus is idle.

Each LLR merge stage ORs its three inputs (the stage to the west and its two
lanes), each ANDed with its own valid, and registers the result.
Valid beats never meet in the merge, because at most one beat is accepted in
a cycle, every path has the same latency and passes never overlap.
The AND is needed all the same, because a gated data register that held its
last beat would otherwise be ORed into a later one (design review, R3).
Valid and strobe bits are never clock-gated, and ``llr_data`` is zero
whenever ``llr_valid`` is low, at the lane pins and at the top's port.
The LLR output register is therefore also clocked in the cycle after each
beat, as the lane's output register is.

4.2 Dispatcher and pacing
-------------------------

The dispatcher deals tone t of a pass to lane ``t mod 8``, counting tones from
0 at every pass start.
It holds the ready of the running pass low in any cycle in which the lane
next in turn has not had L/2 cycles since its last beat (design review, R2).
At a length of 16 or less a lane gets a beat at most every eight accepted
beats, so this never lowers ready and the top takes one beat a cycle.
At 18 and 20 it limits the top to 8 beats in every 9 or 10 cycles.

Each stream's valid drives only registers that can stand beside its port:
the registered acceptance, the ready register, the stall flag and the clock
gates of the input data register.
The lane strobes and the pass control inputs draw the tone counter, the
turn, the open state and the pacing counters to the spine's centre, about
400 um from the pin, where the stream budgets of section 7.6 leave too
little time for the wire.
These registers therefore count a beat one cycle after its acceptance, from
the registered acceptance.
The next ready is selected by the acceptance from two values formed from
registers, one for a cycle with a beat and one for a cycle without, so that
ready, the lane strobes and the events to pass control come in the same
cycles as with an immediate count.
This relies on a start pulse never meeting an accepted beat, which holds
because pass control starts a pass only while none runs.

``list_ready`` and ``apri_ready`` come from registers.
Each is high only while a pass of its kind runs, has tones left to accept and
has not been aborted, and while neither the detector nor any lane is in reset.
The ready registers reset synchronously, so each ready output is also ANDed
with the synchronized detector reset.
This holds both ready outputs low from the moment ``rst_n`` is asserted, and
no beat is accepted at the edge that applies the reset.
The gates at the two edges have synchronizers of their own, which release
four ``clk`` edges after ``rst_n`` rises: the column registers carry the
reset to columns 0 and 3 two edges after the centre, so after a pulse with
no ``clk`` edge inside it those columns are first reset at the third edge,
and the gates reopen only once the registers behind them are reset.
``llr_valid`` and ``llr_data`` are gated in the same way, and so is
``ahb_readyout`` with the synchronized fabric reset.

4.3 Pass control
----------------

A START write copies ``CONFIG`` and ``TONES`` into a shadow copy with no reset
and raises a four-phase request to the detector domain.
The copy is held until the acknowledge, so neither a later write nor a fabric
reset can tear it (design review, R5).
The detector domain decides whether the START is taken or refused, by the
rules of Felis-MDET interface, section 7.1, and returns the result with the
acknowledge.
A START that is taken loads the configuration into the detector domain,
sends ``cfg_start`` and the static configuration to every lane, clears the
tone count and raises BUSY.
A first pass clears "list stored" at its start.

A pass ends when all its tones have been accepted, or it has been aborted,
and every accepted tone's LLR beat has been sent.
BUSY then falls and the outcome is written.
This is L/2 + 14 cycles (first pass) or L/2 + 20 cycles (re-detection)
after the edge at which the pass's stream closes, by the acceptance of its
last tone or by an ABORT, whether or not beats are in flight (section 4.6).
A START that is pending at that moment waits 16 cycles before it is decided,
so BUSY stays low long enough for the fabric side to see it fall and set
``IRQ_STATUS.DONE``.
A first pass that ends complete sets "list stored".
ABORT lowers both ready outputs in the same cycle, lets the beats in flight
drain to the LLR stream and ends the pass with outcome aborted.
An ABORT is taken as soon as it reaches the detector, also while a START
waits out the 16 cycles; an ABORT and a START taken in the same cycle, as
after a detector reset with both pending, act in that order.
A re-detection uses the tone count and bits per layer of the last first pass.

A detector reset alone ends a running pass with outcome reset, clears the
pipelines, the counters and "list stored", and leaves the AHB-Lite registers
as they are.
A fabric reset alone returns the AHB-Lite registers to their reset values and
leaves a running pass to finish.

4.4 Status and clock-domain crossings
-------------------------------------

BUSY, "list stored", the outcome of the last pass and "detector in reset" are
levels held in the detector domain and mirrored into ``hclk`` by two-flop
synchronizers (design review, R4).
The fabric side holds no pass state of its own, so a fabric reset cannot lose
a running pass, and a START written in the first cycle after a fabric reset
is refused while that pass runs.
Pass done is raised on the fabric side when the mirrored BUSY falls.

"Detector in reset" is held for 16 ``clk`` cycles after the synchronized
reset releases, twice the 8 cycles that are needed.
At 935 MHz the 8 needed cycles last 8.6 ns, more than three ``hclk`` periods
(7.5 ns), so the fabric side sees a reset of any length.

The fabric side takes a new value of the mirrored levels only when two
consecutive samples agree, so a two-bit outcome is never read half-changed.
From the acknowledge of an accepted START, BUSY is held at 1 on the fabric
side until the mirrored busy (or detector-in-reset) is seen, so
``START_PENDING`` and BUSY never both read 0 while an accepted pass runs.
The other levels can lag the detector by up to four ``hclk`` cycles.
All the levels cross through one synchronizer and one filter, so at a pass
end BUSY, the outcome and "list stored" change on the fabric side in the same
``hclk`` cycle.

At the end of a fabric reset the fabric side loads its edge registers from
the synchronized levels, so the reset invents no pass end.
A START that meets a fabric reset either starts its pass or is lost, and BUSY
after the reset shows which.

4.5 Counters and snapshot reads
-------------------------------

The counters of Felis-MDET interface, section 5 count in the detector domain.
A counter read raises a four-phase snapshot request to the detector domain,
which copies the counter into a register held static until the request falls
and acknowledges.
``ahb_readyout`` stays low until the acknowledge has crossed back.
While the mirrored "detector in reset" is 1, a counter read completes with
zero at once, and a read that is waiting when it rises also completes with
zero, so a read never waits on a detector in reset.

4.6 Stream latency
------------------

The stream latencies of Felis-MDET interface, section 4.2 follow from the spine
stages.
The count starts at the edge that samples the beat into the input register
at the port and ends at the edge at which the decoder samples the LLR beat,
for a lane in column c.

================================== =============== ===============
Segment                            First pass      Re-detection
================================== =============== ===============
A-priori transport, east to west   0               4
Tone bus stages to column c        c + 1           c + 1
Lane input register (lane cycle 0) 1               1
Lane, input to output register     L/2 + 6         L/2 + 8
LLR merge stages, column c to 3    4 - c           4 - c
LLR output register                1               1
Decoder's sampling edge            1               1
Total                              L/2 + 14        L/2 + 20
================================== =============== ===============

The top adds 7 cycles to the lane's latency in a first pass and 11 in a
re-detection, for every column.
At a length of 16 the totals are 22 and 28 cycles.

5. Clocks, resets, modes and test
=================================

5.1 Clocks
----------

The two clocks are asynchronous to each other and have the periods below.
Level, clock, mode and port names are fixed, because the sign-off limits use
them.

======== ======== ================== =================== ========= ==============================
Clock    Port     func, A0           func, B0            shift     Domain
======== ======== ================== =================== ========= ==============================
Detector ``clk``  1.111 ns (900 MHz) 1.0695 ns (935 MHz) 10 ns     Lanes, spine, dispatcher,
                                                                   pass control, counters
Fabric   ``hclk`` 2.5 ns (400 MHz)   2.5 ns              10 ns     AHB-Lite slave, status mirror
======== ======== ================== =================== ========= ==============================

5.2 Timing conditions
---------------------

Clock uncertainty is 32 ps for setup and 8 ps for hold on every clock.
Timing is signed off at SS, 0.63 V, 100 C and at FF, with 5% on-chip
variation on cells and nets.
The SRAM view is typical only and gets a 10% derate, so every figure that
rests on an SRAM is an estimate.

5.3 Resets
----------

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and
``hresetn`` for ``hclk``.
Each is asserted asynchronously and released through a two-flop synchronizer
in the top, which ``test_mode`` bypasses.
The synchronizer flops are the only flops with an asynchronous reset, and
they are off the scan chains because no ASAP7 scan flop has one.
Every other control flop resets synchronously, and datapath flops have no
reset.
The lanes get a registered synchronous reset from the top, so the ready
outputs stay low until every lane is out of reset.
Section 4.3 gives what each reset alone does.

5.4 Modes
---------

The two modes are set by the test pins as follows.

======= =========== ============= ======================================
Mode    ``scan_en`` ``test_mode`` Clocks
======= =========== ============= ======================================
func    0           0             ``clk`` and ``hclk`` at their periods
shift   1           1             Both at 100 MHz
======= =========== ============= ======================================

5.5 Scan
--------

Every flop except the reset synchronizers is a scan flop.
Synthesis maps to plain flops, and a flow script swaps them for ``SDFH``
cells and stitches the chains, since the kit's flow cannot.
A lane has 4 chains on ``clk``.
The top has 4 chains of its own, three on ``clk`` and one on ``hclk``, so no
chain mixes clocks.
The top's ports carry all 36, numbered as in Felis-MDET interface, section 9.

5.6 Clock gates
---------------

Clock gates sit behind a wrapper around the kit's integrated clock gate, with
its test enable on ``scan_en``.
They gate the lane registers of section 3.6 and the data registers of each
spine stage.
Valid and strobe registers and the SRAM clocks are never gated.

5.7 Crossings
-------------

The crossings between ``hclk`` and ``clk`` are those of sections 4.3 to 4.5.

========================================= ============== ==========================================
Signal                                    Direction      Scheme
========================================= ============== ==========================================
``rst_n``, ``hresetn``                    Pin to domain  Reset synchronizer
START and ABORT requests                  hclk to clk    Four-phase handshake, two-flop synchronizer
Shadow configuration                      hclk to clk    Held static until acknowledged
Acknowledge and its result                clk to hclk    Two-flop synchronizer, result held static
BUSY, list stored, outcome, in reset      clk to hclk    Two-flop synchronizers on levels
Counter snapshot request                  hclk to clk    Four-phase handshake, two-flop synchronizer
Counter snapshot value                    clk to hclk    Held static until the request falls
========================================= ============== ==========================================

Each crossing is bounded by ``set_max_delay`` of at most 1.0 ns, with the hold
check cut.
The bound keeps the skew between the bits of a held bus below one period of
either clock, and the hold check is cut because the receiving side samples
the bus only after a synchronized handshake.

6. Floorplan
============

6.1 Top
-------

The lanes stand in two rows of four with the spine between the rows, so the
tone bus, the a-priori transport and the LLR merge run in the order of the
data flow.
The first estimate of the die is 870 x 285 um.
Its regions are listed below.

============= ======================================== ==================================================
Region        Place                                    Contents
============= ======================================== ==================================================
North lanes   Row above the spine, orientation R0      Lanes 0, 2, 4, 6
South lanes   Row below the spine, orientation MX      Lanes 1, 3, 5, 7
Spine         50 um high, full width                   Tone bus stages, a-priori transport, LLR merge,
                                                       dispatcher, AHB-Lite slave and counters at the
                                                       centre, clock and reset roots
West column   About 8 um wide at the west edge         List pins, list input register, ready logic
East column   About 8 um wide at the east edge         A-priori input register, LLR output register
Channels      12 um between lane columns               AHB-Lite, clock, reset and scan wires from the
                                                       south edge, no logic
============= ======================================== ==================================================

Lane 2c and lane 2c+1 sit in column c, mirrored about the spine, each with
its pin edge facing the spine.
The list stream pins are on the west edge, the a-priori and LLR streams on
the east edge, and AHB-Lite, clocks, resets and test on the south edge.
Each dispatcher's port registers (accepted beat, ready and stall) and the
gates between its stream's valid and them are fixed in the spine beside
that stream's edge column, so that the valid input reaches them within
about 20 um of its pin.
The rest of each dispatcher is placed freely, since it takes a beat one
cycle later (section 4.2).

The top routes signals on M1 to M7.
Over each lane it uses M7 freely and the reserved third of M6.
Its supply grid is built on M7 to M9 and fed at points on M9, every 40 um for
each rail, which stand for the chip's upper grid crossing the block.

6.2 Lane
--------

The lane core is a rectangle of about 1.6:1 at 52% utilization (cells and
macros over the core) after the first synthesis.
The first estimate is a core of 196 x 122 um, from 8,430 um2 of macros and
about 4,000 um2 of cells (section 7.4).
In the lane's own coordinates the pin edge is the long south edge.
Its regions are listed below, from the pin edge to the far edge.

============== ===================================== ==================================================
Region         Place                                 Contents
============== ===================================== ==================================================
Pins           South edge, on M5                     Configuration and clock pins at the centre
Macro row      Along the pin edge, 84 um deep        Six macros, each with its pin edge turned to its
                                                     own channel of at least 12 um that opens
                                                     towards the logic
Channel mouths Ends of the channels, facing the      Candidate register, SRAM write and read
               logic                                 registers, hold buffers
Logic strip    Along the far edge, about 38 um deep  Metric pipeline, tracker array, LLR stage and
                                                     output registers beside the crossing to the pins
============== ===================================== ==================================================

Two macros never share a channel.
The left half of the row faces west and the right half east, and the two
halves stand back to back, two macro halos (2.16 um) apart, with no cells
between them.
The width that the row leaves is shared out among the channels, which makes
each channel about 15 um wide.
Logic in a gap between the backs would sit under the band with macros on
both sides, and its nets could leave only across the macros, where the band
and the macros leave no horizontal layer (run L2 in runs/).
The macros block only M1 to M4, so the pins reach the logic over them on M5,
about 90 um.

The top's reserved third of M6 is one band, a third of the lane's height
(about 40.7 um), over the macro row next to the pin edge (design review, R6).
There the top needs tracks beside the spine and the lane needs M6 least.
The lane's M6 routing stays out of the band, and the lane's abstract leaves
it open except for two pairs of supply straps at about 6 and 28 um from the
pin edge (design review, R13).
The logic strip keeps all of M6 for the list read and the metric broadcast.

The lane's supply grid is the M1 and M2 rails, M5 straps, which also reach the
macros' M4 rails, M6 straps outside the band and the two pairs in it.
The supply pins are on M6.

The SRAM clock pins are clocked about 50 ps ahead of the lane's registers
(design review, R8).
This eases hold at the macro inputs, whose hold time is 50 ps in the typical
view, and costs the address and write-data paths 50 ps of setup, which those
short paths can spare.
The read path gains the same 50 ps.
The placement leaves room for hold buffers at each macro's channel.

7. Sizes and margins, derived
=============================

The figures in this section are derived, not measured.
Measured figures are recorded in runs/ with the runs that made them.

7.1 Tone rate and throughput
----------------------------

A lane takes two candidates a cycle, which is one tone every L/2 cycles.
At a length of 16, eight lanes at 900 MHz take 8 x 900 / 8 = 900 million
tones a second.
A 100 MHz NR carrier at 30 kHz subcarrier spacing has 273 resource blocks of
12 subcarriers and 28,000 symbols a second (14 symbols in a 0.5 ms slot),
which is 273 x 12 x 28,000 = 91,728,000 tones a second.
Two carriers through a first pass and three re-detections need
2 x 4 x 91.728 = 733.8 million tones a second.
This counts every resource element, reference signals included, so it is an
upper bound.
The top takes one beat a cycle, so it carries min(L, 16) candidates a cycle
and at most one tone a cycle, whatever the lanes could take.
The load for each length follows.

== ============= ================== =================== ====== =================== =====
L  Cycles a tone Candidates a cycle Capacity at 900 MHz Load   Capacity at 935 MHz Load
== ============= ================== =================== ====== =================== =====
12 6             12                 900 M/s             81.5%  935 M/s             78.5%
14 7             14                 900 M/s             81.5%  935 M/s             78.5%
16 8             16                 900 M/s             81.5%  935 M/s             78.5%
18 9             16                 800 M/s             91.7%  831.1 M/s           88.3%
20 10            16                 720 M/s             101.9% 748 M/s             98.1%
== ============= ================== =================== ====== =================== =====

Note that a length of 20 does not carry the two carriers through four passes
at A0's 900 MHz.

7.2 Latency
-----------

The decoder schedule bounds a lane's latency, from the a-priori beat at the
lane input to the LLR beat at its output, at 18 cycles.
Latency is counted between the sampling edges at the ports: from the clock
edge at which the lane's input register samples the beat to the edge at which
the receiver samples the LLR beat, one edge after the LLR output register
has loaded it.
The re-detection latency of a lane is then 9 + L/2 cycles.

====== ====================== ======================== ======
L      First pass (7 + L/2)   Re-detection (9 + L/2)   Spare
====== ====================== ======================== ======
12     13                     15                       3
14     14                     16                       2
16     15                     17                       1
18     16                     18                       0
20     17                     19                       -1
====== ====================== ======================== ======

A length of 20 misses the bound by one cycle, so it can be chosen only
after one pipeline stage of the lane has been removed.

7.3 Metric width
----------------

The penalty needs 13 bits, since it reaches 4,096.
The metric needs 20 bits, since it reaches 589,823 (section 2.2), which uses
56% of the 20-bit range.
The difference of two minima lies within plus and minus 589,823, so it fits
the signed 21-bit value of section 2.4.

7.4 Lane area and outline
-------------------------

A ``fakeram_256x128`` macro is 16.72 x 84 um.
The six macros cover 6 x 16.72 x 84 = 8,427 um2.
With about 4,000 um2 of cells the lane holds 12,427 um2, which at 52%
utilization needs a core of 23,898 um2.
At 1.6:1 the core is sqrt(23,898 x 1.6) = 195.5 um by 122.2 um, rounded to
196 x 122 um (51.97% utilization).
The macro row with one 12 um channel for each macro is
6 x (16.72 + 12) = 172.3 um long, which leaves 23.7 um of the 196 um edge.
Less the 2.16 um between the two halves, that width widens each channel by
about 3.6 um, to about 15.6 um before the macros are snapped to the site and
M5 grid (15.12 um in the floorplan of run L3).
The logic strip is 122 - 84 = 38 um deep.

At 18 or 20 the lane has eight macros.
Their row is 8 x 28.72 = 229.8 um long, and the outline at 1.6:1 and 52% is
about 217 um wide (11,236 um2 of macros and 4,000 um2 of cells), so one row
does not fit.
Either length needs the lane floorplan reviewed again before it is chosen.

The lanes, channels and columns of the top take 4 x 196 + 3 x 12 + 2 x 8 =
836 um by 2 x 122 + 50 = 294 um.
The die of 845 x 300 um leaves the margins between each lane's core and its
boundary and at the die edge.
The spine was first planned at 28 um and then 36 um (design review, R14).

7.5 M6 band
-----------

The band is a third of the lane's height, 122 / 3 = 40.7 um.
It lies wholly over the 84 um macro row, so the 38 um logic strip and the
remaining 43.3 um of the macro row keep all of the lane's M6.

7.6 Port budgets
----------------

The port budgets are listed below as the time outside the block.
Each top port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

====================== ====== ========== ================== ==================
Ports                  Clock  Outside    A0                 B0
====================== ====== ========== ================== ==================
List stream            clk    40%        444 ps of 1,111    428 ps of 1,070
A-priori, LLR streams  clk    50%        556 ps of 1,111    535 ps of 1,070
AHB-Lite, ``irq``      hclk   1.1 ns     1.1 ns of 2.5 ns   1.1 ns of 2.5 ns
Lane ports             clk    70%        778 ps of 1,111    749 ps of 1,070
Lane reset and strobe  clk    50%        556 ps of 1,111    535 ps of 1,070
Every port, shift mode both   30%        3.0 ns of 10 ns    3.0 ns of 10 ns
====================== ====== ========== ================== ==================

The lane budgets are a starting split.
Every lane data input goes straight to a register and every lane output
comes straight from one, so the lane's 30% (333 ps in A0, 321 ps in B0) is a
clock-to-output or a setup time and a short wire, and most of the wire lies
in the top.
The lane's reset and beat strobe (``rst_n`` and ``tone_valid``) fan out over
the whole lane, the strobe to
the clock gates of the candidate and a-priori registers, and those gates sit
about 120 ps early in the tree.
After the lane's first clock tree the strobe missed its 30% by 54 ps and
the reset by 22 ps (run L3), so both take half the period inside the lane.
The top drives both from a register at the lane's column, a short wire from
the lane's pin edge.
Flat timing of the assembled netlist judges the paths across the boundary.

7.7 B0 margin and cell mix
--------------------------

B0's period is 1.111 - 1.0695 = 41.5 ps shorter than A0's.
A0 is therefore repaired to a setup margin of 42 ps at every level while its
constraints stay at 900 MHz.
Flops and clock buffers are LVT, and SLVT is used only where slack needs it.
SLVT stays below 20% of the cells of each level in A0.
B0 changes or adds at most 3% of a level's instances, so even if every one
were SLVT the share would be at most 23%, within the specification's limit of
32%.
Local placement density is held at most 70%, so that the cells that B0
resizes or adds legalize within 5 um.

7.8 Supply
----------

The static drop limit of 3% of the supply for each rail is shared between the
levels, because their drops add.
The top has 2% and each lane 1%.

Each SRAM is counted at 4 mW.
The view charges 1.345 pJ on each clock edge, which is
2 x 1.345 pJ x 900 MHz = 2.42 mW with the clock ungated.
The sign-off power adds 1.6 mW to each macro, which gives 4.02 mW at
900 MHz and 4.12 mW at 935 MHz.
The macro clocks are never gated, so the view's share is always counted
(design review, R7).
A project check holds each macro's total at 4 mW or more in the lane's power
report.
Eight lanes of six macros count 48 x 4.02 = 193 mW.

7.9 Hold margins
----------------

Hold is repaired past its limit at FF by a margin at each level, because the
flow reads hold from other parasitics than sign-off does.
In run L4 the lane's hold at FF was 9.8 ps at the hold stage and 3.9 ps after
detailed routing, and sign-off read 5.3 ps less than the flow on the same
routed lane.
Flat timing of the assembled top reads a block's hold a few ps below the
block's own figure, so the lane's margin also serves the top.
The lane repairs hold to 16 ps at the hold stage, on the global routes and in
its routed ECO, where hold repair may spend setup down to 10 ps.
The top keeps 10 ps at the hold stage and 5 ps on its global routes.

8. Verification
===============

8.1 Reference model
-------------------

``model/mdet_model.py`` implements section 2 bit-exactly, from beats to LLRs.
Its unit tests in ``tests/test_model.py`` work hand-computed cases of the
penalty rule, the 20-bit metric bound, rounding, saturation, the clip rule,
the beat fields and the case of section 2.5.
Test vectors are generated from it and kept in ``tests/cases/``.

8.2 Testbenches
---------------

The lane and top testbenches are self-checking and compare every LLR beat
with the model.
They are written from this specification and Felis-MDET interface by an
engineer other than the RTL's author.
Each bench has at most twelve runs, which take 40 seconds together.
The runs that cover the findings of the design review are listed below.

============ ========== ============================================================
Run          Bench      Stimulus and checks
============ ========== ============================================================
strong       Lane, top  Near-saturation a-priori values on many bits, ``LLR_SHIFT``
                        7, distances near 65,535, every beat compared with the model
bubbles      Lane, top  Random gaps in every stream, with ``llr_data`` asserted zero
                        while ``llr_valid`` is low
rst_det      Top        ``rst_n`` alone in mid-traffic in a first pass and in a
                        re-detection, a START and a status read in the first
                        ``hclk`` cycle after it, and a one-cycle ``rst_n`` pulse
rst_short    Top        ``rst_n`` pulses with no ``clk`` edge inside them, in a first
                        pass and a re-detection at full rate with valid held high,
                        and swept across the acceptance of a START: no ready and no
                        LLR beat after the pulse until a new START is decided
rst_fab      Top        ``hresetn`` alone mid-pass, a START in the first cycle after
                        it, and ``hresetn`` one cycle after a START write
workload     Lane, top  Sustained traffic that measures candidates a cycle and
                        latency and gives the activity for power
clip         Lane       Re-detections of lists whose candidates all share a label,
                        with a-priori values beyond the clip of either sign, and
                        exact LLRs of plus or minus ``LLR_CLIP``
============ ========== ============================================================

The workload run must reach 1.98 candidates a cycle in a lane and 15.8 at the
top, and a lane's re-detection latency must not exceed 18 cycles.
The top bench also asserts that accepted beats t and t+8 are at least L/2
cycles apart, and that during a pass its ready is low in exactly the cycles
in which the lane next in turn has not had them.

8.3 List lengths
----------------

``tests/lane_lengths.sh`` builds the lane and runs its testbench at lengths
12, 16 and 20, each against the model.
It also runs the top testbench's workload and abort runs at 20, where pacing
lowers ready, which it never does at 16.

8.4 Sign-off
------------

Sign-off is the installed command ``signoff``, configured in ``signoff/`` for
the lane and for the top, with the specification's limits.
It runs the benches on the RTL and on the netlists, coverage and mutants,
equivalence, the clock-domain crossings, setup and hold in every mode at the
slow and fast corners with extracted parasitics and 5% OCV, port budgets,
slew, capacitance and fanout, placement, routing, antennas, the power grid,
static IR drop, DRC and LVS.
The project writes no copy or wrapper of these checks.

The project's own scripts cover the rest, and ``tests/signoff_scripts.sh``
runs them (``--bad-inputs`` shows each failing on a planted fault):

* a scan shift simulation through every chain of each level
  (``tests/scan_shift.sh``),
* a four-state simulation in Icarus, in which no control output is unknown
  after reset (``tests/fourstate.sh``),
* flat timing of the assembled netlist across the hierarchy, with each lane's
  parasitics, which also reports the clock insertion and spread at the
  registers on the lane ports (``tests/flat_timing.sh``); no limit is set on
  that spread beyond the slack of the paths,
* the lane's outline and starting utilization on its floorplan database
  (``tests/check_outline.sh``),
* the SLVT share of each level (``tests/slvt_share.sh``) and the SRAM power
  floor of section 7.8 (``tests/sram_power.py``).

With ``--release B0`` the same script runs the scan shift, flat timing at
the B0 period, SLVT share and SRAM power on the B0 databases of both
levels. The four-state simulation and the outline check read only the RTL,
the synthesized netlists and the floorplan, which B0 keeps, so they run in
the A0 set alone.

The placed lane's utilization, local density, channels and scan are checked
by ``tests/check_floorplan.tcl``.
The ECO limits of section 1.2 are checked by each B0 round itself
(``flow/b0_eco.tcl``), which fails when its changed and added cells pass 3%
of the frozen A0 database's or a cell moves more than 5 um, and by the
frozen check of the B0 sign-off configuration.
The lane's A0 ECO stage, which repairs the routed database before it is
frozen, is not held to them, and in run L4 it changed 271 of about 39,300
instances and moved one cell 6.21 um.

A target that is not met yet stands in ``signoff/pending`` with its figure.
The results of every run are recorded in runs/.
