.. ============================================================================
.. design_review.rst
.. Findings of the plan's design review and their fixes
.. ============================================================================

=====================================
Felis-MDET design review
=====================================

1. Findings
===========

Before design work the plan was reviewed against the customer's statement of
work by reviewers who had no part in it, and who worked concrete cases
through it.
Each finding below was shown with a failing case.
The plan was then fixed, and the fixes stand in Felis-MDET specification.

Findings R9 to R12 came from a second reading of the plan and the
requirements, with a case for each, after the RTL existed. Each was then
shown on the design by a directed test or a measured figure.
Findings R13 and R14 came from the first runs of both levels to GDS.

The findings, and the ceilings that were left as they are, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 40 9 32 27

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R1. Metric saturation returns -La to the decoder
     - Re-detection at ``LLR_SHIFT`` 7 with La = -128 on four used bits that
       every candidate holds at 0. Every penalty is at least 512, and
       512 << 7 = 65,536, so every 16-bit metric saturated at 65,535 and every
       other bit's LLR became -La. With La = +96 on bit 0 and distances 63,900
       and 65,500, bit 0 should give +12 and gave -96.
     - High
     - Metrics, their copies and the trackers are 20 bits
       (65,535 + 4,096 x 128 = 589,823 < 2^20), so nothing saturates before
       the LLR stage. Each tracker has a seen bit for the clip rule.
     - Lane and top run ``strong`` (near-saturation a-priori values,
       ``LLR_SHIFT`` 7, distances near 65,535, every beat compared with the
       model). The model's unit test of this case.
   * - R2. List lengths other than 12 and 16 break the lane
     - At ``LIST_LEN`` 18 a lane needs 9 cycles a tone, but one beat a cycle
       gave each lane a beat every 8. Tone 8 reloaded lane 0's candidate
       register before pair 8 of tone 0 was read, and lane 0's beats then
       met others in the merge. L/4 label memories, rounded down, gave 3 at 14, which hold
       384 of 448 label bits. Eight macros (18 or 20) need a row of
       229.8 um, more than the 196 um edge.
     - High
     - ceil(L/4) label memories. The dispatcher holds ready low until the
       lane next in turn has had L/2 cycles. The floorplan scripts take the
       macro count from the netlist, and a length of 18 or 20 needs the lane
       floorplan reviewed again.
     - ``tests/lane_lengths.sh`` (lane bench at 12, 16 and 20, top bench
       at 20). The top bench's assertions that accepted beats t and t+8 are
       at least ``LIST_LEN/2`` cycles apart and that ready is low exactly
       while the lane next in turn waits.
   * - R3. The LLR merge ORs stale beats
     - Lane output registers and spine stages were clock-gated and held
       their last beat. Lane 0 sent +3 (0x03) for tone 0 and lane 1 sent -4
       (0xFC) for tone 1 a cycle later, and column 0 registered
       0x03 | 0xFC = 0xFF, which is -1.
     - Medium
     - Every merge input is ANDed with its own valid. Valid and strobe bits
       are never gated. ``llr_data`` is zero whenever ``llr_valid`` is low,
       at the lane pins and at the top's port.
     - The assertion in both benches that ``llr_data`` is zero while
       ``llr_valid`` is low, with bubbles in every stream (run ``bubbles``).
   * - R4. A detector reset alone leaves BUSY stuck or reports a false pass
       done
     - BUSY was kept on the ``hclk`` side and pass done crossed as a toggle.
       ``rst_n`` alone mid-pass left the toggle as it was, so BUSY stayed 1
       and every START was refused. In a second pass the reset cleared a
       toggle of 1, and ``hclk`` saw a pass done after 1,000 of 2,048 beats.
       An ``rst_n`` pulse shorter than an ``hclk`` period could be missed.
     - High
     - BUSY, list stored, the outcome and detector-in-reset are levels in the
       detector domain, mirrored into ``hclk``. Pass done is raised when the
       mirrored BUSY falls. Detector-in-reset is held at least 8 ``clk``
       cycles.
     - Top bench run ``rst_det``: ``rst_n`` alone in mid-traffic in both pass
       kinds, a START and a status read in the first ``hclk`` cycle after it,
       and a one-cycle ``rst_n`` pulse.
   * - R5. A fabric reset alone loses the running pass and tears START
     - ``hresetn`` mid-pass cleared BUSY on the ``hclk`` side, so a START in
       the first cycle after it was taken while the old pass ran, and the
       old pass's end was credited to the new one. An ``hclk`` edge register
       reset to 0 against a toggle of 1 invented a pass done. A START
       followed 0.5 ns later by ``hresetn`` let the detector latch reset
       configuration values (tone count 0) that no range check saw.
     - High
     - START loads a shadow copy with no reset, held until acknowledged. The
       detector domain decides acceptance and returns it with the
       acknowledge. The ``hclk`` edge registers load from the synchronized
       levels at reset release.
     - Top bench run ``rst_fab``: ``hresetn`` alone mid-pass, a START in the
       first cycle after it, and ``hresetn`` one cycle after a START write.
   * - R6. The reserved M6 band lay over all of the lane's logic
     - With the macros (84 um) along the far edge, the logic strip along the
       pin edge was 38 um deep and the 40.7 um band lay over the same edge,
       so no standard cell had lane M6 above it. The strip's supply came down
       M5 only, for an estimated drop of about 2.6% against the lane's 1%.
     - High
     - The macro row stands along the pin edge and the band lies over it,
       since the macros block only M1 to M4. The logic strip on the far edge
       keeps all of M6 for the list read, the metric broadcast and the
       straps.
     - The lane's congestion map at global route (run L2 in runs/: 35,154
       overflow over the macro row, where the band and the macros leave no
       horizontal layer, so the floorplan is open again) and its static IR
       drop at sign-off, which has not run yet.
   * - R7. Each SRAM was counted at 6.4 mW, not 4
     - The configured macro power is added to the view's own, and the view
       charges 1.345 pJ on each clock edge, 2.4 mW at 900 MHz with the clock
       ungated. A configured 4 mW counted 6.4 mW a macro.
     - Medium
     - 1.6 mW is added to each macro in the lane's limits, and the SRAM
       clocks stay ungated.
     - The project's SRAM power check, which holds each macro's total at
       4 mW or more in the lane's power report. It is written with the
       sign-off runs, comes after routing and has not run yet.
   * - R8. The placed cell count overshoots a count taken at synthesis
     - A lane's 778 SRAM input nets at about five hold buffers each (3,890)
       and about 800 scan hold buffers for 2,900 flops add about 4,700 cells,
       17% of 27,000. A netlist of 227,000 cells would place at about
       265,000.
     - Medium
     - The list length is set from the first synthesis and the first placed,
       hold-repaired lane. The SRAM clock pins are clocked about 50 ps early
       to ease hold. The placement leaves room for hold buffers at the macro
       channels.
     - The first placed lane's cell count and hold-buffer count, recorded in
       runs/ (runs L1 and L2: 35,566 placed, 39,402 with 2,705 hold
       buffers).
   * - R9. The clip of a missing hypothesis took the a-priori value off
     - With ``LLR_CLIP`` 32, every candidate of a tone holds bit k at 0, and
       the first pass sends +32. The decoder agrees and returns La_k = +80.
       In the re-detection hypothesis 1 is still missing, and the planned
       rule gave 32 - 80 = -48, which tells the decoder the bit is 1. The
       stronger the decoder's agreement, the stronger the contradiction.
       The model followed the same rule, so no comparison showed it.
     - High
     - A missing hypothesis gives +``LLR_CLIP`` or -``LLR_CLIP`` alone,
       signed towards the hypothesis that was seen, since the clip is a
       fixed substitute with no a-priori part.
     - The model's unit test of this case (``LLR_CLIP`` 32, La_k of +80 and
       -80). Lane run ``clip``: lists whose candidates share one label, with
       a-priori values beyond the clip of both signs, every LLR exact.
   * - R10. A pass end was lost when the next START came as it ended
     - A START waits while pass 1 drains. ``BUSY`` falls at clk edge n, the
       request is taken at n + 1 and ``BUSY`` rises again at n + 3. It is
       low for 2.2 ns, while ``hclk`` samples every 2.5 ns, so the mirrored
       ``BUSY`` never falls and ``IRQ_STATUS.DONE`` is never set for pass 1.
       Software that waits for two completions hangs.
     - High
     - No START is decided in the 16 clk cycles after a pass end, so
       ``BUSY`` stays low for 17 clk periods, three ``hclk`` samples for any
       ``hclk`` period up to 6 ns.
     - Top run ``refusals``: a START swept across the pass end (40 trials
       0.72 ns apart and 30 finer ones), each requiring ``DONE`` for the
       pass that ended. The run fails with no rest or a rest of 2 cycles.
   * - R11. A transfer taken while the AHB-Lite slave left reset was lost
     - The slave leaves reset two ``hclk`` edges after ``hresetn`` rises. An
       interconnect whose ``HREADY`` is high outside this slave's data
       phases takes a CONFIG write at the first edge. The control flops are
       still in reset, so the write is dropped and completes with OKAY. A
       START there is lost and reads return zero.
     - High
     - An address phase taken while the slave is in reset is held in flops
       outside its reset and carried out in the slave's first cycle out of
       reset, with ``ahb_readyout`` low in its data phase until then.
     - Top run ``rst_fab``: writes, reads, a counter read, an ERROR transfer
       and a START at each of the first three edges after ``hresetn``,
       through an interconnect and with ``HREADY`` taken from
       ``HREADYOUT``. Before the fix the run failed 357 checks.
   * - R12. Lengths 12, 14 and 20 could not meet the locked figures
     - The top takes one beat a cycle, so at 12 or 14 it carries 12 or 14
       candidates a cycle against the goal of 15.8. At 20 the lane's LLR
       output register loads at cycle 18 and the receiver samples it at
       cycle 19, against the bound of 18 cycles between the port sampling
       edges.
     - Medium
     - Only 16 and 18 can be chosen, and 20 only once a lane pipeline stage
       has been removed. Latency is counted between the sampling edges at
       the ports. The length is 16.
     - The lane bench's latency figure (17 cycles at 16, bound 18). The lane
       bench at 12, 16 and 20 (``tests/lane_lengths.sh``) for function.
   * - R13. The band left the lane's pin edge without supply straps
     - The plan keeps the lane's M6 straps out of the band, a third of the
       lane's height over the macro row. The memories, the channels and the
       port buffers under it then take their supply along the 0.12 um M5
       straps from the logic strip, 40 um away. The routed lane read 3.1%
       of static drop at the port buffers against the lane's 1% (run L3).
     - High
     - Two pairs of M6 straps stay in the band, at about 6 and 28 um from
       the pin edge, and are lane supply pins that the top's M7 straps
       take. They use about 22 of the band's 645 M6 tracks.
     - Sign-off's drop check on the routed lane (run L4).
   * - R14. A 28 um spine is too narrow for the top's logic and buses
     - The placed top reached a local density of 0.739 at the middle of
       the spine against 0.70 (run T6), and global routing overflowed by
       3,421 along the spine and the bands (run T5).
     - Medium
     - The spine is 50 um high. At 36 um the top routed globally with no
       overflow, but one detailed routing pass left 38,287 markers, 94% of
       them in the spine (run T11). At 50 um the same pass left 24,896
       (run T12), and the die is 300 um high.
     - The top's floorplan check, global route and detailed routing (runs
       T7, T11, T12).
   * - Cell ceilings, not changed
     - The ceilings (54,000 cells a lane, 22,000 at the top) were called
       twice the planned sizes.
     - None
     - Kept at twice each level's estimate on purpose, because synthesis
       settings alone move the count by about half. The size against 227,000
       is held by the list length and by the size figure in the README, and
       the design is neither padded nor cut to meet it.
     - The size check of sign-off at each level, and the placed counts
       recorded in runs/.

Results of the covering tests and runs are recorded in runs/.
A row whose run is not there has not been run.
