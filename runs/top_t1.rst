.. ============================================================================
.. top_t1.rst
.. Run T1: first placement of the top
.. ============================================================================

=====================================
Run T1: top, first placement
=====================================

1. What was run
===============

``make top`` with the flow of commit 0ede409 and the RTL of commit 9d241e0
placed the top with eight copies of the lane's placed abstract from run L1.
The clock tree and routing were not run.

2. Results
==========

The top synthesized to 18,488 cells and placed to 27,677 cells
(4,501.5 um2).
Most of the growth is repeaters on the 768-bit, 256-bit and 256-bit spine
buses, which run about 840 um.
The placement report (``7_place.rpt``) reads::

    Endpoint                              Delay  Delay  Slack
    scan_out[0] (output)                  523.5  891.2 -367.7 (VIOLATED)
    tns max -38947.1
    worst slack min 2.1

The worst path crosses a lane after leaving it::

     0.0    0.0 ^ gen_lane[0].u_lane/clk (mdet_lane)
   246.2  246.2 v gen_lane[0].u_lane/scan_out[0] (mdet_lane)
    26.8  273.0 v place25872/Y (BUFx12f_ASAP7_75t_SL)
   217.6  490.5 v wire4944/Y (BUFx16f_ASAP7_75t_SL)
   333.2  823.7 v output26966/Y (BUFx12f_ASAP7_75t_SL)
    67.5  891.2 v scan_out[0] (out)

3. Diagnosis and fixes
======================

Two groups of paths failed.

1. ``llr_data``, ``llr_valid`` and ``apri_ready`` (258 endpoints, down to
   -171.6 ps) ran from the detector's reset synchronizer at the centre
   through the output gates to the east edge, about 420 um.
   The gates stop a port from taking a transfer while the logic behind it
   waits for its registered reset, so they must act on the synchronized
   reset.
   The fix, in commit 0ede409, gives the west and east edges reset
   synchronizers of their own.
2. The lane chains' ``scan_out`` (7 endpoints, down to -367.7 ps) run from a
   north lane past the south lane to the south edge inside the functional
   50% output budget.
   The lane itself takes 176 to 246 ps to its pin, and no repeater can stand
   over the lanes.
   The fix belongs to the scan stitching of the flow and is the subject of
   the next run.

Input-to-register paths had 9.6 ps to spare, register-to-register paths
180.8 ps, and clock-gate enables 6.7 ps.

4. Open
=======

- Placed WNS is 313 ps short of the -55 ps aimed at.
- The top's own cell count is 2.5 times the specification's estimate of
  11,000.
