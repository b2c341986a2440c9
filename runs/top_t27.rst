.. ============================================================================
.. top_t27.rst
.. Run T27: the top's routed ECO with far clock pins and early port registers
.. ============================================================================

=========================================================================
Run T27: far clock pins, early port registers and slew splits in the ECO
=========================================================================

1. What was run
===============

Run T27 is `make top-handoff` in a clean checkout at commit b9a350b, on
the build folder of run T26 (runs/top_t26.rst). The RTL is that of
commit bb03e76. Make found the top's stages through detailed routing up
to date by their content, so the placement is run T25's and the tree
stage through detailed routing run T26's. It made the lane's routed ECO
again, since the ECO's scripts had changed; the lane's databases came
out the same, and nothing of the lane after it was rebuilt. It then made
the top's routed ECO, touch stage, final stage and GDS.
The run was made without ``RECORD`` and ``RELEASE_BARS``.

2. Changes against run T26
==========================

Run T26's sign-off failed on three items, each mended in the routed ECO
at commit b9a350b.

* Clock slew at TT. Seven data registers of column 3's merge stage sat
  51 to 54 um from their BUFx16f leaf driver. The first ECO session
  already sized that driver to its largest size, and the pins stayed
  over its 62 ps threshold at SS. Such pins now get a BUFx4 leaf buffer
  at the centroid of each cluster within 20 um, hung on the same net.
* Port skew at SS. The ten port registers over the limit all hang on no
  clock gate: ``u_llr_out/llr_valid_reg``, the east reset synchronizer's
  late stages and scan retiming registers. The scan retiming registers
  of tap 1 had read 46 to 66 ps late on the detailed route, and the
  first session hung their leaf buffers two levels higher for an
  estimated 69.3 ps; they ended about 60 ps early. Read on run T26's
  routed ECO with its own SPEF, the flow gave the same register mean
  (797.9 ps) and the same early registers as sign-off. The hold session,
  which reads the first route's extracted wires, now gives each port
  register on no clock gate more than 40 ps ahead of the mean stages of
  the clock delay cell (BUFx4, 23 ps a stage at SS) at its own clock pin,
  rounded to the nearest stage and bounded by setup. Its walk from the
  ports includes ``rst_n``, since sign-off counted 1,367 port registers
  where the walk without it counted 1,359.
* Slew at ``wire7176/A`` (325.7 ps against 320 ps at SS). The pin, on
  the list stream input net ``list_data[71]``, went over the limit in
  the first route. The hold session now gives each load pin over the
  limit on the extracted wires, port nets included, a buffer halfway
  along its net before its ``repair_design``.

In scratch sessions on run T26's databases, the first session buffered
the seven far clock pins, and the hold session split ``list_data[71]``
and staged the early port registers, 2 or 3 stages each.

3. Routed ECO
=============

3.1 First session and its route
-------------------------------

The first session (171 s) sized three clock drivers, as in run T26, and
gave the seven far clock pins of ``clknet_4_2_0`` of column 3's merge
stage data slice 0 one leaf buffer (``eco_clock_leaf_0``). Its other
decisions repeated run T26's: 2 of 6 delay stages taken from the list
dispatcher's slice 1, six clock buffers of late port registers hung
higher, 4 delay stages at early gates net of those removed, and 5 port
nets split for slew. It added 1,558 instances, resized 142 and moved 29
by at most 0.81 um.

Its route session routed every signal net again (41,497 nets) and kept
one marker, an M3 spacing between ``VSS`` and the scan enable net
``net31910`` at (322.81, 162.56) um, next to the SE pin of
``gen_column[1].u_tone_stage/data[411]_reg``. The marker's net was
routed again once, and then every signal net (41,473), and the marker
stayed each time, so the stage stopped (FLW-0124) after 118 minutes and
saved ``11_eco_markers.odb``. The net is a placement stage buffer's scan
enable net that the session did not change.

The marker's region was routed again by the hold marker session's
script (``ECO_PASS=hold_markers``, commit b9a350b) by hand, on a copy of
``11_eco_markers.odb`` named as that session reads it, with the first
route's marker report: 68 nets within 2 um of the marker, to no marker,
in 12 minutes. Its ``11_eco.odb`` and SPEF were put in the build folder,
and the rest of the ECO recipe (the hold session and its three route
sessions) ran by hand in the Makefile's order, with the Makefile's
commands, followed by `make top-handoff` for the touch stage, final
stage and GDS. From commit 50a77b6 the Makefile runs that marker
session for the first route itself (``ECO_PASS=markers``); that line
has not yet run by make.

In that session's timing on the new extraction (SDC read before the
SPEF): setup +9.2 ps at SS, hold -15.0 ps at SS and -25.3 ps at FF on 51
endpoints, 3 slew violations, clock pin slew up to 49.5 ps at SS (80.7 ps
before the ECO).

3.2 Hold session
----------------

The hold session (117 s) split ``list_data[71]`` at ``wire7176/A`` for
slew, repaired the slew violations with 51 cells added or resized, and
read the register mean at 796.3 ps at SS. Its walk from the ports found
1,520 port registers on ``clk``, and 63 of them on no clock gate lay
more than 40 ps ahead of the mean. They took 135 clock delay stages, 2
or 3 each:

