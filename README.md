# Felis-MDET

Felis-MDET is a list MIMO detector with decoder-driven re-detection for a 5G
handset modem, built in ASAP7.
It takes K-best candidate lists of four-layer tones up to 256-QAM, keeps them
in eight lane partitions (`mdet_lane`, six 256x128 SRAMs each), and returns
max-log LLRs to the LDPC decoder, first without and then with the decoder's
a-priori LLRs.
The top (`mdet`) deals tones to the lanes along a pipelined spine and holds an
AHB-Lite slave for pass control and counters.
Release A0 runs at 900 MHz; release B0 is to reach 935 MHz by timing ECO on
the routed A0 databases.
The top of run T24 passes sign-off at A0 (SIGNOFF PASS) on the RTL before
commit bb03e76, which lengthened the top's two edge reset synchronizers
from two stages to four (section 4.2 of the integration notes). Run T25
(runs/top_t25.rst) built both levels on the current RTL from an empty
build folder: the lane repeated run L8 and passes sign-off, and the top
stopped in its routed ECO, with the list dispatcher's data slice 1
registers 95 to 110 ps late on the routed tree. Run T26
(runs/top_t26.rst) makes the top again from its tree stage on, by make,
with the tree stage of commit 161b391 (a repeater for leaf buffers of a
gated subtree far from their net's driver) and the routed ECO of commit
d32aaed (a late gate group's delay stages are decided before single
registers are moved). Run T26 reached its GDS by one make call, and
its sign-off run (commit 035104d) gave SIGNOFF FAIL: 28 checks pass,
slack among them (setup +19.2 ps, hold +7.7 ps), and two fail, clocks
(port skew 62.0 ps at SS against 55.6 ps on 10 port registers, led by
the LLR output's valid register; clock slew 73.3 ps at TT against 60 ps
on 7 registers of column 3's merge stage) and electrical (one wire
buffer input at 325.7 ps of slew against 320 ps). Those misses stand in
the pending list. The top is not signed off on the current RTL; its B0
round on a new A0 top and release 1.0 are open, as listed under Status.

## Targets and results

The targets of the specification are listed against the latest measured
figures, each with the run and commit that made it.
The lane's figures come from run L8, the first `make -j3 signoff` from a
clean checkout (runs/lane_l8.rst), whose full `signoff run` was repeated
at commit c81f700 on a GDS streamed without write times, with the locked
limits compared (SIGNOFF PASS); its B0 round, made again by the changed
B0 scripts of commit a783169 to the same database, passes the full `signoff run` at
1069.5 ps (SIGNOFF PASS).
The top's figures come from run T24 (runs/top_t24.rst): run T23's
lane and detailed route (rebuilt from an empty build folder at commit
6868e4f), its routed ECO made again by make from commit 911986d on,
with the port nets over the slew limit split, the hold session's nets
sent straight to a full route, the full route's last marker routed again
with its region by the session of commit e6aec5c (run by hand, as the
Makefile now runs it), and the new touch stage; judged by the full
`signoff run` with `--record` at commit ee817cc: SIGNOFF PASS, with 29
checks passing. Run T23 (runs/top_t23.rst) had failed on one hold
endpoint and two slew pins.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Detector clock, A0 | 900 MHz at SS 0.63 V 100 C, 5% OCV, 32 ps | lane setup +4.1 ps, hold +8.6 ps (sign-off, L8, again on T23's lane); top setup +32.1 ps and recovery +19.9 ps at SS, hold +5.1 ps, met in both modes at every corner (sign-off, T24) | L8 64843c4, T24 ee817cc |
| Detector clock, B0 | 935 MHz by ECO | lane: one round on run L8, 142 of 1,274 cells changed, SIGNOFF PASS at 1069.5 ps with setup +9.1 ps and hold +8.8 ps; top: a trial round on run T18 (92 of 41,604 instances changed, setup -52.5 ps in the flow on scan inputs that run T19 retimes), and a round on run T19 (95 of 40,190 changed, -6.4 ps at SS before it; its route began a full reroute that had not ended), neither judged at the top; the first session of a round on run T20 changed 116 of 42,366 instances (setup -13.1 ps before it), not routed; on run T24, the first A0 top that passes, a round changed 73 of 40,571 instances and routed to no marker: setup -9.4 ps before it and +18.3 ps after it at SS at 1069.5 ps, hold +0.8 ps at FF and -0.3 ps at SS on 1 endpoint in the flow; a partial sign-off run (`--only slack,electrical`) passes both at 1069.5 ps, setup +15.2 ps and hold +9.7 ps, SIGNOFF PARTIAL (runs/top_b0.rst) | L8 B0 199582e, T18 a783169, T19 d75811c, T20 ad4fe70, T24 e4b8995 |
| Fabric clock | 400 MHz, asynchronous | met | T24 |
| Throughput, top | 15.8 candidates a cycle or more | 16.0 (testbench workload) | top bench, 5b71bd5 |
| Throughput, lane | 1.98 candidates a cycle or more | 2.0 | lane sign-off bench, L8 |
| Lane latency | 18 cycles or less, between port sampling edges | 17 | lane sign-off bench, L8 |
| Lane outline | near 1.6:1, 52% utilization, at most 24,600 um2 | 1.596, 52.0% at floorplan (`tests/check_outline.sh`), 24,546.9 um2 (sign-off goal) | L8 |
| SLVT share | 32% or less on every level | lane 1.0%, top 0.7% (final, `tests/slvt_share.sh`) | L8, T24 |
| SRAM power | 4 mW or more each (design review R7) | 4.187 mW or more each | L8 sign-off power report |
| Size | 381,436 cells and 48 SRAMs (specification, section 1.3) | lane 42,480; top 42,358; die 8 x 42,480 + 42,358 = 382,198, 48 SRAMs | L8, T20 |
| Local placement density | at most 70% | lane 67.1% placed (L5, L6); top 58.0% placed (T12) | L6, T12 |
| Routing | no overflow, no DRC | lane: overflow 0, no marker, sign-off's routing, DRC and LVS checks pass (L8); top: overflow 0, no marker after detailed routing and at the end of the routed ECO; sign-off's routing, DRC (no judged marker on 510 windows) and LVS checks pass (T24; T19 also on 510 others drawn with `--seed 2`) | L8, T19, T24 |
| Static IR drop | 3% (2% top, 1% lane) | lane 0.70% (VDD), 0.63% (VSS) (L8); top 1.23% (VDD) and 1.01% (VSS) with each lane at its own run's 38.55 mW, on the grid with M7 at 5 um, M8 at 5 um and M9 at 10 um (T24, as T20; 4.22% and 6.60% on run T19's grid) | L8, T24 |
| Power, A0 | estimate | lane 38.6 mW (L8); top 338.2 mW with the eight lanes (T24) | L8, T24 |
| Memory clock lead | about 50 ps (design review R8) | 40.6 to 63.6 ps at the tree stage | L6, L7, L8 |
| Coverage | 90% of lines and branches | lane 100% and 100% (L8 sign-off); top 100% and 99.6% (5b71bd5), and sign-off's coverage check passes on T20, T23 and T24 | L8, 5b71bd5, T20, T23, T24 |
| Mutants | sign-off's bars | lane 30 of 30 and 20 of 20 (L7); sign-off's mutant check passes on L8, T19, T20, T23 and T24 (top: the two survivors of earlier draws) | L7, L8, T19, T20, T23, T24 |
| Sign-off | SIGNOFF PASS at every level | lane SIGNOFF PASS (L8, and again on the lanes of T23 and T25) and B0 lane SIGNOFF PASS (L8's round, and again in T25); top SIGNOFF PASS at A0 (T24, 29 checks) on the RTL before commit bb03e76; the top on the current RTL: SIGNOFF FAIL (T26, 28 checks pass; clocks and electrical fail, listed as pending); top B0 not yet judged on the current RTL | L8, T24 ee817cc, T25 bb03e76, T26 035104d |

![Top after routing, run T24](runs/pictures/mdet_routed_t24.png)

*The top of run T24 after its routed ECO and touch stage: the spine between the two rows
of four lanes (dark), its wires mostly on M4 (red), the edge columns with
the stream inputs (west) and outputs (east), and the test and AHB-Lite
pins in the south channels (M3, green).*

## Status

Closed: the specification, with the planned size now the design's 381,436
cells (section 1.3, tables by unit and cell class from
`tests/cell_classes.py`), the interface, the design review table and the
integration notes (`doc/integration.rst`); the RTL of both levels at
`LIST_LEN` 16; the bit-exact reference model; both testbenches, which pass
under sign-off's bench, coverage and mutant checks; the constraints, with
`RELEASE` for B0's period; the flow from RTL to GDS with a stage a script
and a routed ECO at both levels, with a touch stage at the top; the lane of runs L7 and L8, signed off
(SIGNOFF PASS, runs/lane_l7.rst, runs/lane_l8.rst), and its B0 round,
signed off at 1069.5 ps (SIGNOFF PASS); the lane's hand-off views; the
hand-off target (`make handoff`); the B0 ECO scripts for both levels, the
top's B0 sign-off configuration and the round's budget check, seen to
stop on a planted lane and a planted top (`tests/b0_over_budget.sh`,
`--top`); the project's own sign-off scripts, each seen to fail on a bad
input; CI with coverage; `make signoff`, whose verdict is each run's
SIGNOFF line.

Closed in run T19 against run T18 (runs/top_t19.rst): the V6 spacing of
the top grid's M2 to M7 via stacks (no marker on the 510 windows judged);
the setup miss of scan inputs into the lanes, now retimed at the top at
both ends of each lane chain (setup +35.1 ps at SS); the unbuffered
`test_mode` net (no electrical item on it); the levels check, which finds
the lane's own run on its GDS once the build folder is named inside the
checkout and the GDS is streamed without write times; the top's row in
runs/signoff.csv (`--record`).
Clock slew at the retiming registers, which now have leaf buffers, fell
from 163.5 ps on 80 pins to 60.6 ps on 3 in run T19.

RTL freeze is declared for both levels at commit 5b71bd5 (runs/top_t15.rst,
section 4).
The lane's RTL has not changed since its freeze at commit e5513f8.
The misses that the runs show are matters of the flow.
From here an RTL change needs a reason from a report, a review or a
failing test.

Closed in run T20 against run T19 (runs/top_t20.rst): the static drop,
1.23% on VDD and 1.01% on VSS against the top's 2% with each lane at its
own run's power, on a grid with M7 at 5 um, M8 at 5 um and M9 at 10 um;
the equivalence and RTL checks; the removal of `rst_n`; clock slew
(40.1 ps); the cause of the flow's optimistic hold at the ports, which
was that every stage read the SDC before its parasitics, so that the
port budgets counted from a register picked on clock arrivals without
wires (896.4 ps against a mean of 790.1 ps at SS in run T20). The routed
ECO, its hold session and the B0 round now read the SPEF first, as
sign-off does.

Run T21 (runs/top_t21.rst) took run T20's placement through the tree
with wired port budgets (commit 87e4dc2: setup +30.1 ps after the tree,
+37.3 ps at the hold stage with 8,131 hold buffers, +17.0 ps after
detailed routing with no marker) and through the ECO's first two
sessions at commit 169b624, which found 1,359 port registers, hung 14
late port registers' clock buffers higher in their subtrees and routed
41,229 nets to no marker: setup +30.5 ps, hold -36.5 ps at SS and
-33.1 ps at FF on 17 endpoints, the port registers within 43.8 ps of
their mean at SS (sign-off allows 55.6 ps).
Its hold session (commit 97f2552) added 67 delay cells, and its route in
the same session, after one stop on a pin without access point, left
1,138 markers, as did the full route that followed; the stage failed,
and run T21 has no final stage and no sign-off run.
Its marker report was lost with the build folder, when the machine was
replaced, before it was read.
From the commit after 97f2552 the hold session saves its database with
every signal net but the clock nets to route, and the route session, in
a process of its own, routes it, as it routes the first session's.

Closed in run T24 against run T23 (runs/top_t24.rst): the top passes
sign-off at A0 (SIGNOFF PASS, 29 checks, at commit ee817cc), and the
project's 9 scripts pass, flat timing included (setup +19.9 ps, hold
+5.1 ps). The fixes, each at its cause:
- The two slew pins were list stream port nets, routed from the west
  edge to a first buffer about 100 um south, that every ECO session
  leaves as routed (they were over the limit from the first route on,
  not moved there by the full route, as run T23's record had said). The
  first ECO session now puts a buffer halfway along each port net with
  a pin over the limit on the routed wires (`split_slew_nets`).
- The last hold miss after the full route (-0.124 ps at FF in run T23)
  and the misses like it are mended by a touch stage
  (`flow/eco_touch.tcl`) that adds no cell and moves no wire: cells are
  swapped to their twins at the next slower threshold for hold, and
  drivers to the next faster for slew, where the twin has the same size,
  pins and routing obstructions. In run T24 it swapped two cells (hold
  at FF +1.8 to +5.1 ps in the flow, the last slew pin mended).
- No route of a few changed nets on the routed top has ended clean (the
  router stops on scan enable pins without access point or holds
  markers against untouched wires), so the hold session's nets go to a
  full route at once, and a marker that the full route keeps goes to a
  session that routes the region around it again
  (``ECO_PASS=hold_markers``; in run T24, 49 nets to no marker).

Open:
- Run T25's top (runs/top_t25.rst) stopped in its routed ECO: its
  first session hung clock buffers of late port registers on a clock
  gate's output (hold -105.7 ps at SS at the list stream ports), and
  commit 8d6f097 stops that climb below a clock gate and lets a net take
  at most two hung buffers. The climb still reads each saving without
  the load that it adds to the higher net; it is bounded, not mended.
  The cause of the late registers lay in the tree stage: registers of
  the list dispatcher's data slice 1 that the floorplan fixes next to
  the west edge column hung, through leaf buffers, on leaf nets driven
  40 to 80 um away (runs/top_t25.rst, section 6).
- Run T26 (runs/top_t26.rst): from commit 161b391 the tree stage gives
  leaf buffers of a gated subtree that stand more than 30 um from their
  net's driver a shared repeater on the lowest net of their chains (the
  slice's five far leaf buffers on the placed estimate: 646.1 ps before,
  600.4 ps with it, against a subtree mean of 592.3 ps). On run T26's
  routed tree those registers read 47.8 to 53.3 ps late, with the rest
  of the slice at 45.6 to 58.2 ps (95 to 110 against 40 to 50 in run
  T25). From commit d32aaed the routed ECO decides the delay stages to
  take from a gate whose port registers are late as a group before it
  moves single clock buffers, so that it no longer hangs a slice's leaf
  buffers higher and then pulls the whole slice in (run T26's first ECO
  session at commit 161b391 did both and was stopped). Run T26's ECO
  then ran by make from its first session to the GDS (touch stage:
  setup +19.7 ps, hold +8.5 ps at FF). Its sign-off run fails on:
  port skew at SS (62.0 ps against 55.6 ps; the earliest port register,
  `u_llr_out/llr_valid_reg`, hangs on no clock gate, and the ECO
  balances early port registers only below a gate); clock slew at TT
  (73.3 ps against 60 ps on seven column 3 merge stage registers, on a
  leaf net 51 to 54 um from its driver, whose placed slew was under the
  tree stage's 50 ps leaf threshold); and one wire buffer input at
  325.7 ps of slew at SS, which the touch stage cannot swap. The
  project's scripts pass on run T26. These readings are not yet tried
  (runs/top_t26.rst, section 6).
  Run T26's layout ran every session of the routed ECO in the Makefile
  (the marker session and the touch stage among them), so no ECO script
  or patch has been set aside as unneeded.
- The top's RTL changed at commit bb03e76: after an `rst_n` pulse with no
  rising `clk` edge inside it, the stream ports reopened at the second
  edge, while the registers behind them were first reset at the third
  (bench run `rst_short` failed with ready high and an LLR beat after the
  pulse). The edge synchronizers now count four edges, and the run
  passes. Run T24's sign-off, its B0 round and the top figures
  below that name T24 were made on the RTL before that commit; run T25
  is the top built from the current RTL.
- The top's B0 round on the passing A0 top (runs/top_b0.rst) changed
  73 of 40,571 instances and routed to no marker through the round's
  new full route session (commit e4b8995, run by hand in the Makefile's
  order): setup +18.3 ps at SS at 1069.5 ps and hold -0.3 ps at SS on 1
  list stream endpoint in the flow. A partial sign-off run on `mdet_b0`
  (`--only slack,electrical`, commit 2cf9c76) passes both (setup
  +15.2 ps, hold +9.7 ps); the full B0 run has not been made. Release
  1.0 has not been made.
- Run T24's routed ECO was not made by one make run from end to end:
  its full route failed on one marker with the code of that time, the
  marker session of commit e6aec5c ran by hand on the kept database,
  and the ECO stage's stamp was renewed by make (section 4 of its
  record). A make run from a clean checkout at the current commit has
  not been made for the top.
- The hold session's `repair_design` times nets by wire load models
  when SPEF is read (EST-0027): in run T24 it changed 49 cells for 1
  real violation. It is kept as it stands; the touch stage does not use
  it.
- The touch stage's guard, its twin search and its slew and hold swaps
  are tested on planted inputs (`tests/touch_guard.sh`, and by hand a
  planted 250 ps slew limit on run T23's database); a hold miss that
  swaps can't mend stays open and is listed in its report
  (11_touch_left.rpt).
- Run T20's stages before routing read the SDC before their parasitics
  and gave every input 35 ps of hold margin for it, and its routed ECO
  then added 4,096 hold buffers. From commit 87e4dc2 every stage after
  the tree reads the SDC once without port references, estimates the
  clock wires and reads it again, and the margin is gone; on run T20's
  tree the hold stage then read setup +37.3 ps and added 8,131 hold
  buffers (6,142 in run T20); runs T21 to T23 use it, and run T23
  reached sign-off with it.
- The hold session's new route (a session of its own) was tried on the
  lane (runs/top_t21.rst, section 5), with the hold threshold raised to
  20 ps in a scratch copy so that 963 endpoints got 981 delay cells: it
  routed 43,824 nets to no marker, with no retry, and hold at FF rose
  from +11.8 ps to +16.3 ps (setup -5.3 to -0.1 ps at SS, in the flow).
- Run T22, the top rebuilt from a clean build folder, repeated run T21
  through the tree and the hold stage; its hold session added 56 slew
  cells and 66 delay cells, and their route, every signal net again in
  the route session, ended with no marker and read setup +28.3 ps, hold
  -2.6 ps at SS on 2 endpoints and 3 slew violations in the flow. Its
  final stage was cut by the end of a session, and the machine was
  replaced before the next, so run T22 has no sign-off run.
- Run T23 (runs/top_t23.rst), the lane and the top rebuilt from an
  empty build folder at commit 6868e4f: the lane repeated run L8 and
  passes sign-off again (SIGNOFF PASS at 6868e4f: setup +4.1 ps, hold
  +8.6 ps, 38.553 mW); the top repeated run T21's stage figures through
  detailed routing and run T22's routed ECO (setup +30.6 ps, hold
  -36.8 ps at SS on 17 endpoints). Its hold session now has a 10 ps
  threshold, six rounds of delay cells and a report of the endpoints
  left under the threshold (three rounds left three scan input
  retiming registers under it, one at -4.9 ps); with six it gave 158
  endpoints 190 delay cells and left none. Its route of the 457 changed
  nets was stopped after its first iteration (3,965 markers), since the
  same route had stalled on the lane, and the full route was left to a
  session of its own, as the route session does after a stall. That
  route ended with no marker and read, in the flow, setup +28.8 ps at
  SS, hold -1.5 ps at SS and -0.1 ps at FF on 3 endpoints
  (`list_data[254]` and `list_data[214]` into the list dispatcher, and
  one register path into the LLR output) and 2 slew violations (wire
  buffer inputs at 353.2 and 327.5 ps against 320 ps): the full route
  moves the list stream's port paths by more than the 10 ps threshold,
  as it did in run T22. A route that keeps the unchanged nets' wires
  (the route of changed nets, once it converges, or a full route that
  keeps the port nets) has not been tried on the top.
  From commit 6868e4f the hold session's route routes the changed nets
  only, and a stop or markers left after one retry hand a full route to
  a fifth session (``ECO_PASS=hold_full``), which ended clean on the
  lane; no route of the changed nets has yet ended clean.
- Run T20's ECO route needs 42.9 GB in the router's first stubborn-tiles
  pass; with the input margin in the ECO it passed the machine's 47 GB
  twice.
- B0: the lane's round passes; the top's rounds on runs T18, T19 and T20
  are in runs/top_b0.rst, none routed to the end or judged; run T24 is
  the first A0 top that passes, and a routed round on it is in
  runs/top_b0.rst, not yet judged.
- The top's clock reaches its registers 769.3 ps after the pin at SS on
  average in run T20 (802.0 ps in run T19), through 415 delay stages
  (433) and with 6,142 hold buffers at the hold stage (7,574); the trunk
  to the lane pins itself was not changed, and its depth remains the main
  cost.
- Release 1.0 has not been made: it needs one `make signoff` from a clean
  checkout beside the locked limits, with every run passing.
- `ahb_readyout` is low while `hresetn` is asserted, so that no transfer is
  accepted in reset, where AHB-Lite has a slave drive it high in reset.
  Masters drive IDLE in reset, so no transfer is affected.
- A pass end is reported because no START is decided in the 16 clk cycles
  after it, which holds for `hclk` periods up to 6 ns; it is a timing margin
  and not a handshake.
- The top testbench's check that ready is low exactly in paced cycles was
  written together with the dispatcher change that it checks.
- Mutants that survive a draw and change no port value under legal
  stimulus: at the top, a tone-stage clock-gate enable stuck at 1, a
  lane tracker-done reset lost, and (in the draw at commit bb03e76) the
  east edge reset synchronizer's first stage stuck at 1, which opens the
  east output gates at the third `clk` edge after release instead of the
  fourth; by reasoning, not by proof, the registers behind those gates are
  reset at that edge already, so no port value differs in a cycle-based
  simulation, and only the real gate's margin against a glitch is lost; at the lane, in other draws, a
  tracker-bank clock enable stuck at 1, a lost reset of the pair valid and
  a configuration register loaded outside `cfg_start`.
- The routed ECO's three sessions repeat some steps of each other (locking
  and legalizing the changed cells, extraction and the timing summary,
  found by the library's duplicates check), the ECO's renaming of
  instances named like nets repeats the final stage's, and the ECO's clock
  latency and register walk repeat those of the clock stage; they are kept
  apart, since each was tested as it stands. The touch stage's slew
  and hold swaps share their swap-and-undo steps (found by the same
  check at commit 8cabbe5), and the route of a marker's region is
  written in both the A0 ECO's and the B0 round's route sessions (commit
  e4b8995); they are kept apart for the same reason, since a change to
  the ECO's shared procedures would make the routed top's ECO again. The release switch of the
  project's scripts is parsed alike in `tests/signoff_scripts.sh` and
  `tests/slvt_share.sh`.
- Global placement of the top took 25 routability rounds and 39 to 52
  minutes in runs T15 and T16 (13 minutes in run T19); the cause was not
  isolated.
- A release `make signoff` builds both levels, both B0 rounds and four
  sign-off runs in series where they depend on each other, about seven
  hours on this machine by the stage times of runs L8 and T20; it has
  not been run at a commit whose top passes.

## Tools

The project needs these installed tools: `signoff` (the sign-off command;
only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, KLayout with its Python module, GNU
make, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME` (`/opt/orfs/flow`).

## Use

The test command, which CI runs:

    make ci

It runs the model's unit tests, sign-off's lock, design, bench, coverage and
mutants checks at both levels, the lane bench at list lengths 12, 16 and 20
and the top bench at 20,
the lane through global placement with its floorplan and scan checks, and
sign-off's early run at both levels.

The whole sign-off, from a clean checkout:

    make signoff

It builds both levels to GDS (`make lane-handoff top-handoff`), the lane's
B0 round (`make lane-b0`) and the top's (`make top-b0`), runs `signoff
run` on the lane, on the B0 lane, on the top and on the B0 top (`make
signoff-lane`, `signoff-lane-b0`, `signoff-top` and `signoff-top-b0`, each
as soon as its inputs are built, with `SIGNOFF_JOBS` jobs, 6 unless set),
and the project's own scripts (`make signoff-scripts`,
`tests/signoff_scripts.sh`: scan shift through every chain, a four-state
reset simulation, flat timing of the assembled hierarchy, the lane's
outline and starting utilization, SLVT share and SRAM power).
Every detailed route and every `signoff run` that make starts takes one
lock (`build/.heavy.lock`), so that make -j never runs two side by side:
the top's router needs up to about 43 GB of the machine's 47 GB in its
first stubborn-tiles pass, and run T23's detailed route was killed for
memory while the lane's sign-off ran beside it.
Each run's log and verdict lie in `build/signoff/`; the target passes only
if every run's last line says SIGNOFF PASS and the scripts pass, since
`signoff run` exits 0 on SIGNOFF OPEN.
The top's run waits for the lane's, which its levels check reads.
Sign-off keeps the digests only of files below the project's root, so the
build folder must be named inside the checkout (`build`, which may be a
link to a folder elsewhere); the sign-off targets stop on an absolute
`BUILD`.
`RECORD=1` writes each run's figures to runs/signoff.csv, and
`RELEASE_BARS=1` judges each run by sign-off's release bars
(`signoff run --release`), under which an open item fails.
The project's scripts run once a release: `make signoff-scripts` on A0 and
`make signoff-scripts-b0` (`tests/signoff_scripts.sh --release B0`) on the
B0 databases of both levels.
`tests/signoff_scripts.sh --bad-inputs` shows each of those scripts failing
on a planted fault, and `tests/b0_over_budget.sh` (`--top` for the top)
starts a B0 round from a database with 4% of its cells changed, which must
stop on the round's budget.
`tests/touch_guard.sh` plants changes on a routed database (a cell moved,
added or given another master, a pin taken off its net) and shows that
the touch stage's guard finds each, and that a twin of another size is
refused.
Each level's static drop split (2% top, 1% lane) is judged by sign-off's
own drop check against the locked limits, so no project script repeats it.

`make handoff` builds what it lacks and writes, for each level and
release, the GDS, LEF, Liberty at SS, TT and FF (each from an SDC
without a driving cell, a corner a session), the netlist, SPEF for each
corner and the SDC of each mode into `build/handoff/RELEASE/`; the
integration notes (`doc/integration.rst`) describe them.

Other targets: `make lane` (through hold repair) and `make top` (through
placement), with a checkpoint a stage under `build/`, each of which can
also be made by its path (`make build/mdet/10_global_route.odb`);
`make lane-handoff` and `make top-handoff` (to GDS);
`make lane-final-views` and `make lane-b0-views`; `make check-lane` and
`make check-top`; `make lane-picture`, `make top-picture`,
`make top-routed-picture` and `make lane-congestion-picture`;
`make power-sources`, which writes the top's sign-off supply points.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | RTL, one module a file |
| `tb/` | testbenches of the lane and the top |
| `model/` | bit-exact reference model and vector generator |
| `tests/` | project checks, generated vectors in `tests/cases/` |
| `constraints/` | SDC by level, modes selected by `MODE` |
| `flow/` | synthesis and implementation scripts, settings by level |
| `designs/`, `signoff/` | sign-off configurations and locked limits |
| `runs/` | table of runs, run records, pictures, sign-off figures that `signoff run --record` writes (`signoff.csv`) |
