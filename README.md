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
The signed-off lane is run L4 (scripts of commit 736c069), routed to GDS
with its ECO and judged by the full `signoff run`.
The committed flow has since changed the lane's placement, hold margin and
ECO stage (run L5, commit 7f19e6d), and run L5's ECO stage failed with 3
markers left, so it has no final database.
Top figures come from run T10 (commit 362c4c7), placed against run L5's
views, whose last finished stage is named in each row.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Detector clock, A0 | 900 MHz at SS 0.63 V 100 C, 5% OCV, 32 ps | lane setup +28.1 ps, hold +0.2 ps (sign-off, L4); lane +6.8 ps, hold -4.0 ps at detailed routing (L5); top -58.8 ps at the hold stage, on two scan inputs that sign-off times at 10 ns, hold +9.4 ps | L4 736c069, L5 7f19e6d, T10 362c4c7 |
| Detector clock, B0 | 935 MHz by ECO | not started; both SDCs take `RELEASE=B0`; the lane keeps 28 ps (L4) of the 42 ps that B0 needs | L4 |
| Fabric clock | 400 MHz, asynchronous | met at placement | T10 |
| Throughput, top | 15.8 candidates a cycle or more | 16.0 (testbench workload) | top bench, 9072676 |
| Throughput, lane | 1.98 candidates a cycle or more | 2.0 | lane sign-off bench, L4 |
| Lane latency | 18 cycles or less, between port sampling edges | 17 | lane sign-off bench, L4 |
| Lane outline | near 1.6:1, 52% utilization | 1.596, 52.0% at floorplan (`tests/check_outline.sh`) | L4, L5 |
| SLVT share | 32% or less on every level | lane 1.2% (routed, L4), 0.8% (L5 at detailed routing); top 0.8% at the hold stage | L4, L5, T10 |
| SRAM power | 4 mW or more each (design review R7) | 25.2 mW for six, 4.19 mW or more each | L4 sign-off power report |
| Size | about 227,000 cells, 48 SRAMs | lane 39,331 routed (L4), 41,884 (L5); 8 x 41,884 + 39,697 (top at the hold stage) = 374,769, 48 SRAMs | L4, L5, T10 |
| Local placement density | at most 70% | lane 67.1% placed (L5; 73.9% in L4); top 61.1% placed (T10; 77.2% in T7) | L5, T10 |
| Routing | no overflow, no DRC | lane L4: overflow 0, DRC 0, LVS and DRC decks pass; lane L5: overflow 0, 2 markers after detailed routing, 3 after its ECO, which fails; top: see Open | L4, L5 |
| Static IR drop | 3% (2% top, 1% lane) | lane 0.69% (VDD), 0.55% (VSS); top not run | L4 |
| Memory clock lead | about 50 ps (design review R8) | 41.2 to 59.4 ps (L4), 40.6 to 63.6 ps (L5) at the tree stage | L4, L5 |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 100% and 99.6% | L4 sign-off, 9072676 |
| Mutants | sign-off's bars | lane 30 of 30 and 20 of 20, top 28 of 30 and 20 of 20 | 62b068e |
| Sign-off | SIGNOFF PASS at every level | lane SIGNOFF PASS (L4, 28 checks, `signoff/pending` empty); L5 and top not run | L4 736c069 |

## Status

Closed: the specification, the interface and the design review table,
including the four cases of a second reading that held (R9 to R12) and the
two findings of the first runs to GDS (R13, R14); the RTL of both levels at
`LIST_LEN` 16; the bit-exact reference model; both testbenches, which pass
under sign-off's bench, coverage and mutant checks; the constraints, with
`RELEASE` for B0's period; the flow from RTL to GDS with a stage a script,
the lane's routed ECO among them; the lane of run L4 routed, repaired and
signed off (SIGNOFF PASS); the lane's hand-off views (LEF with the M6 band
open but for its supply straps, one Liberty a corner written in a session
of its own, netlist, SPEF and SDC); the project's own sign-off scripts, each
seen to fail on a bad input, of which the lane's pass on run L4 (scan
shift, four-state reset, outline and starting utilization, SLVT share, SRAM
power); CI with coverage.

