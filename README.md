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
The top of run T27 (runs/top_t27.rst) is the top on the current RTL,
with the four-stage edge reset synchronizers of commit bb03e76 (section
4.2 of the integration notes). Its placement is run T25's, its tree
stage through detailed routing run T26's, and its routed ECO, final
stage and GDS were made at commit b9a350b, by make but for the first
route's one marker, which was routed again by hand (runs/top_t27.rst,
section 3.1). Its sign-off run at commit ae5090e gives SIGNOFF PASS at A0 (30 checks:
setup +19.3 ps, hold +3.1 ps, port skew 46.2 ps at SS, clock slew 51.8 ps
at TT, 338.53 mW), and the project's 9 scripts pass on it, flat timing
included.
The top's B0 round on this A0 top and release 1.0 are open, as listed
under Status.

## Targets and results

The targets of the specification are listed against the latest measured
figures, each with the run and commit that made it.
The lane's figures come from run L8, the first `make -j3 signoff` from a
clean checkout (runs/lane_l8.rst), whose full `signoff run` was repeated
at commit c81f700 on a GDS streamed without write times, with the locked
limits compared (SIGNOFF PASS); its B0 round, made again by the changed
B0 scripts of commit a783169 to the same database, passes the full `signoff run` at
1069.5 ps (SIGNOFF PASS).
The top's figures come from run T27 (runs/top_t27.rst): run T25's
placement, run T26's tree stage and detailed route, and the routed ECO,
final stage and GDS made at commit b9a350b, with the first route's one
marker routed again by hand (section 3.1 of the record); judged by the
`signoff run` of commit ae5090e (SIGNOFF PASS, runs/top_t27_signoff.txt). Figures that name run T24 were
made on the RTL before commit bb03e76.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Detector clock, A0 | 900 MHz at SS 0.63 V 100 C, 5% OCV, 32 ps | lane setup +4.1 ps, hold +8.6 ps (sign-off, L8, again on T23's lane); top setup +19.3 ps and recovery +34.2 ps at SS, hold +3.1 ps at FF, met in both modes at every corner (sign-off, T27) | L8 64843c4, T27 ae5090e |
| Detector clock, B0 | 935 MHz by ECO | lane: one round on run L8, 142 of 1,274 cells changed, SIGNOFF PASS at 1069.5 ps with setup +9.1 ps and hold +8.8 ps; top: no round on the current top yet; the last round, on run T24 (RTL before commit bb03e76), changed 73 of 40,571 instances and routed to no marker, and a partial sign-off run (`--only slack,electrical`) passed both at 1069.5 ps, setup +15.2 ps and hold +9.7 ps, SIGNOFF PARTIAL (runs/top_b0.rst) | L8 B0 199582e, T24 e4b8995 |
| Fabric clock | 400 MHz, asynchronous | met | T27 |
| Throughput, top | 15.8 candidates a cycle or more | 16.0 (testbench workload) | top bench, 5b71bd5 |
| Throughput, lane | 1.98 candidates a cycle or more | 2.0 | lane sign-off bench, L8 |
| Lane latency | 18 cycles or less, between port sampling edges | 17 | lane sign-off bench, L8 |
| Lane outline | near 1.6:1, 52% utilization, at most 24,600 um2 | 1.596, 52.0% at floorplan (`tests/check_outline.sh`), 24,546.9 um2 (sign-off goal) | L8 |
| SLVT share | 32% or less on every level | lane 1.0%, top 0.7% (final, `tests/slvt_share.sh`) | L8, T27 |
| SRAM power | 4 mW or more each (design review R7) | 4.187 mW or more each | L8 sign-off power report |
| Size | 381,436 cells and 48 SRAMs (specification, section 1.3) | lane 42,480; top 42,358; die 8 x 42,480 + 42,358 = 382,198, 48 SRAMs | L8, T20 |
| Local placement density | at most 70% | lane 67.1% placed (L5, L6); top 58.0% placed (T12) | L6, T12 |
| Routing | no overflow, no DRC | lane: overflow 0, no marker, sign-off's routing, DRC and LVS checks pass (L8); top: overflow 0, no marker after detailed routing and at the end of the routed ECO (one marker of the ECO's first route routed again by hand); sign-off's routing, DRC (no judged marker on 510 windows) and LVS checks pass (T27) | L8, T27 |
| Static IR drop | 3% (2% top, 1% lane) | lane 0.70% (VDD), 0.63% (VSS) (L8); top 1.23% (VDD) and 1.01% (VSS) with each lane at its own run's 38.55 mW, on the grid with M7 at 5 um, M8 at 5 um and M9 at 10 um (T27) | L8, T27 |
| Power, A0 | estimate | lane 38.6 mW (L8); top 338.5 mW with the eight lanes (T27) | L8, T27 |
| Memory clock lead | about 50 ps (design review R8) | 40.6 to 63.6 ps at the tree stage | L6, L7, L8 |
| Coverage | 90% of lines and branches | lane 100% and 100% (L8 sign-off); top 100% and 99.6% (5b71bd5), and sign-off's coverage check passes on T27 | L8, 5b71bd5, T27 |
| Mutants | sign-off's bars | lane 30 of 30 and 20 of 20 (L7); sign-off's mutant check passes on L8 and T27 (top: the survivors listed under Status) | L7, L8, T27 |
| Sign-off | SIGNOFF PASS at every level | lane SIGNOFF PASS (L8, and again on the lanes of T23 and T25) and B0 lane SIGNOFF PASS (L8's round, and again in T25); top SIGNOFF PASS at A0 on the current RTL (T27, 30 checks); top B0 not yet judged on the current RTL | L8, T25 bb03e76, T27 ae5090e |

![Top after routing, run T27](runs/pictures/mdet_routed_t27.png)

*The top of run T27 after its routed ECO and touch stage: the spine between the two rows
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
and a routed ECO at both levels, with a touch stage at the top; the lane
of runs L7 and L8, signed off (SIGNOFF PASS, runs/lane_l7.rst,
runs/lane_l8.rst, and again on the lanes of runs T23 and T25), and its
B0 round, signed off at 1069.5 ps (SIGNOFF PASS); the lane's hand-off
views; the hand-off target (`make handoff`); the B0 ECO scripts for both
levels, the top's B0 sign-off configuration and the round's budget
check, seen to stop on a planted lane and a planted top
(`tests/b0_over_budget.sh`, `--top`); the project's own sign-off
scripts, each seen to fail on a bad input; CI with coverage; `make
signoff`, whose verdict is each run's SIGNOFF line.

Closed in run T27 (runs/top_t27.rst): the top on the current RTL passes
sign-off at A0 (SIGNOFF PASS, 30 checks, commit ae5090e), and the
project's 9 scripts pass on it (flat timing: setup +19.3 ps, hold
+2.8 ps). The routed ECO of commit b9a350b mends run T26's three misses
where they arose: clock pins still over the slew threshold once their
driver is at its largest size get a leaf buffer (clock slew 51.8 ps at
TT against 60 ps); port registers on no clock gate more than 40 ps ahead
of the register mean on the first route's extracted wires get clock
delay stages in the hold session (port skew 46.2 ps at SS against
55.6 ps); and the hold session splits nets over the slew limit on the
extracted wires (no electrical item fails). Every ECO session of the
Makefile ran in run T27, so no ECO script or patch has been set aside
as unneeded.

