.. ============================================================================
.. runs.rst
.. Table of implementation runs
.. ============================================================================

=====================================
Felis-MDET runs
=====================================

1. Runs
=======

Every flow run that reached a checkpoint is listed below, newest last.
Timing is at SS 0.63 V 100 C with 5% OCV derates, 32 ps setup uncertainty,
scan flops and clock gates in, and ideal clocks before the clock tree.
Hold is at the FF corner.
Overflow comes from global routing, and DRC counts from detailed routing.
Timing after detailed routing uses parasitics extracted from the routed wires.
Each run that decided something has a record of its own, named in the last
column.

=== ========= ======= =============== ======== ========= ========= ======== ====== ========== =======
Run Level     Commit  Stage           WNS (ps) TNS (ps)  Hold (ps) Overflow DRC    Area (um2) Record
=== ========= ======= =============== ======== ========= ========= ======== ====== ========== =======
L1  mdet_lane 3f0207b 7_place         +39.2    0         -13.5     n/a      n/a    4,612.9    lane_l1
T1  mdet      0ede409 7_place         -367.7   -38,947.1 +2.1      n/a      n/a    4,501.5    top_t1
T2  mdet      d414b7f 7_place         +28.1    0         +3.9      n/a      n/a    4,430.4    top_t2
L2  mdet_lane 65db658 9_hold          -9.2     -20.5     +9.4      n/a      n/a    4,994.1    lane_l2
L2  mdet_lane 65db658 10_global_route -229.5   n/a       -139.4    35,154   n/a    4,994.1    lane_l2
T3  mdet      c9fe417 7_place         +43.1    0         +2.5      n/a      n/a    4,439.7    top_t3
T4  mdet      e462b78 7_place         +27.2    0         +3.9      n/a      n/a    4,424.1    top_t4
L3  mdet_lane 35a59b2 9_hold          +27.5    0         +9.9      n/a      n/a    5,067.9    lane_l3
L3  mdet_lane 35a59b2 10_global_route +23.4    0         -3.2      0        n/a    5,137.8    lane_l3
L3  mdet_lane 35a59b2 11_detail_route -14.0    -50.4     -14.0     0        0      5,137.8    lane_l3
T5  mdet      35a59b2 9_hold          -364.2   -1,977.8  +9.7      n/a      n/a    n/a        top_t5
T5  mdet      35a59b2 10_global_route -574.7   -13,128.8 -229.5    3,421    n/a    n/a        top_t5
T5  mdet      35a59b2 12_final        -570.8   -14,126   -182.1    n/a      12,933 n/a        top_t5
T6  mdet      268c89d 7_place         +7.2     0         +4.0      n/a      n/a    4,532.5    top_t6
L4  mdet_lane 7f83450 9_hold          +21.4    0         +9.8      n/a      n/a    5,006.5    lane_l4
L4  mdet_lane 7f83450 10_global_route +40.8    0         +9.6      0        n/a    5,023.0    lane_l4
L4  mdet_lane 7f83450 11_detail_route +15.5    0         +3.9      0        0      5,023.0    lane_l4
L4  mdet_lane 736c069 11_eco          +17.0    0         +5.5      0        0      5,039.3    lane_l4
T7  mdet      dc70982 7_place         +39.7    0         +3.9      n/a      n/a    4,579.1    top_t7
T7  mdet      dc70982 9_hold          -41.1    -1,450.8  +9.8      n/a      n/a    5,740.3    top_t7
T7  mdet      736c069 10_global_route -79.6    -387.4    +2.4      0        n/a    5,893.1    top_t7
T7  mdet      736c069 11_detail_route n/a      n/a       n/a       0        11,691 n/a        top_t7
L5  mdet_lane 7f19e6d 7_place         +45.0    0         -12.4     n/a      n/a    4,592.9    lane_l5
L5  mdet_lane 7f19e6d 9_hold          +27.9    0         +15.6     n/a      n/a    5,137.4    lane_l5
L5  mdet_lane 7f19e6d 10_global_route +8.7     0         +6.2      0        n/a    5,195.3    lane_l5
L5  mdet_lane 7f19e6d 11_detail_route +6.8     0         -4.0      0        2      5,195.3    lane_l5
L5  mdet_lane 7f19e6d 11_eco          n/a      n/a       n/a       0        3      n/a        lane_l5
T8  mdet      7f19e6d 7_place         +41.5    0         +3.9      n/a      n/a    4,580.5    top_t10
T8  mdet      7f19e6d 9_hold          -58.9    -1,247.8  +9.8      n/a      n/a    5,778.0    top_t10
T10 mdet      362c4c7 7_place         +43.5    0         +2.3      n/a      n/a    4,618.1    top_t10
T10 mdet      362c4c7 9_hold          -58.8    -86.3     +9.4      n/a      n/a    5,658.7    top_t10
T10 mdet      362c4c7 10_global_route n/a      n/a       n/a       39       n/a    n/a        top_t10
T11 mdet      e8cca9e 7_place         +41.5    0         +3.9      n/a      n/a    4,580.5    top_t10
T11 mdet      e8cca9e 9_hold          -58.9    -1,247.8  +9.8      n/a      n/a    5,778.0    top_t10
T11 mdet      e8cca9e 10_global_route -137.9   -2,346.7  -25.3     0        n/a    5,871.0    top_t10
T11 mdet      e8cca9e 11_detail_route -132.6   -3,667.7  -15.1     0        38,287 5,871.0    top_t10
L6  mdet_lane 6af3787 10_global_route -10.3    -10.3     +4.0      0        n/a    5,194.2    lane_l6
L6  mdet_lane 6af3787 11_detail_route -4.9     -21.1     -7.3      0        0      5,194.2    lane_l6
T11 mdet      6598c0f 12_final        -132.6   -3,667.7  -15.1     0        38,287 n/a        top_t11
T12 mdet      38bca7b 7_place         +41.9    0         +3.9      n/a      n/a    4,571.7    top_t12
T12 mdet      38bca7b 9_hold          -49.6    -839.4    +9.6      n/a      n/a    5,495.3    top_t12
T12 mdet      38bca7b 10_global_route -85.6    -2,365.8  +4.8      0        n/a    5,545.4    top_t12
T12 mdet      38bca7b 11_detail_route -30.0    -229.7    -64.9     0        24,896 5,545.4    top_t12
T12 mdet      38bca7b 12_final        -30.0    -229.7    -64.9     0        24,896 n/a        top_t12
T14 mdet      b5ffe05 7_place         +14.2    0         +3.0      n/a      n/a    4,561.9    top_t12
T14 mdet      b5ffe05 9_hold          -78.3    -1,921.3  +10.0     n/a      n/a    5,547.6    top_t12
T14 mdet      b5ffe05 10_global_route -138.6   -3,848.5  +5.0      0        n/a    5,589.4    top_t12
L7  mdet_lane ec95a0d 11_eco          -5.3     -5.3      +11.8     0        0      5,247.3    lane_l7
T12 mdet      f551d9a 11_detail_route -34.8    -253.7    n/a       0        0      5,545.4    top_t12
T15 mdet      f551d9a 7_place         -124.6   -124.6    +3.1      n/a      n/a    4,515.4    top_t15
T16 mdet      5b1367e 7_place         +40.8    0         +2.1      n/a      n/a    4,547.3    top_t15
T16 mdet      07d0564 8_cts           -56.4    -110.5    -101.6    n/a      n/a    4,968.0    top_t15
T16 mdet      07d0564 9_hold          -62.9    -123.5    +9.7      n/a      n/a    5,568.1    top_t15
T16 mdet      07d0564 10_global_route -71.7    -162.0    +5.5      0        n/a    5,596.6    top_t15
T16 mdet      07d0564 11_detail_route -78.1    -160.3    -17.5     0        0      5,596.6    top_t15
T16 mdet      07d0564 12_final        -78.1    -160.3    -17.5     0        0      n/a        top_t15
L8  mdet_lane 64843c4 9_hold          +27.9    0         +15.6     n/a      n/a    5,137.4    lane_l8
L8  mdet_lane 64843c4 10_global_route -10.3    -10.3     +4.0      0        n/a    5,194.2    lane_l8
L8  mdet_lane 64843c4 11_detail_route -4.9     -21.1     -7.3      0        0      5,194.2    lane_l8
L8  mdet_lane 64843c4 11_eco          -5.3     -5.3      +11.8     0        0      5,247.3    lane_l8
L8  mdet_lane 64843c4 b0_eco          -0.5     -0.5      +13.8     0        0      5,249.7    lane_l8
T17 mdet      64843c4 7_place         +40.8    0         +2.1      n/a      n/a    4,547.3    top_t17
T17 mdet      64843c4 8_cts           -56.4    -110.5    -101.6    n/a      n/a    4,968.0    top_t17
T17 mdet      64843c4 9_hold          -62.9    -123.5    +9.7      n/a      n/a    5,568.1    top_t17
T17 mdet      64843c4 10_global_route -71.7    -162.0    +5.5      0        n/a    5,596.6    top_t17
T17 mdet      64843c4 11_detail_route -78.1    -160.3    -17.5     0        0      5,596.6    top_t17
T18 mdet      2efef3b 8_cts           -65.4    -84.2     -104.6    n/a      n/a    4,975.7    top_t17
T18 mdet      2efef3b 9_hold          -67.3    -88.1     +9.9      n/a      n/a    5,614.9    top_t17
T18 mdet      2efef3b 10_global_route -83.1    -106.4    +4.8      0        n/a    5,654.2    top_t17
T18 mdet      2efef3b 11_detail_route -30.7    -30.7     -21.2     0        0      5,654.2    top_t17
T18 mdet      544ba8f 11_eco          -31.8    -31.8     -3.2      0        0      5,773.7    top_t17
T18 mdet      544ba8f 12_final        -31.8    -31.8     -3.2      0        0      n/a        top_t17
T19 mdet      cb9be5a 7_place         +47.4    0         +4.0      n/a      n/a    4,608.8    top_t19
T19 mdet      232b451 8_cts           +44.1    0         -88.7     n/a      n/a    5,015.1    top_t19
T19 mdet      232b451 9_hold          +34.5    0         +9.5      n/a      n/a    5,567.2    top_t19
T19 mdet      232b451 10_global_route +43.7    0         +5.0      0        n/a    5,599.4    top_t19
T19 mdet      232b451 11_detail_route +25.8    0         -33.6     0        0      5,599.4    top_t19
T19 mdet      56989ac 11_eco          +25.0    0         +5.6      0        0      5,712.3    top_t19
T19 mdet      56989ac 12_final        +25.0    0         +5.6      0        0      n/a        top_t19
T20 mdet      0e72e1f 7_place         +58.2    0         -32.2     n/a      n/a    4,576.4    top_t20
T20 mdet      0e72e1f 8_cts           +44.5    0         -124.3    n/a      n/a    4,986.3    top_t20
T20 mdet      0e72e1f 9_hold          -62.2    -298.3    +9.8      n/a      n/a    5,434.1    top_t20
T20 mdet      0e72e1f 10_global_route -69.4    -260.5    -0.4      0        n/a    5,534.5    top_t20
T20 mdet      0e72e1f 11_detail_route -82.5    -269.5    -31.7     0        0      5,534.5    top_t20
T20 mdet      fff95f1 11_eco          +11.7    0         -5.7      0        0      5,851.0    top_t20
T20 mdet      ad4fe70 12_final        +11.7    0         -5.7      0        0      n/a        top_t20
T21 mdet      87e4dc2 8_cts           +30.1    0         -88.3     n/a      n/a    4,986.3    top_t21
T21 mdet      87e4dc2 9_hold          +37.3    0         +9.9      n/a      n/a    5,579.1    top_t21
T21 mdet      87e4dc2 10_global_route +44.0    0         +5.1      0        n/a    5,622.7    top_t21
T21 mdet      87e4dc2 11_detail_route +17.0    0         -40.9     0        0      5,622.7    top_t21
T21 mdet      169b624 11_eco          +30.5    0         -36.5     0        0      n/a        top_t21
T23 mdet      6868e4f 7_place         +58.2    0         +2.8      n/a      n/a    4,576.4    top_t23
T23 mdet      6868e4f 8_cts           +30.1    0         -88.3     n/a      n/a    4,986.3    top_t23
T23 mdet      6868e4f 9_hold          +37.3    0         +9.9      n/a      n/a    5,579.1    top_t23
T23 mdet      6868e4f 10_global_route +44.0    0         +5.1      0        n/a    5,622.7    top_t23
T23 mdet      6868e4f 11_detail_route +17.0    0         -40.9     0        0      5,622.7    top_t23
T23 mdet      1bfd236 11_eco          +30.6    0         -33.0     0        0      n/a        top_t23
T24 mdet      e6aec5c 11_eco          +32.1    0         +1.7      0        0      n/a        top_t24
T24 mdet      e6aec5c 11_touch        +19.9    0         +5.1      0        0      n/a        top_t24
T25 mdet      bb03e76 7_place         +49.8    0         +2.6      n/a      n/a    4,568.4    top_t25
T25 mdet      bb03e76 8_cts           +44.2    0         -85.0     n/a      n/a    4,974.5    top_t25
T25 mdet      bb03e76 9_hold          +44.4    0         +9.8      n/a      n/a    5,551.8    top_t25
T25 mdet      bb03e76 10_global_route +42.4    0         +2.4      0        n/a    5,599.4    top_t25
T25 mdet      bb03e76 11_detail_route +22.9    0         -36.0     0        1      5,599.4    top_t25
T25 mdet      bb03e76 11_eco          +21.7    0         -105.7    0        0      n/a        top_t25
T26 mdet      161b391 8_cts           +44.2    0         -85.0     n/a      n/a    4,974.7    top_t26
T26 mdet      161b391 9_hold          +44.7    0         +9.8      n/a      n/a    5,550.8    top_t26
T26 mdet      161b391 10_global_route +43.3    0         +5.0      0        n/a    5,602.0    top_t26
T26 mdet      161b391 11_detail_route +18.3    0         -39.6     0        0      5,602.0    top_t26
T26 mdet      d32aaed 11_eco          +10.9    0         -3.4      0        0      n/a        top_t26
T26 mdet      d32aaed 11_touch        +19.7    0         +8.5      0        0      5,731.5    top_t26
T27 mdet      b9a350b 11_eco          -1.6     -1.6      +1.0      0        0      n/a        top_t27
T27 mdet      b9a350b 11_touch        +20.1    0         +3.6      0        0      5,747.7    top_t27
=== ========= ======= =============== ======== ========= ========= ======== ====== ========== =======

