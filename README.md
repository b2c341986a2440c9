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

![Placed lane, run L3](runs/pictures/mdet_lane_placed_l3.png)

*The placed lane (run L3): six list SRAMs along the pin edge at the bottom,
the two halves back to back, each macro with its own channel, the logic
strip along the far edge, and the reserved M6 band over the macro row.*

## Targets and results

The targets of the specification are listed against the latest measured
figures.
Lane figures come from run L3 (commit 35a59b2), routed to GDS and judged by
the full `signoff run`; top figures come from run T6 (commit 268c89d), which
is placed only, on the current RTL and the lane of run L3.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Detector clock, A0 | 900 MHz at SS 0.63 V 100 C, 5% OCV, 32 ps | lane after detailed routing: setup -14.0 ps, hold -19.1 ps (sign-off); top +7.2 ps placed | L3 35a59b2, T6 268c89d |
| Detector clock, B0 | 935 MHz by ECO | not started | |
| Fabric clock | 400 MHz, asynchronous | met at placement | T6 268c89d |
| Throughput, top | 15.8 candidates a cycle or more | 16.0 (testbench workload) | top bench, 9072676 |
| Throughput, lane | 1.98 candidates a cycle or more | 2.0 | lane bench, e5513f8 |
| Lane latency | 18 cycles or less, between port sampling edges | 17 | lane bench, e5513f8 |
| Lane outline | near 1.6:1, 52% utilization | 1.596, 52.0% at floorplan | L3 35a59b2 |
| SLVT share | 32% or less on every level | lane 1.7% (routed), top 0.3% (placed) | L3, T6 |
| SRAM power | 4 mW or more each (design review R7) | 4.19 mW or more | L3 sign-off power report |
| Size | about 227,000 cells, 48 SRAMs | lane 40,253 routed; 8 x 40,253 + 29,149 (top placed) = 351,173, 48 SRAMs | L3, T6 |
| Local placement density | at most 70% | lane 69.6% placed; top 73.9% | L3, T6 |
| Lane routing | no overflow, no DRC | overflow 0, DRC 0, LVS and DRC decks pass | L3 35a59b2 |
| Static IR drop | 3% (2% top, 1% lane) | lane 3.1% | L3 35a59b2 |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 100% and 99.6% | e5513f8, 9072676 |
| Sign-off | SIGNOFF PASS at every level | lane SIGNOFF OPEN: 24 checks pass, slack, clocks, electrical and ir open in `signoff/pending`; top not run | L3 35a59b2 |

## Status

Closed: the specification, the interface and the design review table,
including the four cases of a second reading that held (R9 to R12); the RTL
of both levels at `LIST_LEN` 16; the bit-exact reference model; both
testbenches, which pass under sign-off's bench, coverage and mutant checks
(lane 30 of 30 and 20 of 20, top 27 of 30 and 20 of 20); the constraints;
the flow from RTL to GDS with a stage a script; the lane routed with no
overflow and no DRC violation, its GDS passing sign-off's DRC and LVS decks;
the lane's hand-off views (LEF with the M6 band open, one Liberty a corner
written in a session of its own, netlist, SPEF and SDC); the project's own
sign-off scripts, each seen to fail on a bad input; CI with coverage.

RTL freeze is declared for the lane at commit e5513f8: its runs to GDS call
for no further RTL change, and from here a lane RTL change needs a reason
from a report, a review or a failing test.
The top's RTL is not frozen, because the top has not yet been run through
its clock tree and routing on its current RTL.

Open:
- The lane misses sign-off on setup (-14.0 ps at SS, five endpoints of the
  re-detection select's 768-load tree), hold (-19.1 ps at FF, 59 endpoints
  on tone_data inputs), one register clock slew (62.8 ps at TT against 60),
  64 data slews in the metric unit, and static drop (3.1% against 1%, at
  the port buffers under the band). Each stands in `signoff/pending`. The
  timing ECO on the routed lane was tried three ways and the resizer or the
  router stopped each time (run L3), so it is not in the flow yet.
- The top has no clock tree, routing, GDS or sign-off run on the current
  RTL and lane. A trial of the top's tree (run T5), balanced against the
  lanes' insertion by delaying the top's registers, put them about 300 ps
  late and missed setup by 364 ps after 12,322 hold buffers; capped at two
  passes, its detailed route left 12,933 markers, and its sign-off timing
  and layout run failed routing, slack, clocks and electrical. The lanes'
  clock pins must instead be fed early from a faster trunk, the top's
  global-route overflow (3,421, in the spine and the M6 band) must be
  looked at before detailed routing, and the dispatchers' clock-gate
  enables miss setup by 370 to 513 ps from the centre to the edges. Flat
  timing of the assembled hierarchy waits for the top.
- The memory clocks lead the lane's registers by 20.6 to 78.1 ps against
  50 ps (run L3).
- B0's 42 ps setup margin is not kept at either level, and no B0 ECO script
  exists.
- The size is 55% over the specification's 227,000 cells with routed lanes.
- The placed top's local density reaches 73.9% near the middle of the spine
  against 70% (run T6).
  Sixteen is the shorter of the two list lengths that can be chosen
  (specification, section 1.4).
- `ahb_readyout` is low while `hresetn` is asserted, so that no transfer is
  accepted in reset, where AHB-Lite has a slave drive it high in reset.
  Masters drive IDLE in reset, so no transfer is affected.
- A pass end is reported because no START is decided in the 16 clk cycles
  after it, which holds for `hclk` periods up to 6 ns; it is a timing margin
  and not a handshake.
- Mutants that survive a draw: a tone-stage clock-gate enable stuck at 1, a
  lane tracker-done reset lost, and the rest counter after a pass end stuck
  running. The first two are argued invisible at the ports; the third only
  delays a START decision, which the interface does not bound. Other draws
  at the lane leave a tracker-bank clock enable stuck at 1, a lost reset of
  the pair valid and a configuration register loaded outside `cfg_start`,
  none visible at the ports under the lane's port rules.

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
mutants checks at both levels, the lane bench at list lengths 12, 16 and 20,
the lane through global placement with its floorplan and scan checks, and
sign-off's early run at both levels.

The whole sign-off, from a clean checkout:

    make signoff

It builds both levels to GDS (`make lane-handoff top-handoff`), runs
`signoff run` on the lane and on the top, and then the project's own
scripts (`tests/signoff_scripts.sh`: scan shift through every chain, a
four-state reset simulation, flat timing of the assembled hierarchy, the
lane's outline and starting utilization, SLVT share and SRAM power).
`tests/signoff_scripts.sh --bad-inputs` shows each of those scripts failing
on a planted fault. Each level's static drop split
(2% top, 1% lane) is judged by sign-off's own drop check against the locked
limits, so no project script repeats it.

Other targets: `make lane` (through hold repair) and `make top` (through
placement), with a checkpoint a stage under `build/`; `make lane-STAGE` and
`make top-STAGE` for every stage up to `final` and `gds`;
`make lane-final-views`; `make check-lane` and `make check-top`;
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