The lane's RTL has not changed since its freeze at commit e5513f8. The
top's RTL, frozen at commit 5b71bd5, changed once after, at commit
bb03e76, for the edge reset synchronizers (integration notes, section
4.2). An RTL change needs a reason from a report, a review or a failing
test.

Open:
- The top's B0 round on run T27's A0 top has not been made. The last
  round (runs/top_b0.rst) was made on run T24, on the RTL before commit
  bb03e76: 73 of 40,571 instances changed, routed to no marker, and a
  partial sign-off run on `mdet_b0` (`--only slack,electrical`, commit
  2cf9c76) passed both (setup +15.2 ps, hold +9.7 ps at 1069.5 ps). The
  full B0 run has not been made.
- Release 1.0 has not been made: it needs one `make signoff` from a clean
  checkout beside the locked limits, with every run passing. That target
  builds both levels, both B0 rounds and four sign-off runs in series
  where they depend on each other, about seven hours on this machine by
  the stage times of runs L8 and T20.
- Run T27's first route kept one M3 spacing marker between `VSS` and a
  scan enable wire through its full reroute, and the region around it
  was routed again by hand with the hold marker session's script. From
  commit 50a77b6 the Makefile routes such a region in a session of its
  own (`ECO_PASS=markers`); that line has not yet run by make, and a
  make of the top at that commit makes the routed ECO again.
- The first ECO session hangs the clock buffers of late port registers
  higher on a saving read from the tree as it stands. In run T26 it moved
  the scan retiming registers of tap 1 from 46 to 66 ps late to about
  60 ps early, against an estimate of 69.3 ps. From commit b9a350b the
  hold session balances early port registers on no clock gate on the
  first route's extracted wires, so the error is mended afterwards, not
  at its source. That walk reads no case analysis, so it also staged 42
  beat and pass counter registers that sign-off does not count as port
  registers in functional mode (run T27).
- The tree stage gives clock pins a leaf buffer by their slew on placed
  wires (50 ps at SS). Registers far along a routed leaf net can exceed
  sign-off's 60 ps at TT, as seven did in run T26; from commit b9a350b
  the first ECO session gives such pins a leaf buffer on the routed
  database.
- The hold session's `repair_design` times nets by wire load models when
  SPEF is read (EST-0027): in run T24 it changed 49 cells for 1 real
  violation. From commit b9a350b, load pins over the limit on the
  extracted wires are split before it; it is kept as it stands.
- The touch stage's guard, its twin search and its slew and hold swaps
  are tested on planted inputs (`tests/touch_guard.sh`, and by hand a
  planted 250 ps slew limit on run T23's database); a hold miss that
  swaps can't mend stays open and is listed in its report
  (11_touch_left.rpt).
- No route of a few changed nets on the routed top has ended clean, so
  both route sessions of the ECO route every signal net again (about an
  hour each), and the top's ECO route needs up to about 43 GB of the
  machine's 47 GB.
- The top's clock reaches its registers about 800 ps after the pin at SS
  (796.5 ps in run T27's sign-off), through 421 delay stages and
  with 7,903 hold buffers at the hold stage (run T26); the trunk to the
  lane pins was not changed, and its depth remains the main cost.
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
  e4b8995), and the hold session's delay stages at early port registers
  repeat the first session's stage loop at clock gates (commit b9a350b);
  they are kept apart for the same reason, since a change to the ECO's
  shared procedures would make the routed top's ECO again. The release
  switch of the
  project's scripts is parsed alike in `tests/signoff_scripts.sh` and
  `tests/slvt_share.sh`.
- Global placement of the top took 25 routability rounds and 39 to 52
  minutes in runs T15 and T16 (13 minutes in run T19); the cause was not
  isolated.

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