Area is the standard-cell area without taps and macros.
Run T1 used the RTL of commit 9d241e0, before the stream outputs got reset
synchronizers of their own at the two edges.
Run T7's detailed routing was stopped in its fourth pass, and its DRC
figure is the router's count after the third.
Runs T8, T10 and T11 placed the top against the lane of run L5, and run
T11 repeated run T8's figures exactly.
Run T9 (commit dcec5f4) fixed the a-priori dispatcher's registers at the
plain flops' width, which overlapped once the scan flops replaced them;
its legalization failed, so it has no row (runs/top_t10.rst).
Run T10's global-route stage stopped with GRT-0232 after its repair, and its
overflow is the one before the repair.
Run L5's ECO stage failed with 3 markers left, and its timing after the
repair was not measured.
Run T11's detailed routing stopped after one pass by its settings, so its
timing is read on wires that still carry 38,287 markers.
Run T11's final stage ran with the scripts of commit 6598c0f on its routed
database, and its lanes at sign-off are those of run L4.
Run L6 repeats run L5 through hold repair, and its global route had an
overflow of 54 before the repair on routed wires and none after it.
Run T12's DRC figure is the router's count after its one pass, and its
final stage ran on that database.
Run T13 (commit 4376cab) stopped in global placement with GPL-0305, so it
has no row (runs/top_t12.rst).
Run L7 took run L6's routed database through the ECO again, routing every
signal net, and on to GDS and sign-off (SIGNOFF PASS).
Run T12's second routing row is its global route routed again to the end
with the routing setting of commit f551d9a; its hold at FF was read by
sign-off only (-22.9 ps, runs/top_t12.rst).
Run T16's tree stage ran with the scripts of commit 07d0564 in a scratch
folder on the placed database of its release folder, where the run went
on; its setup misses from the tree stage on are shift paths.
Run L8 is the lane of the first make signoff from a clean checkout,
started at commit 4bfbbbd; its synthesis ran there, its floorplan at
6ff91f0 and every later stage at 64843c4, and the later commits of the
same make did not change the lane's stages. Its b0_eco row is its B0 round, timed at 1069.5 ps.
Runs T17 and T18 are the top of the same make: T17 was stopped in its
routed ECO, and T18 reran the top from the tree stage against the final
lane's insertion, on run T17's placement. Run T18's hold after detailed
routing is at SS; at FF it was -15.7 ps.
Run T20's rows up to detailed routing count the port budgets from the
register that the SDC picked on clock arrivals without wires, 106 ps
behind the register mean at SS; its setup misses there are the recovery
of ``rst_n``, which the routed ECO, reading the SPEF first, reads at
+36.8 ps (runs/top_t20.rst).
Run T20's 11_eco row is its ECO's route session, which reads the SDC
before its SPEF; the ECO's hold session was stopped, and its final stage
ran by hand at commit ad4fe70 on the route session's database. Sign-off
read setup +6.6 ps at SS and hold -9.3 ps at SS and -8.5 ps at FF.
Run T21 placed nothing of its own: its databases up to detailed
placement are run T20's, whose stamps were renewed by hand
(runs/top_t21.rst).
Run T21's 11_eco row is its ECO's route session; its area was not read.
Its hold session failed with 1,138 markers, so it has no final row.
Run T22 (the top rebuilt from a clean folder) repeated run T21's rows
through detailed routing; its build folder was lost before its rows
were written here, and its figures stand in the README.
Run T23 rebuilt the lane and the top from an empty folder; the lane
repeated run L8's rows, and the top's rows through detailed routing
are run T21's again. Its 11_eco row is the route session of the ECO's
first session; the hold session's figures are in its record.
Run T24 made the top's ECO again from run T23's detailed route. Its
11_eco row is the session that routed the region of the full route's
last marker, in that session's own timing (SDC read before the SPEF);
its 11_touch row is the touch stage after its swaps, timed as sign-off
reads the SPEF (first), which reads setup 12.2 ps lower at SS on the
same database.
Run T25 rebuilt both levels from an empty folder by `make -j3 signoff`
in a clean checkout at commit bb03e76, the first top built from the RTL
with four-stage edge reset synchronizers. The lane repeated run L8's
rows. The top's 11_eco row is the route session of the ECO's first
session at commit bb03e76, whose hold at SS was -105.7 ps: that session
hung clock buffers of late list dispatcher registers on a clock gate's
output (runs/top_t25.rst); its hold session's full route was stopped,
and the ECO was started again with the fix of commit 8d6f097.
Run T26 made the top again from its tree stage on, by make in a clean
checkout at commit 161b391, on run T25's placement: the tree stage gives
far leaf buffers of a gated subtree a shared repeater. Its ECO rows are
made at commit d32aaed (runs/top_t26.rst): the 11_eco row is the marker
session, in its own timing (SDC read before the SPEF), and the 11_touch
row the touch stage, timed as sign-off reads the SPEF (first). Its
sign-off run failed on port skew, clock slew at TT and one slew pin, with
setup +19.2 ps and hold +7.7 ps.
Run T27 made the top's routed ECO again on run T26's detailed route, in
a clean checkout at commit b9a350b (runs/top_t27.rst): far clock pins
get a leaf buffer, early port registers on no clock gate get delay
stages on the first route's wires, and the hold session splits nets
over the slew limit. Its first route kept one marker, whose region was
routed again by hand with the hold marker session's script; the rest ran
in the Makefile's order. The 11_eco row is the full route session of the
hold session's nets, in its own timing, and the 11_touch row the touch
stage.
