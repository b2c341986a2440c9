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
The signed-off lane is run L7, built by the committed flow (commit
ec95a0d): routed, repaired by its ECO, taken to GDS and judged by the full
`signoff run` (SIGNOFF PASS).
The top's figures come from run T11 (commit 6598c0f, 36 um spine), the
first top taken to GDS and through the full `signoff run`, from run T12
(50 um spine), routed to no marker and checked by sign-off's timing,
slew, clock and routing checks beside run L7's lane, and from run T16
(commits 5b1367e and 07d0564), the top of the committed flow with the changed
dispatchers, routed to no marker and taken to a final database and a GDS.
The last stage that a figure comes from is named in its row.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Detector clock, A0 | 900 MHz at SS 0.63 V 100 C, 5% OCV, 32 ps | lane setup +4.1 ps, hold +8.6 ps (sign-off, L7); top setup -66.9 ps on `apri_valid`, hold -22.9 ps at FF on `list_data` (sign-off, T12, routed, dispatchers before their change); top of the committed flow, routed: setup misses only on shift paths from `scan_in` (-78.1 ps, timed at the functional period; sign-off times shift at 10 ns), hold -17.5 ps at FF on register paths inside the top, which no routed ECO repairs yet (T16, flow's parasitics) | L7 ec95a0d, T12 f551d9a, T16 07d0564 |
| Detector clock, B0 | 935 MHz by ECO | lane round 2 on run L4: setup +9.5 ps, hold +1.8 ps at 1069.5 ps in sign-off's frozen and timing groups, 673 of 1,180 cells; no full B0 sign-off run, no round on run L7, no top round | B0 rounds on L4, 07d389d |
| Fabric clock | 400 MHz, asynchronous | met at placement | T10 |
| Throughput, top | 15.8 candidates a cycle or more | 16.0 (testbench workload) | top bench, 5b71bd5 |
| Throughput, lane | 1.98 candidates a cycle or more | 2.0 | lane sign-off bench, L7 |
| Lane latency | 18 cycles or less, between port sampling edges | 17 | lane sign-off bench, L7 |
| Lane outline | near 1.6:1, 52% utilization | 1.596, 52.0% at floorplan (`tests/check_outline.sh`) | L7 |
| SLVT share | 32% or less on every level | lane 1.0% (ECO, L7); top 1.0% (final, T12) | L7, T12 |
| SRAM power | 4 mW or more each (design review R7) | 4.187 mW or more each | L7 sign-off power report |
| Size | about 227,000 cells, 48 SRAMs | lane 42,480 (L7 after its ECO); 8 x 42,480 + 38,101 (top routed, T12) = 377,941, 48 SRAMs | L7, T12 |
| Local placement density | at most 70% | lane 67.1% placed (L5, L6); top 58.0% placed (T12) | L6, T12 |
| Routing | no overflow, no DRC | lane: overflow 0, no marker, sign-off's routing, DRC and LVS checks pass (L7); top: overflow 0 and no marker after 23 routing passes, sign-off's routing and LVS checks pass (T12); overflow 0 and no marker after 39 passes (T16); top DRC judged only on run T11's unfinished wires | L7, T12, T16, T11 |
| Static IR drop | 3% (2% top, 1% lane) | lane 0.70% (VDD), 0.63% (VSS); top passes sign-off's check at 2% with the lanes by their Liberty power only, an estimate (T11) | L7, T11 |
| Memory clock lead | about 50 ps (design review R8) | 40.6 to 63.6 ps at the tree stage | L6, L7 |
| Coverage | 90% of lines and branches | lane 100% and 100% (L7 sign-off), top 100% and 99.6% | L7, 5b71bd5 |
| Mutants | sign-off's bars | lane 30 of 30 and 20 of 20 (L7), top 28 of 30 and 20 of 20 | L7, 5b71bd5 |
| Sign-off | SIGNOFF PASS at every level | lane SIGNOFF PASS (L7, 28 checks); top SIGNOFF FAIL (T11, full run); run T12's timing, slew and clock checks open (`signoff/pending`) | L7 ec95a0d, T11 6598c0f, T12 f551d9a |

## Status

Closed: the specification, the interface and the design review table,
including the four cases of a second reading that held (R9 to R12) and the
two findings of the first runs to GDS (R13, R14); the RTL of both levels at
`LIST_LEN` 16; the bit-exact reference model; both testbenches, which pass
under sign-off's bench, coverage and mutant checks; the constraints, with
`RELEASE` for B0's period; the flow from RTL to GDS with a stage a script,
the lane's routed ECO among them; the lane of run L7, built by the
committed flow, routed, repaired and signed off (SIGNOFF PASS,
runs/lane_l7.rst); the lane's hand-off views (LEF with the M6 band open but
for its supply straps, one Liberty a corner written in a session of its
own, netlist, SPEF and SDC); the top's routing, which converged to no
marker in run T12; the B0 ECO scripts and the lane's B0 sign-off
configuration, with the round's budget check seen to fail on a planted lane
(`tests/b0_over_budget.sh`); the project's own sign-off scripts, each seen
to fail on a bad input, which pass on run T12's top with run L7's lanes
but for flat timing; CI with coverage.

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
- The top of the committed flow (run T16, runs/top_t15.rst) routed to no
  marker in 39 passes and has a final database and a GDS, but its hold
  misses at FF by up to 17.5 ps on register paths inside the top on the
  extracted wires, and the top has no routed ECO stage to repair them: a
  trial of the lane's ECO on run T12's top stopped three times on pins
  without access point (DRT-1231) and was stopped unfinished.
