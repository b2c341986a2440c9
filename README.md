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

![Lane at global route, run L4](runs/pictures/mdet_lane_congestion_l4.png)

*The lane at global route (run L4): six list SRAMs along the pin edge at the
bottom, each with its own channel, the logic strip along the far edge, the
band over the macro row with its two pairs of M6 supply straps, and the
gcells that overflowed before the repair on the routed wires in red.*

## Targets and results

The targets of the specification are listed against the latest measured
figures.
Lane figures come from run L4, routed to GDS with its ECO (commit 736c069)
and judged by the full `signoff run`; top figures come from run T7 on the
same commit, whose last finished stage is global routing.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Detector clock, A0 | 900 MHz at SS 0.63 V 100 C, 5% OCV, 32 ps | lane setup +28.1 ps, hold +0.2 ps (sign-off); top setup -79.6 ps, hold +2.4 ps at global route | L4 736c069, T7 736c069 |
| Detector clock, B0 | 935 MHz by ECO | not started; the lane keeps 28 ps of the 42 ps that B0 needs | L4 |
| Fabric clock | 400 MHz, asynchronous | met at placement | T7 |
| Throughput, top | 15.8 candidates a cycle or more | 16.0 (testbench workload) | top bench, 9072676 |
| Throughput, lane | 1.98 candidates a cycle or more | 2.0 | lane sign-off bench, L4 |
| Lane latency | 18 cycles or less, between port sampling edges | 17 | lane sign-off bench, L4 |
| Lane outline | near 1.6:1, 52% utilization | 1.596, 52.0% at floorplan (`tests/check_outline.sh`) | L4 |
| SLVT share | 32% or less on every level | lane 1.2% (routed); top 1.2% (global route) | L4, T7 |
| SRAM power | 4 mW or more each (design review R7) | 25.2 mW for six, 4.19 mW or more each | L4 sign-off power report |
| Size | about 227,000 cells, 48 SRAMs | lane 39,331 routed; 8 x 39,331 + 43,101 (top at global route) = 357,749, 48 SRAMs | L4, T7 |
| Local placement density | at most 70% | lane 73.9% placed (listed miss); top 77.2% placed, at the middle channel's mouth | L4, T7 |
| Routing | no overflow, no DRC | lane: overflow 0, DRC 0, LVS and DRC decks pass; top: overflow 0, 41,184 violations after the first detailed-routing pass, not finished | L4, T7 |
| Static IR drop | 3% (2% top, 1% lane) | lane 0.69% (VDD), 0.55% (VSS); top not run | L4 |
| Memory clock lead | about 50 ps (design review R8) | 41.2 to 59.4 ps at the tree stage | L4 |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 100% and 99.6% | L4 sign-off, 9072676 |
| Sign-off | SIGNOFF PASS at every level | lane SIGNOFF PASS (28 checks, `signoff/pending` empty); top not run | L4 736c069 |

## Status

Closed: the specification, the interface and the design review table,
including the four cases of a second reading that held (R9 to R12) and the
two findings of the first runs to GDS (R13, R14); the RTL of both levels at
`LIST_LEN` 16; the bit-exact reference model; both testbenches, which pass
under sign-off's bench, coverage and mutant checks (lane 30 of 30 and 20 of
20, top 27 of 30 and 20 of 20); the constraints; the flow from RTL to GDS
with a stage a script, the lane's routed ECO among them; the lane routed,
repaired and signed off (SIGNOFF PASS, run L4); the lane's hand-off views (LEF
with the M6 band open but for its supply straps, one Liberty a corner
written in a session of its own, netlist, SPEF and SDC); the project's own
sign-off scripts, each seen to fail on a bad input, of which the lane's
pass on run L4 (scan shift, four-state reset, outline and starting
utilization, SLVT share, SRAM power); CI with coverage.

RTL freeze is declared for the lane at commit e5513f8: its runs to GDS call
for no further RTL change, and from here a lane RTL change needs a reason
from a report, a review or a failing test.
The top's RTL is not frozen, because its routed run has not been judged by
sign-off, and the misses it shows at global route may still call for a
change (a register for `apri_valid` at the east edge, below).

Open:
- The top has no detailed route, GDS or sign-off run yet. Run T7 took it
  through its clock tree, hold repair and global routing with no overflow
  (runs/top_t7.rst). Its detailed routing ended the first pass with 41,184
  violations after 25 minutes on eight threads and was stopped in the
  second, which could not end in this session.
- The top's clock reaches its registers about 710 ps after the clock pin
  (SS), to meet the lanes' registers, which lie 295 ps behind lane pins
  that the trunk reaches at about 410 ps. The 5% derates on that depth cost
  hold on every input and on every path into a lane, and took 10,290 hold
  buffers at the tree stage and 1,033 more at global route (run T7). A
  shallower top tree, or a lane tree with less insertion, would take most
  of them away.
- At global route the top misses setup on `scan_in[16]` and `scan_in[17]`
  into the scan input of lane 4 (-79.6 and -52.7 ps), whose wires cross the
  south lane row in a channel without rows for buffers, and on
  `apri_valid` into the a-priori dispatcher's tone counter at the spine's
  centre (-17.6 ps).
- The top has no sign-off run, flat timing of the assembled hierarchy, top
  IR drop or own-script run on its routed database yet.
- The lane's committed ECO stage does not yet reproduce the signed-off
  lane. Run L4's ECO database came from an earlier version of the stage and
  a second session that rerouted the 118 nets named by its 127 DRC markers.
  Run end to end, the committed stage reproduced the 127 markers exactly,
  and its own reroute of those nets in the same session went back to 127
  after 64 iterations (runs/lane_l4.rst). The stage does not stop on
  markers, so `make signoff` from a clean checkout would carry 127 markers
  into the lane's final database, where sign-off's routing check fails.
- The lane's hold margin at FF is 0.2 ps at sign-off, below the 10 ps that
  the flow keeps for flat timing of the top, and its setup margin is
  28.1 ps, below the 42 ps that B0 needs.
- The lane's local placement density is 73.9% against 70% in run L4, in the
  rows along the macro tops where repair buffers over the macros are moved
  (0.696 in run L3); `tests/listed_misses` lists it, so the floorplan check
  reports it as a listed miss and CI does not fail on it. The lane must be
  placed again at a lower target density.
- The placed top's local density is 77.2% against 70% at the mouth of the
  middle channel, where the south pins' port buffers gather (run T7), and
  61.3% in an earlier placement of the same floorplan without the enable
  gate copies.
- B0: no B0 ECO script, and the 42 ps margin is not kept at either level.
- The size is 58% over the specification's 227,000 cells with routed lanes
  and the top at global route.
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
