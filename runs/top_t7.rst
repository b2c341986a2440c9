.. ============================================================================
.. top_t7.rst
.. Run T7: top on the lane of run L4, clock tree to GDS
.. ============================================================================

=====================================
Run T7: top, clock tree to GDS
=====================================

1. What was run
===============

Run T7 took the top from synthesis through its clock tree, hold repair,
global routing and detailed routing to the final database and GDS, with
the current RTL, the lane views of run L4 and the scripts of commit
736c069.
The die is 845.1 x 285.7 um with the spine 36 um high (design review,
R14).
The tree stage was run four times on the way, and the findings of each
went into the next.

2. Clock tree
=============

The lanes' registers lie 295 ps (SS) behind their clock pins, so the lane
pins must be fed early and the top's own registers must arrive together
with the lanes' registers.
A placed trunk runs from the clock pin at the south edge to a tap at each
lane column, every lane column hangs on its tap by one buffer, and the
tree builder works below the taps.
Every register group, below a clock gate or directly below a tap, and each
lane feed then gets delay stages at its root until it meets the latest.

=========================================== ============== ===================
Tree trial                                  Lane pins (SS) Groups (SS)
=========================================== ============== ===================
T5, unrepeated trunk, gates at their logic  436 ps         178 to 823 ps
Repeaters on the clock pin's span only,     672 ps         944 to 1,350 ps
six delay stages at each tap, gates held
Repeaters on every span, no stages, gates   407 ps         694 to 718 ps
follow their registers
The same with the enable gate copies        413 ps         697 to 726 ps
=========================================== ============== ===================

Held at their enable logic at the spine's centre, the dispatchers' clock
gates drove registers 400 um away in the edge columns, and their groups came
400 ps after the others, which set the target for all.
Moved to their registers by the tree builder, the gates then met an enable
that had come from the valid input at the edge to the centre and went back,
and missed setup by 955 ps.
The enable gate of each dispatcher's clock gates is now copied and fixed in
the edge column beside the valid input, and the other loads keep the
original.
The tree stage of this run reads::

    block_insertion      294.8 ps slow, 180.9 ps fast
    balance_target       709.7 ps slow, 445.6 ps fast
    balance_roots        58, from 697.3 to 725.7 ps slow, 430.1 to 445.2 ps fast
    delay_stages         325 of BUFx4_ASAP7_75t_L, 25.1 ps slow and 14.6 ps fast each
    tree_buffers         1551
    register_mean_slow   713.0 ps

The insertion of about 710 ps at SS costs the top 5% of derate on each side
of every path whose clocks part at the trunk, and on every input, whose
budget counts from the mean arrival without a common clock path.
Hold repair added 10,290 buffers, most of them on the stream inputs and on
the paths into the lanes.

3. Routing
==========

Global routing with the lane's derates (0.15 on every layer) overflowed by
1 before its repair on the routed wires and by none after it, where run T5
left 3,421.
That repair first stalled at a hold margin of 10 ps: on a scan input at
+6.1 ps it added a buffer an iteration with no gain, 600 in all, and was
stopped.
At 5 ps on the routed wires it ended, with 1,033 more hold buffers.
The stage reads setup -79.6 ps at SS, on ``scan_in[16]`` into the scan
input of lane 4, -52.7 ps on ``scan_in[17]`` and -17.6 ps on
``apri_valid`` into the dispatcher's tone counter, with hold +2.4 ps.
The scan inputs enter at the south edge, cross the south lane row in a
channel without rows for buffers and run up the spine to the north lanes.

=============== ====== ======== ========= ========= ========
Stage           Cells  WNS (ps) TNS (ps)  Hold (ps) Overflow
=============== ====== ======== ========= ========= ========
7_place         29,179 +39.7    0         +3.9      n/a
8_cts           31,377 -49.0    -1,324.0  -75.5     n/a
9_hold          41,667 -41.1    -1,450.8  +9.8      n/a
10_global_route 43,101 -79.6    -387.4    +2.4      0
=============== ====== ======== ========= ========= ========

Detailed routing on eight threads ended its first pass with 41,184
violations after 25 minutes, and its second pass was at 29,777 at 40% when
it was stopped, since it could not end in this session.
A second run on the same database, meant to stop after the first pass and
write its marker report, also went on into the second pass and was stopped
before it wrote the report, so where the markers lie is not known yet.
It repeated the first pass exactly, with 41,184 violations.
A third run of the stage, from the same database with no limit on its
passes, repeated the first pass and went on to 14,524 violations after the
second and 11,691 after the third, about 25 minutes a pass under load.
At that rate the router would not have ended within the session, so it was
stopped in its fourth pass, and the top's later runs stop the router after
its first pass so that the markers are reported.

4. Open
=======

The top has no detailed route, final database, GDS, sign-off run or flat
timing yet.
Its global route had no overflow, so the markers of the first pass come
from something that the global router does not see, and the next run
starts from their report.
The top's insertion of about 710 ps at SS costs hold buffers on every
input and every path into a lane (11,323 in all), and the scan inputs into
the north lanes and ``apri_valid`` into the dispatcher's tone counter miss
setup at global route.
The placed top's local density is 0.772 at the mouth of the middle
channel, against 0.70.
