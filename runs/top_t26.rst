.. ============================================================================
.. top_t26.rst
.. Run T26: the top's tree stage with repeaters for far leaf buffers, on the
.. current RTL
.. ============================================================================

=========================================================================
Run T26: repeaters for far leaf buffers of a gated subtree
=========================================================================

1. What was run
===============

Run T26 is `make top-handoff` in a clean checkout at commit 161b391, on
the build folder of run T25 (runs/top_t25.rst). The RTL is that of
commit bb03e76, with the four-stage edge reset synchronizers, so every
database of the top that the RTL change reaches is made again here.
Make found the lane and the top's stages up to the placement up to date
by their content (the lane's views were written again and came out the
same), and made the top from its tree stage on, since the tree stage's
script and the top's clock settings changed.
The run was made without ``RECORD`` and ``RELEASE_BARS``.

2. Tree stage
=============

In run T25 the list dispatcher's data slice 1 had five leaf buffers, each
beside one or two ``beat_data`` registers that the floorplan fixes next
to the west edge column (x = 125.5 to 167.8 um), hung on two of the
slice's leaf nets driven from x = 204.6 and 208.7 um. On the extracted
wires their registers came 95 to 110 ps after the register mean, against
40 to 50 ps for the slice's other registers, while the placed estimate
had shown only 20 to 58 ps.

From commit 161b391 the tree stage (``flow/clock_blocks.tcl``) groups
the leaf buffers of a gated subtree that stand more than ``leaf_far``
(30 um) from their net's driver, within ``leaf_group_reach`` (60 um) of
each other, and gives each group a repeater (BUFx12) at its centroid,
hung on the lowest net that all the group's chains share below the clock
gate. The repeater stays only where it brings the group's registers
nearer the mean of the subtree's other registers on the placed estimate.

======================================== ========================== ==========================
Group                                    Slow corner, estimate      Result
======================================== ========================== ==========================
List dispatcher, data slice 1: 5 leaf    646.1 ps before, 600.4 ps  kept, on the slice's
buffers, 6 registers                     with the repeater; subtree root net (clknet_0)
                                         mean 592.3 ps
Merge stage of column 2, data slice 0:   565.7 ps before, 569.0 ps  removed
2 leaf buffers, 7 registers              with the repeater; subtree
                                         mean 525.0 ps
======================================== ========================== ==========================

From the slice's root net the repeater and the leaf buffer take the place
of the two tree buffers that the slice's other registers have below that
net, and the long wire, about 46 um, is driven by a BUFx12 of the tree
in place of a leaf net's 80 to 95 um.
Two trials were made on the same placement before this one and not
committed: each leaf buffer moved up its chain on the placed estimate
(two of five came within 25 ps of the mean there; the stage ran for over
15 minutes with a parasitic estimate for each move, and was stopped in
its first form), and its faster form with one estimate for all moves
(the far leaf buffers 571.3 to 627.1 ps against a mean of 592.3 ps; one
move was undone).

3. Top through detailed routing
===============================

=============================== ============ ============
Figure                          Run T25      Run T26
=============================== ============ ============
Tree buffers                    1,634        1,635
Delay stages                    421          421
Hold buffers at the hold stage  7,920        7,903
Setup after global route (ps)   +42.4        +43.3
Hold after global route (ps)    +2.4         +5.0
Overflow after global route     0            0
Detailed route (minutes)        62           58
Markers after detailed routing  1            0
Setup after routing (ps)        +22.9        +18.3
Hold after routing (ps)         -36.0        -39.6
=============================== ============ ============

The tree buffers count the repeater; the placement is run T25's, which
make found up to date.

4. Routed ECO
=============

4.1 First session at commit 161b391
-----------------------------------

On the extracted wires of the detailed route, the list dispatcher's data
slice 1 read 45.6 to 58.2 ps after the register mean at SS, the five far
leaf buffers among them at 47.8 to 53.3 ps (95 to 110 ps in run T25): the
slice was late as a whole, not at its far registers.
The session hung two of the slice's leaf buffers one level higher (45.7
and 47.9 ps earlier), and then took two of the six delay stages in front
of the slice's clock gate, which counted those two buffers' gain into the
group's mean (46.2 ps late). The whole slice would then have come about
46 ps in, and those two buffers' registers about 46 ps early. The
make call was stopped; the session still saved its database, and its
route session, which the stop left running, held the route lock for 37
minutes until it was stopped by hand. The lane's ECO, made again by the
next make call since the ECO script had changed, waited for that lock.

4.2 ECO at commit d32aaed
-------------------------

From commit d32aaed the first session decides, before it moves any
clock buffer, how many delay stages to take from each gate whose port
registers are late as a group (more than 25 ps after the mean), and the
climb then reads each register's lateness after that shift.
Make made the lane's ECO again first; its databases came out the same,
and nothing after it was rebuilt.

