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

![Lane at global route, run L7](runs/pictures/mdet_lane_congestion_l7.png)

*The lane at global route (run L7, whose stages up to routing are run L6's):
six list SRAMs along the pin edge at the bottom, each with its own channel,
the logic strip along the far edge, the band over the macro row with its two
pairs of M6 supply straps, and the gcells that overflowed before the repair
on the routed wires in red.*

## Targets and results

The targets of the specification are listed against the latest measured
figures.
The figures come from the first `make -j3 signoff` from a clean checkout
(runs/lane_l8.rst and runs/top_t17.rst), started at commit 4bfbbbd and
restarted at later commits up to 544ba8f, with make keeping each stage
whose inputs had not changed.
Its lane, run L8, repeats run L7 to the last digit and passes the full
`signoff run` (SIGNOFF PASS); its B0 round passes the full `signoff run`
at 1069.5 ps (SIGNOFF PASS).
Its top, run T18, was routed to no marker, repaired by the top's routed
ECO and routed again to no marker, taken to GDS and judged by `signoff
run` (SIGNOFF OPEN: 23 checks pass; DRC, slack, clocks, electrical,
levels and record are open, each in `signoff/pending`).
The last stage that a figure comes from is named in its row.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Detector clock, A0 | 900 MHz at SS 0.63 V 100 C, 5% OCV, 32 ps | lane setup +4.1 ps, hold +8.6 ps (sign-off, L8); top setup -46.2 ps at SS only on `scan_in[16]` into lane 4's scan input, timed at the functional period through the lane's view, and hold -3.2 ps at FF on one shift path (sign-off, T18, routed, after its ECO) | L8 64843c4, T18 544ba8f |
| Detector clock, B0 | 935 MHz by ECO | lane: one round on run L8, 142 of 1,274 cells changed, SIGNOFF PASS at 1069.5 ps with setup +9.1 ps and hold +8.8 ps; the top has no B0 round | L8 B0, 199582e |
| Fabric clock | 400 MHz, asynchronous | met at placement | T10 |
| Throughput, top | 15.8 candidates a cycle or more | 16.0 (testbench workload) | top bench, 5b71bd5 |
| Throughput, lane | 1.98 candidates a cycle or more | 2.0 | lane sign-off bench, L8 |
| Lane latency | 18 cycles or less, between port sampling edges | 17 | lane sign-off bench, L8 |
| Lane outline | near 1.6:1, 52% utilization | 1.596, 52.0% at floorplan (`tests/check_outline.sh`) | L8 |
| SLVT share | 32% or less on every level | lane 1.0%, top 0.8% (final, `tests/slvt_share.sh`) | L8, T18 |
| SRAM power | 4 mW or more each (design review R7) | 4.187 mW or more each | L8 sign-off power report |
| Size | about 227,000 cells, 48 SRAMs | lane 42,480 (after its ECO); 8 x 42,480 + 41,596 (top after its ECO) = 381,436, 48 SRAMs | L8, T18 |
| Local placement density | at most 70% | lane 67.1% placed (L5, L6); top 58.0% placed (T12) | L6, T12 |
| Routing | no overflow, no DRC | lane: overflow 0, no marker, sign-off's routing, DRC and LVS checks pass (L8); top: overflow 0, no marker after 39 passes, and again after the ECO's full route (39 passes), sign-off's routing and LVS checks pass (T18); top DRC: one judged rule fails, V6 spacing in the power grid's via arrays (76,363 markers, T18) | L8, T18 |
| Static IR drop | 3% (2% top, 1% lane) | lane 0.70% (VDD), 0.63% (VSS) (L8); top passes sign-off's check at 2% with the lanes by their Liberty power only, an estimate (T18) | L8, T18 |
| Memory clock lead | about 50 ps (design review R8) | 40.6 to 63.6 ps at the tree stage | L6, L7, L8 |
| Coverage | 90% of lines and branches | lane 100% and 100% (L8 sign-off); top 100% and 99.6% (5b71bd5), and sign-off's coverage check passes on T18 | L8, 5b71bd5, T18 |
| Mutants | sign-off's bars | lane 30 of 30 and 20 of 20 (L7); sign-off's mutant check passes on L8 and on T18 (top: 28 of 30, the two survivors of earlier draws) | L7, L8, T18 |
| Sign-off | SIGNOFF PASS at every level | lane SIGNOFF PASS (L8, 28 checks) and B0 lane SIGNOFF PASS (29 checks); top SIGNOFF OPEN (T18, 23 checks pass; DRC, slack, clocks, electrical, levels and record open in `signoff/pending`) | L8, T18 544ba8f |

## Status

Closed: the specification, the interface and the design review table,
including the four cases of a second reading that held (R9 to R12) and the
two findings of the first runs to GDS (R13, R14); the RTL of both levels at
`LIST_LEN` 16; the bit-exact reference model; both testbenches, which pass
under sign-off's bench, coverage and mutant checks; the constraints, with
`RELEASE` for B0's period; the flow from RTL to GDS with a stage a script,
a routed ECO at both levels; the lane of runs L7 and L8, built by the
committed flow, routed, repaired and signed off (SIGNOFF PASS,
runs/lane_l7.rst, runs/lane_l8.rst), and its B0 round, signed off at
1069.5 ps (SIGNOFF PASS, runs/lane_l8.rst); the lane's hand-off views (LEF with the M6 band open but
for its supply straps, one Liberty a corner written in a session of its
own, netlist, SPEF and SDC); the top's routing, which converged to no
marker in runs T12 and T18, the latter also after its routed ECO; the B0 ECO scripts and the lane's B0 sign-off
configuration, with the round's budget check seen to fail on a planted lane
(`tests/b0_over_budget.sh`); the project's own sign-off scripts, each seen
to fail on a bad input, which pass on run T18's top with run L8's lanes
but for flat timing; CI with coverage; `make signoff`, run once from a
clean checkout through every stage of both levels and B0.

