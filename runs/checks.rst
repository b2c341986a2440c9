.. ============================================================================
.. checks.rst
.. Project checks seen to fail on bad inputs
.. ============================================================================

=====================================
Project checks seen to fail
=====================================

1. Checks
=========

Each check that the project writes was run once on a bad input, and failed
there, as listed below.
The bad inputs were scratch copies under ``build/`` and were not kept, except
the power reports in ``tests/cases/`` and the faults that
``tests/signoff_scripts.sh --bad-inputs`` plants again on every call.

============================== ======================================================================= ====================================================
Check                          Bad input                                                               Result
============================== ======================================================================= ====================================================
tests/test_model.py            model copy with the sign of the one-sided clip for hypothesis 1 flipped test_clip_rule fails: assert 122 == -128
tests/lane_lengths.sh          RTL copy with a tracker comparison inverted and one vector changed      exit 1, 8 failed runs
lane bench, run vectors        hex file with one LLR changed                                           the two reference models disagree
lane bench, run vectors        hex file made for another list length, or missing                       the run fails
tests/check_floorplan.tcl      placed lane with a local density of 0.746 (an earlier flow run)         density check fails
tests/check_floorplan.tcl      scratch database with one macro moved                                   channel and keep-out checks fail
tests/check_floorplan.tcl      scratch settings with a 14 um channel                                   channel check fails
floorplan and placement stages SDC with a mistyped port name                                           stage stops with FLW-0001
floorplan and placement stages SDC without the scan output delay                                       stage stops with FLW-0002, 4 unconstrained endpoints
floorplan stage                scratch database with an overlapping macro                              stage stops with FLW-0006
placement stage                early flow run that left new cells off the supply                       stage stops with FLW-0008, 3,662 pins
lane bench, run clip           lane RTL of the old clip rule (La subtracted from the clip)             bit 0 expected 32 got -48, bench fails
top bench, run rst_fab         AHB-Lite slave before the reset-release fix                             357 checks fail, writes read back 0
top bench, run refusals        RTL copies with no rest, or a rest of 2 cycles, after a pass end        20 and 7 of 70 trials lose IRQ_STATUS.DONE
top bench, run rst_det         RTL copy whose acknowledge runs 3 cycles behind BUSY                    5 passes reported reset and then started
tests/check_floorplan_top.tcl  placed top of run T4, one reset synchronizer flop on SLVT               flop_vt fails
global routing stage           routed-wire repair without a supply connection of the new cells         stage stops with FLW-0008, 1,618 pins
tests/signoff_scripts.sh       its --bad-inputs mode: eight planted faults over the five scripts       each script fails on its fault
tests/sram_power.py            hand-written power report with one SRAM clock gated                     fails at 2.017 mW
============================== ======================================================================= ====================================================

The sign-off command's own checks are not listed, because the project does not
test them.
