.. ============================================================================
.. top_t11.rst
.. Run T11: the top's first final database and sign-off
.. ============================================================================

=====================================
Run T11: top final and sign-off
=====================================

1. What was run
===============

Run T11 (settings of commit e8cca9e, runs/top_t10.rst) was taken from its
routed database, after one pass of detailed routing with 38,287 markers,
through the final stage and the GDS, and then judged by the full sign-off
run and the project's own scripts.
Its lanes are those of run L4, the signed-off lane, by their GDS, final
views, netlist and SPEF, while the top was placed and balanced against
the views of run L5, whose pins and outline are the same.
The final stage and the GDS ran with the scripts of commit 6598c0f, and
sign-off with that commit's configuration, to which the two entries of
section 3 were added afterwards.

The final stage passed its own checks (no antenna violation, legal fill)
and reads setup -132.6 ps and hold -15.1 ps, as after routing.
The GDS holds 159 cells, among them the lane's.

2. Sign-off
===========

The full run took 4 hours with three jobs, beside other runs, most of it in
DRC, and ended with SIGNOFF FAIL.
Its checks came out as listed below.

=============== ========== ==================================================
Check           Verdict    What failed, or the note
=============== ========== ==================================================
size            PASS       cells inside the lanes are not counted
design          PASS
structure       FAIL       13 unread ``ahb_wdata`` bits, now listed (section 3)
placement       PASS
crossings       FAIL       73 crossings without an entry, now listed (section 3)
grid            PASS
equiv           PASS
macros          FAIL       the lane's obstructions differ between the LEF the
                           top was placed with and the final LEF (section 4)
coverage        PASS
bench           PASS
lvs             FAIL       1,826 shorts, from the routing markers
power           PASS       the lanes count by their Liberty only, an estimate
gatesim         PASS
parasitics      PASS
electrical      FAIL       850 pins over 320 ps of slew at SS, up to 14.6 ns on
                           nets that the markers short or leave open
corners         PASS
slack           FAIL       setup -100.5 ps at SS on ``apri_valid``, 32
                           endpoints; hold -15.1 ps at FF into scan inputs, 200
                           endpoints
ir              PASS       ideal supplies at the 147 feed points
routing         FAIL       3 of 43 rules pass, 35,554 violations
exceptions      PASS
clocks          FAIL       skew at the top's scan output registers 76 ps at SS
                           against 55.6 ps; 55 clock pins over 60 ps of slew
                           at TT
constrained     PASS
sdc             PASS
rtl             PASS
mutants         PASS
drc             FAIL       22 of 25 rules, on 493 of the die's 2,465 windows,
                           mostly bends and spacing on M4 to M6 at the
                           spine's centre (x 422 to 424 um), where the
                           routing markers are densest
levels          FAIL       no sign-off run of the lane stood in this run's
                           folder (run L4's lane passed in its own)
goals           PASS
record          ERROR      no row for the top in ``runs/signoff.csv``, which
                           a full run with ``--record`` writes
=============== ========== ==================================================

3. Entries added
================

The structure check found ``ahb_wdata`` bits 15 to 12 and 31 to 23 unread.
No register field of the map holds them, so they are listed as unread
inputs with that reason.
The crossings check found the top's 73 crossings between ``hclk`` and
``clk`` without an entry.
The request, acknowledge and status levels enter two-stage synchronizers,
and the shadow, result, select and snapshot registers are held across a
handshake and loaded under its synchronized request or acknowledge, so
they are listed as synchronizers and as qualified data.
Run again on the same database with the two entries, each check passes
(structure 7 of 7, crossings 4 of 4).

4. Findings
===========

The lane's abstract LEF ended each obstruction at the last row with cells,
at 123.683 um in the placed lane and 123.944 um in the filled one, so the
top's lane master and the final LEF differed in 12 obstructions.
The abstract now widens every obstruction to the outline, and the placed
and final LEFs of run L4's lane written that way are identical.
Tops placed from then on carry the final obstructions.

The top's GDS stream read the lane's LEF from the folder of its clocked
views, which nothing built before the GDS in a clean build.
The GDS now depends on it.

The scan output retiming registers of the top stand in the edge columns,
where their clock came 76 ps later than the mean of the port registers.
Sign-off allows 5% of the period.

5. Own scripts
==============

The project's scripts ran on the final top and the lane of run L4.

============== ======= =====================================================
Script         Verdict Figures
============== ======= =====================================================
scan_shift     PASS    lane 4 chains, 4,435 flops; top 36 chains, 42,561
                       flops, 2,427 shift cycles
fourstate      PASS    lane and top, no control output unknown after reset
flat_timing    FAIL    setup -97.5 ps, hold -18.0 ps, on the routing with
                       markers; port registers spread by up to 193.8 ps
                       across the levels
check_outline  PASS    aspect 1.596, utilization 0.520
slvt_share     PASS    lane 1.2%, top 1.0%
sram_power     PASS    4.190 mW or more each
============== ======= =====================================================

6. Not done
===========

The routing markers were not cleared, so the shorts, slews and flat timing
above say more about the unfinished wires than about the design.
The macros check was not run again with a top placed from the widened LEF.