RTL freeze is declared for both levels at commit 5b71bd5 (runs/top_t15.rst,
section 4).
The lane's RTL has not changed since its freeze at commit e5513f8.
The top's last change made each stream's valid reach only registers beside
its port, and the counters take each beat a cycle later, with the same
behaviour at every port (specification, section 4.2); with it the top of
the committed flow (run T16) meets functional setup on its data paths
through routing.
The other misses that the runs show are matters of the flow.
From here an RTL change needs a reason from a report, a review or a
failing test.

Open:
- The top (run T18, runs/top_t17.rst) fails three of sign-off's checks,
  each in `signoff/pending` with its figure and cause. Slack: setup
  -46.2 ps at SS from `scan_in[16]` into lane 4's scan input, which the
  lane's Liberty view times at the functional period in the functional
  mode, and hold -3.2 ps at FF on one shift path into the list
  dispatcher. Electrical: the `test_mode` net reaches the reset
  synchronizers across the die unbuffered (up to 5.93 ns of slew), since
  the flow holds it at 0 by case analysis and so never repairs it.
  Clocks: port skew 74.2 ps against 55.6 ps, and clock slew up to 163.5 ps
  at TT against 60 ps on 80 pins, at the scan output retiming registers
  and a few registers that the tree builder hung on the upper buffers of
  the clock taps, where sizing the buffers up in the ECO cannot make up
  for the wire.
- Run T18's DRC fails on one judged rule, V6 spacing (76,363 markers) in
  the power grid's via arrays between the top's M6 and M7 straps, whose
  connection needs a wider cut pitch; its levels check does not find the
  lane's own passing run on the same GDS, for a cause not found; and
  runs/signoff.csv has no row for the top.
- Flat timing of run T18 with run L8's lanes fails: setup -53.2 ps at SS,
  every miss a scan input into a lane scan flop timed at the functional
  period, with no functional path across a lane boundary missing; hold
  -18.2 ps at SS in the shift mode and -10.2 ps in the functional mode
  from `list_data` into the list dispatcher, -3.2 ps at FF; the port
  registers' clock arrivals spread by 158.4 ps across the levels.
- `make signoff` takes a sign-off run's exit status as its verdict, and
  `signoff run` exits 0 on SIGNOFF OPEN, so the target reads an open top
  (run T18) as passed; it should ask for SIGNOFF PASS in the run's log.
  In the same make the project scripts' recipe ended with an error and
  wrote no status file, although its log holds the whole tally (8 passed,
  1 failed), so the target failed on it; the cause was not found.
- The top's tree now balances against the final lane's insertion, which
  run L8 read 22.1 ps later at SS than the hold-repaired lane's; the top
  therefore waits for the routed lane. It balances the lanes against the
  mean of all top register groups, so the lanes' registers lie 5 to 22 ps
  ahead of the top's registers on their port paths in run T18.
