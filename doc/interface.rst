.. ============================================================================
.. interface.rst
.. Ports, registers and behaviour seen from outside
.. ============================================================================

=====================================
Felis-MDET interface
=====================================

1. Overview
===========

Felis-MDET takes candidate lists of four-layer MIMO tones on a list stream,
keeps them in its eight lanes and returns max-log LLRs on an LLR stream.
In a first pass each list beat gives one LLR beat.
In a re-detection the decoder sends one a-priori beat for each tone of the
last first pass, and the detector returns extrinsic LLRs computed from the
stored list and the a-priori values.
Passes are configured and started over an AHB-Lite slave.
The list length ``LIST_LEN`` is 16 in this release, and the widths below are
given for that length.

2. Ports
========

2.1 Top level
-------------

The ports of ``mdet`` are listed in the following table.
Every port of the detector domain is timed to ``clk`` and every AHB-Lite port
to ``hclk``.

==================== ===== ====== ===========================================
Port                 Dir   Width  Function
==================== ===== ====== ===========================================
``clk``              in    1      Detector clock, 900 MHz (935 MHz in B0)
``rst_n``            in    1      Detector reset, active low, asynchronous
``hclk``             in    1      Fabric clock, 400 MHz
``hresetn``          in    1      Fabric reset, active low, asynchronous
``list_valid``       in    1      List beat valid
``list_ready``       out   1      List beat ready
``list_data``        in    768    List beat (16 candidates)
``apri_valid``       in    1      A-priori beat valid
``apri_ready``       out   1      A-priori beat ready
``apri_data``        in    256    A-priori beat (32 values)
``llr_valid``        out   1      LLR beat valid
``llr_data``         out   256    LLR beat (32 values)
``ahb_sel``          in    1      HSEL
``ahb_addr``         in    12     HADDR
``ahb_trans``        in    2      HTRANS
``ahb_write``        in    1      HWRITE
``ahb_size``         in    3      HSIZE
``ahb_burst``        in    3      HBURST
``ahb_prot``         in    4      HPROT (ignored)
``ahb_ready``        in    1      HREADY
``ahb_wdata``        in    32     HWDATA
``ahb_rdata``        out   32     HRDATA
``ahb_readyout``     out   1      HREADYOUT
``ahb_resp``         out   1      HRESP
``irq``              out   1      Interrupt, active high level
``scan_en``          in    1      Scan shift enable
``test_mode``        in    1      Test mode
``scan_in``          in    36     Scan chain inputs
``scan_out``         out   36     Scan chain outputs
==================== ===== ====== ===========================================

In functional operation ``scan_en`` and ``test_mode`` must be held at 0.

2.2 Lane partition
------------------

The ports of ``mdet_lane`` are listed in the following table.
Every port is timed to ``clk``.
Every input goes straight to a register and every output comes straight from
one.

==================== ===== ====== ===========================================
Port                 Dir   Width  Function
==================== ===== ====== ===========================================
``clk``              in    1      Detector clock
``rst_n``            in    1      Synchronous reset, active low
``cfg_start``        in    1      One-cycle pulse at the start of a pass
``cfg_redetect``     in    1      Pass kind: 0 first pass, 1 re-detection
``cfg_qam_bits``     in    2      Bits per layer code
``cfg_llr_shift``    in    3      LLR shift
``cfg_llr_clip``     in    7      LLR clip
``tone_valid``       in    1      Beat valid
``tone_data``        in    768    List beat, or a-priori values in bits 255:0
``llr_valid``        out   1      LLR beat valid
``llr_data``         out   256    LLR beat
``scan_en``          in    1      Scan shift enable and clock gate test enable
``test_mode``        in    1      Test mode, disables the list memories
``scan_in``          in    4      Scan chain inputs
``scan_out``         out   4      Scan chain outputs
==================== ===== ====== ===========================================