The top's first session (166 s):

* data slice 1 of the list dispatcher: 49.9 ps late as a group, 2 of 6
  delay stages to remove (setup room 227.2 ps), and no buffer of the
  slice hung higher;
* six clock buffers of late port registers hung higher (the scan
  retiming leaves of tap 1 and three leaf buffers), 29.4 to 69.3 ps
  earlier;
* 6 delay stages added at five gates whose port registers were 27.9 to
  37.0 ps ahead (4 net of the 2 removed).

Its route session routed every signal net again (41,495 nets, 57
minutes) to no marker. On its extracted wires, in the ECO's own timing
(``reports/eco.txt``): setup +8.3 ps at SS, hold -14.3 ps at SS and
-26.3 ps at FF on 51 endpoints (115 before the session), 4 slew
violations (72 before), and clock pin slew up to 76.0 ps (80.7 before).
The session added 1,556 instances (5 of them port slew buffers), resized
142 and moved 29 by at most 0.81 um.

The hold session read 134 endpoints under the 10 ps threshold on the
extracted wires, added 174 delay cells in 4 rounds and left none under
it, and repaired the 4 slew violations with 54 cells added or resized.
Its 407 changed nets went, as on run T24, to a full route of every
signal net (41,272) in a session of its own.

The full route (61 minutes, 41,679 nets) left two markers after one
retry; the marker session routed the 56 nets within 2 um of them again
(15 minutes) to no marker. In that session's own timing (SDC read before
the SPEF): setup +10.9 ps at SS, hold -1.2 ps at SS and -3.4 ps at FF on
24 endpoints, 3 slew violations.

The touch stage, which times as sign-off does (SPEF read first), read
setup +19.7 ps at SS, hold +15.3 ps at SS and +8.5 ps at FF with no
endpoint under its 5 ps threshold, and 3 pins over the 320 ps slew
limit at SS: it swapped the drivers of two (``_1175_`` and ``_1327_`` of
column 3's tone stage, to INVx3 at the next faster threshold), and left
``wire7176/A`` at 325.7 ps, whose driver has no faster twin. Clock pin
slew on the extracted wires is up to 76.2 ps at SS.

The final stage (191 s) and the GDS followed by make. The ECO's
sessions ran in the Makefile's order in one make call, from the first
session to the GDS, with no step by hand.

5. Sign-off
===========

The top's sign-off run (`signoff run signoff/mdet.toml -D build=build
-D lane_views=final -j 6`, the Makefile's command for ``signoff-top``
without the lane's sign-off run again, whose run of T25 on the same lane
GDS stands) was started at commit 035104d, with the pending list empty,
and the project's scripts beside it.

The run ended SIGNOFF FAIL (runs/top_t26_signoff.txt): 28 checks pass,
slack among them (42 of 42 items: setup +19.2 ps and hold +7.7 ps, in
both modes at every corner), with the coverage, mutant, LVS, DRC, drop
(static) and routing checks, and 338.24 mW. Two checks fail:

* clocks: port skew 62.0 ps at SS against 55.6 ps on 10 of 1,367 port
  registers, the earliest ``u_llr_out/llr_valid_reg`` at 735.9 ps
  against a mean of 797.9 ps (at TT 44.6 ps, within the limit); clock
  slew at TT up to 73.3 ps against 60 ps on 7 of 7,113 clock pins,
  column 3's merge stage data registers (``data[47]`` the worst);
* electrical: ``wire7176/A`` at 325.7 ps of slew at SS against 320 ps in
  both modes, the pin that the touch stage had left.

The list dispatcher's registers, run T25's misses, are no longer among
the late ones. The project's scripts (``tests/signoff_scripts.sh``)
pass on run T26, flat timing among them.

6. Reading of the misses
========================

Read from the sign-off report and the flow's logs, not yet tried:

* The earliest port register, ``u_llr_out/llr_valid_reg``, hangs on no
  clock gate. The routed ECO adds delay stages only in front of a gate
  whose port registers are early as a group, so an early register below
  a tap is not balanced.
* The seven slow clock pins (``data[2]``, ``[42]``, ``[46]``, ``[47]``,
  ``[48]``, ``[50]`` and ``[60]`` of column 3's merge stage, 72.5 to
  73.3 ps at TT) are the registers of that stage's data slice 0 that the
  tree stage left on the leaf net ``clknet_4_2_0``, 51 to 54 um from its
  driver on run T25's tree stage database, which has the same placement. Their slew at SS on the placed estimate was under the
  50 ps at which the tree stage gives a pin a leaf buffer, so the far
  leaf groups of commit 161b391 did not reach them.
* ``wire7176/A`` is one pin over by 5.7 ps; a buffer halfway along its
  net, as the first ECO session gives port nets, needs a route of the
  changed nets.

The top's B0 round on this A0 top has not been made.