- The top's clock reaches its registers about 720 ps after the clock pin
  (SS), to meet the lanes' registers, which lie about 300 ps behind lane
  pins that the trunk reaches at about 410 ps. The 5% derates on that depth
  cost hold on every input and on every path into a lane (7,225 hold buffers
  at the hold stage in run T12). A shallower top tree, or a lane tree with
  less insertion, would take most of them away.
- At run T16's global route the flow read -22.2 ps of recovery from
  `rst_n`, whose pin is at the middle of the south edge, into the east
  reset synchronizer, fixed in its edge column about 420 um away; on the
  routed wires it is met.
- The flow times scan shift at the functional period, and so do sign-off
  and flat timing in the functional mode wherever a scan input enters a
  lane, whose Liberty view has no scan enable to hold: `scan_in[16]` into
  lane 4 misses by 46.2 ps at sign-off. A retiming flop at the top on each
  lane chain's input, as its output already has, would give that path a
  whole cycle.
- Global placement of the top took 25 routability rounds and 39 to 52
  minutes in runs T15 and T16, against 4 rounds and 12 minutes in run T12,
  with the widened lane obstructions and the fixed dispatcher cells; the
  cause was not isolated.
- B0: the lane's round on run L8 passes the full sign-off at 1069.5 ps;
  the top has no B0 round. B0's period is stated as a goal, because the
  locked clock entry binds at A0's period.
- The size is 68% over the specification's 227,000 cells with the lanes
  of run L8 and the top of run T18.
  Sixteen is the shorter of the two list lengths that can be chosen
  (specification, section 1.4).
- The top testbench's new check that ready is low exactly in paced cycles
  was written together with the dispatcher change that it checks.
- `ahb_readyout` is low while `hresetn` is asserted, so that no transfer is
  accepted in reset, where AHB-Lite has a slave drive it high in reset.
  Masters drive IDLE in reset, so no transfer is affected.
- A pass end is reported because no START is decided in the 16 clk cycles
  after it, which holds for `hclk` periods up to 6 ns; it is a timing margin
  and not a handshake.
- Mutants that survive a draw and change no port value under legal
  stimulus: at the top, a tone-stage clock-gate enable stuck at 1 (the
  register is read only in cycles where it loaded in both designs) and a
  lane tracker-done reset lost (the lane reset always spans two edges, and
  the stage it reaches is reloaded before it is read); at the lane, in
  other draws, a tracker-bank clock enable stuck at 1, a lost reset of the
  pair valid and a configuration register loaded outside `cfg_start`. The
  rest counter stuck running after a pass end, a survivor before, is now
  caught by the check that a pass's ready rises within 32 clk cycles of its
  START write (interface, section 7.1); it is caught in 6 of the 16 trials
  that aim at it.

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

It builds both levels to GDS (`make lane-handoff top-handoff`) and the
lane's B0 round (`make lane-b0`), runs `signoff run` on the lane, on B0 and
on the top (`make signoff-lane`, `signoff-lane-b0` and `signoff-top`, each
as soon as its level is built, with `SIGNOFF_JOBS` jobs, 6 unless set;
under `make -j3 signoff` the lane is judged while the top routes), and the project's own
scripts (`make signoff-scripts`) (`tests/signoff_scripts.sh`: scan shift through every chain, a
four-state reset simulation, flat timing of the assembled hierarchy, the
lane's outline and starting utilization, SLVT share and SRAM power).
Each run's log and exit status lie in `build/signoff/`, and the target
fails if any run did.
`tests/signoff_scripts.sh --bad-inputs` shows each of those scripts failing
on a planted fault, and `tests/b0_over_budget.sh` starts a B0 round from a
lane with 4% of its cells changed, which must stop on the round's budget.
Each level's static drop split
(2% top, 1% lane) is judged by sign-off's own drop check against the locked
limits, so no project script repeats it.

Other targets: `make lane` (through hold repair) and `make top` (through
placement), with a checkpoint a stage under `build/`; `make lane-STAGE` and
`make top-STAGE` for every stage up to `final` and `gds`;
`make lane-final-views`; `make lane-b0`, a B0 timing ECO round on the final
lane in `build/mdet_lane_b0/`; `make check-lane` and `make check-top`;
`make lane-picture`, `make top-picture` and `make lane-congestion-picture`;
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