- Run T12's top (runs/top_t12.rst), routed to no marker beside run L7's
  lanes, leaves three of sign-off's checks open: hold at FF from
  `list_data` into the list data bank (-22.9 ps, 165 endpoints), which the
  top, having no routed ECO stage yet, cannot repair on extracted wires;
  slew on one TIELO net of 259 pins (7 ns), which the floorplan now splits
  into a tie cell a load; and port skew and clock slew at a few scan output
  retiming registers (116.1 ps against 55.6 ps, 133.9 ps against 60 ps),
  whose tree leaves stand up to 80 um away. Its setup miss at `apri_valid`
  (-66.9 ps) came from the dispatchers before their change.
- The top's only full sign-off run is still run T11's (runs/top_t11.rst),
  on routing with markers: it fails on DRC, LVS shorts, slack, slews,
  clocks, the lane's LEF obstructions, levels and record. Each stands in
  `signoff/pending` with its figure. Run T12's GDS passes sign-off's LVS,
  grid, drop and structure checks, but has not been through DRC, and its
  macro check fails because it was placed with the lane abstract of before
  the obstructions were widened.
- Flat timing of run T12 with run L7's lanes fails with setup -76.1 ps
  (-43.0 ps on paths across lanes) and hold -28.2 ps, and the port
  registers' clock arrivals spread by 184.1 ps across the levels. Its worst
  paths have not been listed.
- `make signoff` has not yet been run from a clean checkout through every
  stage: the lane's stages ran to sign-off in run L7 and the top's to GDS
  in run T16, each from the previous run's databases where the scripts had
  not changed.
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
- The flow times scan shift at the functional period, so scan inputs into
  lane 4 read as setup misses in the flow's reports (-34.8 ps in run
  T12's routed top); sign-off times shift at 10 ns.
- Global placement of the top took 25 routability rounds and 39 to 52
  minutes in runs T15 and T16, against 4 rounds and 12 minutes in run T12,
  with the widened lane obstructions and the fixed dispatcher cells; the
  cause was not isolated.
- B0: two rounds on run L4's lane; round 2 passes sign-off's frozen and
  timing groups at 935 MHz with 673 of the 1,180 cells allowed
  (runs/lane_b0.rst), but has no full sign-off run; no round has run on
  run L7's lane, and the top has no B0 round. B0's period is stated as a
  goal, because the locked clock entry binds at A0's period.
- The size is 66% over the specification's 227,000 cells with the lanes of
  run L7 and the top of run T12.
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
