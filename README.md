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

![Placed lane, run L1](runs/pictures/mdet_lane_placed.png)

*The placed lane (run L1): six list SRAMs along the pin edge at the bottom,
each with its own channel, the logic strip along the far edge, and the
reserved M6 band over the macro row.*

## Targets and results

The targets of the specification are listed against the latest measured
figures.
Every timing figure is from placement with ideal clocks, because no level has
a clock tree or routing yet.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Detector clock, A0 | 900 MHz at SS 0.63 V 100 C, 5% OCV, 32 ps | lane WNS +39.2 ps, top WNS +27.2 ps (placed) | L1 3f0207b, T4 e462b78 |
| Detector clock, B0 | 935 MHz by ECO | not started | |
| Fabric clock | 400 MHz, asynchronous | met at placement | T4 e462b78 |
| Throughput, top | 15.8 candidates a cycle or more | 16.0 (testbench workload) | top bench, 60082cc |
| Throughput, lane | 1.98 candidates a cycle or more | 2.0 | lane bench, 37433aa |
| Lane latency | 18 cycles or less | 16 | lane bench, 37433aa |
| Lane outline | near 1.6:1, 52% utilization | 1.600, 51.9% at floorplan | L1 3f0207b |
| SLVT share | 32% or less on every level | lane 0.9% (hold-repaired), top 0.1% | L2, T4 |
| Size | about 227,000 cells, 48 SRAMs | 311,841 placed cells before the clock tree, 342,529 with the lanes hold-repaired (39,402 a lane), 48 SRAMs | L1, L2, T2 |
| Local placement density | at most 70% | lane 66.6% placed, 77.0% hold-repaired; top 67.2% | L1, L2, T4 |
| Lane routing | no overflow | 35,154 overflow at global route | L2 65db658 |
| Static IR drop | 3% (2% top, 1% lane) | not run | |
| Sign-off | SIGNOFF PASS at every level | not run in full | |

## Status

Closed: the specification, the interface and the design review table; the
RTL of both levels at `LIST_LEN` 16; the bit-exact reference model; both
testbenches, which pass under sign-off's bench check with every drawn mutant
caught at the lane and 27 of 30 at the top (20 of 20 in control logic); the
constraints; the flow through
placement at both levels, with placed timing met at 900 MHz (lane +39.2 ps,
top +27.2 ps); the floorplan and scan checkers of both levels, which pass on
the placed lane (19 checks) and top (20); CI.

Open:
- The size is 37% over the specification's 227,000 cells before the clock
  tree and 51% over with the lanes hold-repaired. Sixteen is the shortest
  list length that meets the throughput goal (runs L1 and L2).
- The lane's global route overflows (35,154) over the macro row, where the
  macros and the top's M6 band leave no horizontal layer. The lane
  floorplan must be decided again (run L2).
- After the lane's clock tree and hold repair, setup misses by 9.2 ps on
  clock-gate enables fed from lane inputs, which needs an RTL register or a
  new lane input budget (run L2).
- The lane's local density reaches 77.0% at a channel mouth after hold
  repair, against the 70% that keeps room for B0's ECO cells (run L2).
- The 42 ps setup margin for B0 is not yet kept: lane +39.2 ps on reset-pin
  paths (run L1), top +27.2 ps on the east edge's reset gates (run T4).
- No level has routing, GDS, hand-off views or a full sign-off run, and the
  top has no clock tree. The design is not signed off.
- Mutants that survive a draw: a tone-stage clock-gate enable stuck at 1, a
  lane tracker-done reset lost, and the rest counter after a pass end stuck
  running. The first two are argued invisible at the ports; the third only
  delays a START decision, which the interface does not bound.
- The interface gives no figure for the cycles from a pass's last LLR beat to
  BUSY falling, so a change of the drain length is not caught.

## Tools

The project needs these installed tools: `signoff` (the sign-off command;
only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, KLayout with its Python module, GNU
make, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME` (`/opt/orfs/flow`).

## Use

The test command, which CI runs:

    make ci

It runs the model's unit tests, sign-off's lock, design, bench and mutants
checks at both levels, the lane bench at list lengths 12, 16 and 20, the lane
through global placement with its floorplan and scan checks, and sign-off's
early run at both levels.

Other targets: `make lane` (through the clock tree and hold repair) and
`make top` (through placement), with a checkpoint a stage under `build/`;
`make lane-STAGE` and `make top-STAGE`; `make check-lane` and `make
check-top`; `make lane-picture`, `make top-picture` and `make
lane-congestion-picture`.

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
| `runs/` | table of runs, run records, pictures |