RTL freeze is declared for the lane at commit e5513f8: its runs to GDS call
for no further RTL change, and from here a lane RTL change needs a reason
from a report, a review or a failing test.
The top's RTL is not frozen, because no routed top has been judged by
sign-off yet.
The miss on `apri_valid` that might have called for a register at the east
edge was met by the floorplan in run T10, at the cost of a congested spine,
so whether it calls for an RTL change is still open.

Open:
- The lane of run L5, which the committed flow builds, has no final
  database. Its detailed routing left 2 markers, shorts on M4 over two
  memories. Its ECO repaired hold to 16 ps with 254 buffers and routed the
  769 changed nets in a session of its own, with 1 marker left; the retry
  of that net left 2, and the route of all 42,534 signal nets that follows
  left 3, all shorts between `stored_list[569]` and the memory
  `g_distance[0]` beside its output pin on M4 (runs/lane_l5.rst). The stage
  fails with markers left, so `make signoff` from a clean checkout stops
  at the lane's ECO until that pin's access is fixed.
- Run L5's setup after detailed routing is +6.8 ps, against +15.5 ps in run
  L4, because the buffers of the 16 ps hold margin sit on the candidate
  register's setup paths; B0 needs 42 ps.
- The top has no detailed route, GDS or sign-off run yet. Run T7's routing
  went from 41,184 violations after its first pass to 14,524 and 11,691,
  about 25 minutes a pass, and was stopped (runs/top_t7.rst). The top's
  router now stops after its first pass, so that its markers are reported
  and the top reaches sign-off while their cause is found. Run T10's global
  route overflowed by 39 in the spine at x 260 to 300 um, and the stage
  stopped with GRT-0232 in the reroute after its repair, so T10 has no
  routed database. The a-priori stages of all four columns and the tone
  stages of three gathered there, under column 1. Placed again without the
  edge dispatcher (run T11), the tone stages stay spread as in run T7, so
  the edge dispatcher is off again in the committed settings, and
  `apri_valid` misses again until each column's stages are held at their
  own column (runs/top_t10.rst). Run T11 (without it) routed globally with
  no overflow, and its one routing pass left 38,287 markers, 94% of them in
  the spine, on M2 to M6, densest at its centre and under column 1: the
  spine is short of tracks for its horizontal buses although global routing
  at a derate of 0.15 saw no overflow there.
- The top's clock reaches its registers about 720 ps after the clock pin
  (SS), to meet the lanes' registers, which lie about 300 ps behind lane
  pins that the trunk reaches at about 410 ps. The 5% derates on that depth
  cost hold on every input and on every path into a lane (8,739 hold buffers
  at the hold stage in run T10). A shallower top tree, or a lane tree with
  less insertion, would take most of them away.
- The flow times scan shift at the functional period, so `scan_in[16]` and
  `scan_in[17]` into lane 4 miss by 58.8 and 27.5 ps at the top's hold stage
  (run T10); sign-off times shift at 10 ns.
- The top has no sign-off run, flat timing of the assembled hierarchy, top
  IR drop or own-script run on a routed database yet.
- B0: no B0 ECO script yet; both SDCs take `RELEASE=B0`, and the 42 ps
  margin is not kept at either level.
- The size is 65% over the specification's 227,000 cells with the lanes of
  run L5 and the top at its hold stage.
  Sixteen is the shorter of the two list lengths that can be chosen
  (specification, section 1.4).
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
mutants checks at both levels, the lane bench at list lengths 12, 16 and 20,
the lane through global placement with its floorplan and scan checks, and
sign-off's early run at both levels.

The whole sign-off, from a clean checkout:

    make signoff

It builds both levels to GDS (`make lane-handoff top-handoff`) and the
lane's B0 round (`make lane-b0`), runs `signoff run` on the lane, on B0 and
on the top, and then the project's own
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