================================================ =============== ======
Registers                                        Ahead (ps)      Stages
================================================ =============== ======
``u_llr_out/llr_valid_reg``                      62.1            3
``u_reset_sync_east/stage_late[3]``, ``[4]``     61.7            3
Scan retiming registers, 13                      46.4 to 60.5    2 or 3
A-priori dispatcher control, 3                   54.6 to 55.0    2
East reset synchronizer, 2 more                  54.7 to 54.8    2
Beat and pass counters (``u_counters``), 42      40.0 to 46.5    2
================================================ =============== ======

Hold then gave 151 endpoints under 10 ps 215 delay cells in 5 rounds
and left none under it. The 606 changed nets went to a full route of
every signal net (41,265).

3.3 Full route, touch stage and final stage
-------------------------------------------

The full route (48 minutes, 41,871 nets) ended with no marker and no
antenna violation, so the marker session had nothing to do. In that
session's own timing (SDC read before the SPEF): setup -1.6 ps at SS on
1 endpoint, hold +14.6 ps at SS and +1.0 ps at FF, no slew violation,
clock pin slew up to 56.6 ps at SS.

The touch stage, which times as sign-off does (SPEF read first), read
setup +20.1 ps at SS, hold +14.6 ps at SS and +1.0 ps at FF, and no pin
over its slew limit. It swapped two cells at four endpoints under its
5 ps threshold (a delay cell in front of
``u_counters/list_beats[29]_reg/SI`` and the register that drives
``u_counters/llr_beats[30]_reg/SI``, to their twins at the next slower
threshold) and left two, ``scan_in_retime_14`` at +3.6 ps (SI) and
+4.6 ps (D), whose hold cell rounds were used up. After it: setup
+20.1 ps, hold +3.6 ps at FF, cell area 5,747.7 um2. Both endpoints
left are registers that the hold session staged (3 delay stages on
their clock pin).

On the touch stage's database and SPEF, the flow's own reading of the
port registers (the ECO's walk, 1,520 registers) put the register mean
at 796.5 ps at SS and every port register within 46.2 ps of it; clock
pin slew was at most 56.6 ps at SS.

The final stage and the GDS followed by make.

====================================== ============ ============
Figure                                 Run T26      Run T27
====================================== ============ ============
First route: markers left              0            1, routed again by hand
Hold session: delay cells              174          215
Hold session: clock delay stages       none         135 at 63 registers
Full route (minutes)                   61           48
Markers after the full route           2            0
Touch stage: setup at SS (ps)          +19.7        +20.1
Touch stage: hold at FF (ps)           +8.5         +3.6
Slew pins over the limit               1            0
Clock pin slew at SS (ps)              76.2         56.6
Port registers, farthest from the      62.0         46.2
mean at SS (ps)
====================================== ============ ============

Run T26's port register figure is sign-off's, and run T27's the flow's
reading above.

4. Sign-off
===========

The top's sign-off run (`signoff run signoff/mdet.toml -D build=build
-D lane_views=final -j 6`, the Makefile's command for ``signoff-top``
without the lane's run again, whose run of T25 on the same lane GDS
stands) was made at commit ae5090e, with the pending list empty, and
the project's scripts (``tests/signoff_scripts.sh``) beside it.

The run ended SIGNOFF PASS (runs/top_t27_signoff.txt): 30 checks pass,
and frozen, antenna, rebuilt and faults do not apply.

=========================================== ============ ============
Figure                                      Run T26      Run T27
=========================================== ============ ============
Verdict                                     FAIL         PASS
Setup at SS (ps)                            +19.2        +19.3
Hold at FF (ps)                             +7.7         +3.1
Port skew of ``clk`` at SS, TT, FF (ps)     62.0, 44.6,  46.2, 40.5,
                                            36.5         36.2
Clock slew at TT (ps)                       73.3         51.8
Pins over a slew limit                      1            0
Register mean of ``clk`` at SS (ps)         797.9        796.5
Power (mW)                                  338.24       338.53
Static drop, VDD and VSS                    1.23%, 1.01% 1.23%, 1.01%
Cell area (um2)                             5,731.5      5,747.7
=========================================== ============ ============

The worst hold endpoint is ``scan_in_retime_14/SI`` from ``scan_in[14]``
at FF (+3.1 ps), one of the two endpoints that the touch stage left under
its 5 ps threshold, and the farthest port register is
``scan_in_retime_20``, 46.2 ps after the mean at SS. The project's 9
scripts pass: flat timing setup +19.3 ps and hold +2.8 ps (across lanes
+70.8 ps and +64.4 ps at SS), scan shift through all 36 chains, SLVT
share 0.7%, four-state reset and SRAM power.

5. Not done or left open
========================

* The first route's marker was routed again by hand (section 3.1), so
  the routed ECO was not made by make from end to end. The Makefile's
  marker session for the first route (commit 50a77b6) has not run by
  make.
* The hold session's walk from the ports reads no case analysis, so 42
  beat and pass counter registers that sign-off does not count as port
  registers in functional mode took 2 clock delay stages each. Two of
  their scan inputs then came under the touch stage's threshold and were
  mended by swaps.
* ``scan_in_retime_14``, which took 3 clock delay stages, has the least
  hold margin on the top (+3.1 ps at FF at its scan input).
* The top's B0 round on this A0 top has not been made.