The configuration inputs other than ``cfg_start`` must be static from the
cycle of ``cfg_start`` to the end of the pass.
Beats must reach a lane at least ``LIST_LEN/2`` cycles apart.

3. Beat formats
===============

A list beat carries one tone.
Candidate ``i`` has its 32-bit label in bits ``32*i+31:32*i`` and its 16-bit
unsigned distance in bits ``32*LIST_LEN+16*i+15:32*LIST_LEN+16*i``.
Label bit ``k = 8*l + b`` is bit ``b`` of spatial layer ``l``.
An a-priori beat and an LLR beat each carry 32 signed 8-bit values, the value
for label bit ``k`` in bits ``8*k+7:8*k``.
A positive value favours a 0.
The function that maps lists and a-priori values to LLRs is defined in the
specification, section 2.

4. Streams
==========

4.1 List and a-priori streams
-----------------------------

A beat is accepted in a cycle in which its valid and ready are both high.
``list_ready`` and ``apri_ready`` come from registers, ANDed with the
detector's synchronized reset so that they fall as soon as ``rst_n`` is
asserted, and rise again no earlier than four ``clk`` edges after it is
released.
``list_ready`` is high only while a first pass runs, has tones left to accept
and has not been aborted, and while no reset of the detector or of a lane is
active.
``apri_ready`` follows the same rule for a re-detection.
Beats offered outside a pass of the matching kind are not accepted and have
no effect.

Tone ``t`` of a pass (counted from 0 in accepted beats) goes to lane
``t mod 8`` and is stored at address ``t div 8`` of that lane.
A lane must see at least ``LIST_LEN/2`` cycles between two of its beats, so
ready is held low in any cycle in which the lane next in turn has not had
that time since its last beat.
At a list length of 16 or less this never lowers ready, and the detector
accepts one beat in every cycle.

4.2 LLR stream
--------------

The detector sends exactly one LLR beat for every accepted beat, in the order
of acceptance, with ``llr_valid`` high for one cycle.
There is no ready, because the decoder takes every beat.
``llr_data`` is zero in every cycle in which ``llr_valid`` is low.
Both come from the LLR output register, ANDed with the detector's synchronized
reset like the ready outputs.
The latency of an LLR beat is fixed for each pass kind, as listed below.

================ ========================= =====================
Pass kind        Latency                   At ``LIST_LEN`` = 16
================ ========================= =====================
First pass       ``LIST_LEN/2 + 14``       22 cycles
Re-detection     ``LIST_LEN/2 + 20``       28 cycles
================ ========================= =====================

Latency is counted between the sampling edges at the ports, from the clock
edge that accepts the beat to the edge at which the decoder samples its LLR
beat, the first edge with ``llr_valid`` high.
Inside a lane, counted the same way between the lane's ports, it is
``LIST_LEN/2 + 7`` in a first pass and ``LIST_LEN/2 + 9`` in a
re-detection.

5. Registers
============

5.1 Map
-------

The registers are 32 bits wide at word addresses of the AHB-Lite slave, as
listed below.
Fields not listed read 0 and ignore writes.

======= =============== ====== ========================================
Offset  Name            Access Function
======= =============== ====== ========================================
0x000   ``ID``          RO     Identification and size
0x004   ``CTRL``        WO     START and ABORT
0x008   ``CONFIG``      RW     Pass configuration
0x00C   ``TONES``       RW     Tone count of a first pass
0x010   ``STATUS``      RO     Pass and reset status
0x014   ``ERROR``       W1C    Sticky reasons of refused starts
0x018   ``IRQ_ENABLE``  RW     Interrupt enables
0x01C   ``IRQ_STATUS``  W1C    Interrupt events
0x020   ``LIST_BEATS``  RO     Accepted list beats
0x024   ``APRI_BEATS``  RO     Accepted a-priori beats
0x028   ``LLR_BEATS``   RO     LLR beats sent
0x02C   ``PASSES``      RO     Passes completed
0x030   ``STALLS``      RO     Stall cycles
======= =============== ====== ========================================

5.2 Fields
----------

The fields of each register follow.
Reset values apply at the end of a fabric reset.

============== ===== ================= ====== ====================================================
Register       Bits  Field             Reset  Function
============== ===== ================= ====== ====================================================
``ID``         31:16 ``TAG``           0x4D44 Constant
``ID``         15:8  ``LANES``         8      Number of lanes
``ID``         7:0   ``LIST_LEN``      16     Candidates per tone
``CTRL``       0     ``START``         0      Write 1 to start a pass, reads 0
``CTRL``       1     ``ABORT``         0      Write 1 to abort the running pass, reads 0
``CONFIG``     0     ``REDETECT``      0      Pass kind: 0 first pass, 1 re-detection
``CONFIG``     5:4   ``QAM_BITS``      0      Bits per layer: 0 for 2, 1 for 4, 2 for 6, 3 for 8
``CONFIG``     10:8  ``LLR_SHIFT``     0      Right shift of metric differences, 0 to 7
``CONFIG``     22:16 ``LLR_CLIP``      0      Magnitude of a one-sided LLR, 0 to 127
``TONES``      11:0  ``COUNT``         0      Tones in a first pass, 1 to 2048
``STATUS``     0     ``BUSY``          (live) A pass is running
``STATUS``     1     ``LIST_STORED``   (live) Lists of a completed first pass are held
``STATUS``     2     ``START_PENDING`` 0      A START waits for the detector's answer
``STATUS``     3     ``ABORT_PENDING`` 0      An ABORT waits for the detector's answer
``STATUS``     5:4   ``OUTCOME``       (live) Last pass: 0 complete, 1 aborted, 2 reset
``STATUS``     8     ``DET_RESET``     (live) The detector is in reset
``ERROR``      0     ``START_BUSY``    0      START refused: a pass was running or a START pending
``ERROR``      1     ``NO_LIST``       0      START refused: re-detection without stored lists
``ERROR``      2     ``BAD_COUNT``     0      START refused: first pass with COUNT 0 or above 2048
``IRQ_ENABLE`` 0     ``DONE``          0      Enable of ``IRQ_STATUS.DONE``
``IRQ_ENABLE`` 1     ``ERROR``         0      Enable of ``IRQ_STATUS.ERROR``
``IRQ_STATUS`` 0     ``DONE``          0      A pass ended (``BUSY`` fell)
``IRQ_STATUS`` 1     ``ERROR``         0      A START was refused
============== ===== ================= ====== ====================================================

``irq`` is a registered copy of the OR over the bits of ``IRQ_STATUS`` ANDed
with ``IRQ_ENABLE``, so it follows a change of either one cycle later.
The counters are 32 bits wide, count in the detector domain, clear on a
detector reset only, and wrap.
``STALLS`` counts the cycles in which the pacing rule of section 4.1 holds
ready low while the stream's valid is high, so it stays at zero for list
lengths of 16 or less.
If an event and a write of 1 that clears its ``ERROR`` or ``IRQ_STATUS`` bit
meet in one cycle, the bit is set.

================= ===========================================================
Counter           Counts
================= ===========================================================
``LIST_BEATS``    Cycles with ``list_valid`` and ``list_ready`` high
``APRI_BEATS``    Cycles with ``apri_valid`` and ``apri_ready`` high
``LLR_BEATS``     Cycles with ``llr_valid`` high
``PASSES``        Passes that ended with outcome complete
``STALLS``        Cycles between the first rise of a pass's ready and the
                  acceptance of its last tone (or its abort) in which the
                  valid of its stream is high and its ready low
================= ===========================================================

6. AHB-Lite slave
=================

The slave supports single 32-bit transfers.
A transfer starts in a cycle with ``ahb_sel``, ``ahb_ready`` and
``ahb_trans`` = NONSEQ.
IDLE and BUSY transfers get a zero-wait OKAY response and have no effect.
The following transfers get the two-cycle ERROR response and have no effect:
``ahb_trans`` = SEQ, ``ahb_burst`` other than SINGLE, ``ahb_size`` other than
word, an address with bits 1:0 not zero, and an offset outside the map.
Writes to read-only registers are ignored with an OKAY response.

Writes, and reads of registers other than the counters, complete with no
wait state, except in the first cycles after a fabric reset (section 8.2).
A write is seen by a read in the next transfer.
A counter read inserts wait states while a snapshot of the counter is taken in
the detector domain, and returns the count at some cycle between its address
phase and its completion.
While ``STATUS.DET_RESET`` is 1, a counter read completes with zero without
waiting for the detector, and a counter read that is still waiting when
``STATUS.DET_RESET`` rises also completes with zero.

7. Pass control
===============

7.1 Start
---------

A write of 1 to ``CTRL.START`` copies ``CONFIG`` and ``TONES`` into a
shadow copy that has no reset, sets ``STATUS.START_PENDING`` and asks the
detector domain to start a pass.
The copy is held until the detector answers, so a later write to
``CONFIG`` or ``TONES`` or a fabric reset cannot change the pass that starts.
The detector decides as follows, in this order.

1. A pass is running (including an aborted pass that is still draining): the
   START is refused and ``ERROR.START_BUSY`` is set.
2. A re-detection is asked for and ``LIST_STORED`` is 0: refused,
   ``ERROR.NO_LIST``.
3. A first pass with ``COUNT`` 0 or above 2048: refused, ``ERROR.BAD_COUNT``.
4. Otherwise the pass starts.

When ``START_PENDING`` falls, either ``BUSY`` reads 1 from the same cycle
until the pass ends, or an ``ERROR`` bit and ``IRQ_STATUS.ERROR`` are set in
that cycle.
The other live fields of ``STATUS`` are mirrored from the detector domain and
can lag it by up to four ``hclk`` cycles.
A START written while ``START_PENDING`` is 1 is refused at once with
``ERROR.START_BUSY``.
A write with both ``START`` and ``ABORT`` set is taken as an ABORT alone.
A re-detection uses the tone count and the bits per layer of the last first
pass, and the shift and clip of its own START.

The ready of the pass's stream rises within 32 ``clk`` cycles of the latest
of the edge that completes the START write, the end of the previous pass and
the rise of ``rst_n``.
A first pass clears ``LIST_STORED`` when it starts and sets it when it ends
complete.

7.2 End of a pass
-----------------

A pass ends when all its tones have been accepted, or it has been aborted,
and the LLR beats of all accepted tones have been sent.
``BUSY`` then falls, ``OUTCOME`` is written and ``IRQ_STATUS.DONE`` is set.
Every pass ends L/2 + 14 ``clk`` cycles (first pass) or L/2 + 20 cycles
(re-detection) after the edge at which its stream closes: the edge that
accepts its last tone, or the edge at which an ABORT closes it, after which
its ready stays low.
A complete pass therefore ends at the edge at which the decoder samples its
last LLR beat.
At the end of a pass, ``BUSY`` falls and ``OUTCOME`` and ``LIST_STORED`` take
their new values in the same ``hclk`` cycle, in which ``IRQ_STATUS.DONE`` is
set.
The detector decides no START in the 16 ``clk`` cycles after a pass end, so
``BUSY`` is seen to fall and ``IRQ_STATUS.DONE`` is set for every pass, even
when a START is pending at its end.
``BUSY`` then stays low for at least 17 ``clk`` periods, which span three
``hclk`` periods for any ``hclk`` period up to 6 ns.
That is what the status synchronizer and its two-sample filter need to see the
fall at any phase of ``hclk``.
``PASSES`` counts the passes that end complete.

7.3 Abort
---------

A write of 1 to ``CTRL.ABORT`` sets ``STATUS.ABORT_PENDING`` until the
detector has taken it.
If a pass is running, both ready outputs fall in the same cycle, beats in
flight are sent on the LLR stream, and the pass ends with outcome aborted.
An aborted first pass leaves ``LIST_STORED`` at 0.
An ABORT while the last beats of a pass drain still ends it with outcome
aborted.
An ABORT with no pass running has no effect.
An ABORT is taken as soon as it reaches the detector, also while a START
waits out the 16 cycles after a pass end.
An ABORT and a START taken in the same cycle, as after a detector reset with
both pending, act in that order: a running pass is aborted and the START
refused by rule 1, and with no pass running the START is decided by the rules
of section 7.1.

8. Resets
=========

8.1 Detector reset
------------------

``rst_n`` is asserted asynchronously and released through a synchronizer.
While it is asserted, both ready outputs are low and ``llr_valid`` is low.
A detector reset alone ends a running pass with outcome reset, clears
``LIST_STORED``, the counters and every beat in flight, and leaves the
AHB-Lite registers as they are.
No LLR beat of a tone accepted before the reset is sent after it.
``STATUS.DET_RESET`` reads 1 while the detector is in reset and for at least
8 ``clk`` cycles after ``rst_n`` rises, so a reset of any length is seen on
the fabric side.
``BUSY`` falls and ``IRQ_STATUS.DONE`` is set when a reset ends a pass.
``OUTCOME`` reads reset after every detector reset, power-up included, until
a pass ends.
A START or ABORT that is pending during a detector reset is decided after
the reset ends, as if written then.
This includes a START written while ``DET_RESET`` reads 1.
It also includes a START that the detector took in the last cycles before the
reset, if its answer had not yet reached the fabric side.
The pass that the reset ended is then not reported, because ``BUSY`` crosses
with the answer and never reads 1 for it, and ``IRQ_STATUS.DONE`` is not set.
A START whose answer reached the fabric side before the reset reads as
started, and the reset ends its pass as above.
While ``START_PENDING`` reads 1, software must wait for the answer, since a
second START is refused with ``ERROR.START_BUSY``.

8.2 Fabric reset
----------------

``hresetn`` is asserted asynchronously and released through a synchronizer.
A fabric reset alone returns the AHB-Lite registers to their reset values,
abandons a transfer in progress and leaves a running pass to finish.
``ahb_readyout`` is low from the assertion of ``hresetn`` until the slave
leaves reset, two ``hclk`` edges after ``hresetn`` rises.
Where ``ahb_ready`` is ``ahb_readyout`` itself, a master that starts a
transfer in these cycles waits for it.
Where ``ahb_ready`` comes from an interconnect, the bus can take an address
phase for the slave at either of these two edges.
Such a transfer is recorded and carried out in the slave's first cycle out of
reset, and ``ahb_readyout`` stays low in its data phase until then.
This adds up to two wait states ahead of the usual response, so every
transfer started after ``hresetn`` rises is carried out.
Masters must drive ``ahb_trans`` IDLE while ``hresetn`` is low, as AHB-Lite
requires, because the recording flops are cleared by that and have no reset
of their own.
The live status fields are read from the detector domain, so ``BUSY`` reads
1 after the reset while the pass runs, and a START written in the first
cycle after the reset is refused with ``ERROR.START_BUSY``.
``IRQ_STATUS`` is not set by the reset itself: at the end of a fabric reset
the fabric side takes the detector's levels as they are, so no pass end is
reported that did not happen.
A START that meets a fabric reset either starts its pass or is lost, and
``STATUS.BUSY`` after the reset shows which.

9. Test
=======

With ``test_mode`` at 1 the reset synchronizers are bypassed, so ``rst_n``
and ``hresetn`` act directly, and the list memories are disabled.
With ``scan_en`` at 1 every scan flop shifts and every clock gate is open.
The top carries 36 scan chains: chains 0 to 31 are those of the lanes (lane
``j`` has chains ``4*j`` to ``4*j+3``), chains 32 to 34 are the top's own on
``clk`` and chain 35 is the top's own on ``hclk``.
