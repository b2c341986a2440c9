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
The committed flow builds the lane of run L6 (commit 51150bf), which
routed with no marker but whose ECO stage has not finished clean, so it
has no final database.
The top's figures come from run T11 (commit 6598c0f, 36 um spine), the
first top taken to GDS and through the full `signoff run`, with run L4's
lanes, and from run T12 (commit 38bca7b, 50 um spine), whose settings the
committed flow keeps.
The last stage that a figure comes from is named in its row.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Detector clock, A0 | 900 MHz at SS 0.63 V 100 C, 5% OCV, 32 ps | lane setup +28.1 ps, hold +0.2 ps (sign-off, L4); lane -4.9 ps, hold -7.3 ps after detailed routing, before its ECO (L6); top setup -100.5 ps on `apri_valid`, hold -15.1 ps (sign-off, T11, on routing with markers); top -30.0 ps, hold -64.9 ps after one routing pass (T12) | L4 736c069, L6 6af3787, T11 6598c0f, T12 38bca7b |
| Detector clock, B0 | 935 MHz by ECO | lane round 2 on run L4: setup +9.5 ps, hold +1.8 ps at 1069.5 ps in sign-off's frozen and timing groups, 673 of 1,180 cells; no full B0 sign-off run, no top round | B0 rounds on L4, 07d389d |
| Fabric clock | 400 MHz, asynchronous | met at placement | T10 |
| Throughput, top | 15.8 candidates a cycle or more | 16.0 (testbench workload) | top bench, 9072676 |
| Throughput, lane | 1.98 candidates a cycle or more | 2.0 | lane sign-off bench, L4 |
| Lane latency | 18 cycles or less, between port sampling edges | 17 | lane sign-off bench, L4 |
| Lane outline | near 1.6:1, 52% utilization | 1.596, 52.0% at floorplan (`tests/check_outline.sh`) | L4, L6 |
| SLVT share | 32% or less on every level | lane 1.2% (routed, L4); top 1.0% (final, T11) | L4, T11 |
| SRAM power | 4 mW or more each (design review R7) | 25.2 mW for six, 4.19 mW or more each | L4 sign-off power report |
| Size | about 227,000 cells, 48 SRAMs | lane 39,331 routed (L4), 41,846 (L6 at detailed routing); 8 x 41,846 + 38,101 (top at global route, T12) = 372,869, 48 SRAMs | L4, L6, T12 |
| Local placement density | at most 70% | lane 67.1% placed (L5, L6); top 58.0% placed (T12) | L6, T12 |
| Routing | no overflow, no DRC | lane L4: overflow 0, DRC 0, LVS and DRC decks pass; lane L6: overflow 0, no marker after detailed routing, ECO route not clean; top: overflow 0, 38,287 markers after one pass at 36 um (T11) and 24,896 at 50 um (T12) | L4, L6, T11, T12 |
| Static IR drop | 3% (2% top, 1% lane) | lane 0.69% (VDD), 0.55% (VSS); top passes sign-off's check at 2% with the lanes by their Liberty power only, an estimate | L4, T11 |
| Memory clock lead | about 50 ps (design review R8) | 41.2 to 59.4 ps (L4), 40.6 to 63.6 ps (L5, L6) at the tree stage | L4, L6 |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 100% and 99.6% | L4 sign-off, 9072676 |
| Mutants | sign-off's bars | lane 30 of 30 and 20 of 20, top 28 of 30 and 20 of 20; top mutants pass in sign-off (T11) | 62b068e, T11 |
| Sign-off | SIGNOFF PASS at every level | lane SIGNOFF PASS (L4, 28 checks); top SIGNOFF FAIL (T11, 18 checks passed; structure and crossings have since been listed and pass on the same database; the other misses stand in `signoff/pending`); the committed flow's lane (L6) not yet judged | L4 736c069, T11 6598c0f |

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
of its own, netlist, SPEF and SDC); the B0 ECO scripts and the lane's B0
sign-off configuration; the project's own sign-off scripts, each seen to
fail on a bad input, which pass on run L4's lane and, but for flat timing,
on run T11's top; CI with coverage.

RTL freeze is declared for the lane at commit e5513f8: its runs to GDS call
for no further RTL change, and from here a lane RTL change needs a reason
from a report, a review or a failing test.
The top's RTL is not frozen.
In its first sign-off run (run T11) `apri_valid` missed setup into the
a-priori dispatcher's tone counter by 100.5 ps.
The dispatchers have since been changed so that a stream's valid reaches
only registers that can stand at its port, and the counters take each beat
a cycle later (specification, section 4.2), with the same behaviour at
every port.
No placement or timing run has yet been made with this RTL.

Open:
- The lane that the committed flow builds (run L6) routed with no marker,
  since M5 is now kept off a strip inside each memory's pin edge, where
  run L5's router had dropped vias into the memory's M4 obstruction
  (runs/lane_l6.rst). Its ECO added 601 hold buffers for the 16 ps hold
  margin and its route stopped twice on a scan pin without access point
  (DRT-1231); with the router now started again on that, the route of the
  1,653 changed nets stalled at 779 markers, 69% of them at y 80 to 95 um,
  in the logic strip's rows just above the memories, where 230 of the 634
  cells that the ECO added went. The retry of their nets was stopped
  unfinished. So `make signoff` from a clean checkout still stops at the
  lane's ECO, and run L4 stays the signed-off lane.
- The top has a GDS and a full sign-off run (run T11, runs/top_t11.rst),
  which fails on routing (35,554 violations), DRC (22 of 25 rules), LVS
  (1,826 shorts), slack, slews and clock slews on the unfinished wires,
  port skew at the scan output retiming registers (76 ps against 55.6 ps),
  the lane's LEF obstructions (now widened in the flow), the levels check
  (the lane's own run was not in that run's folder) and the record (no run
  with `--record` yet). Each stands in `signoff/pending`. The top's router
  stops after one pass by its settings.
- The spine is now 50 um high (run T12, runs/top_t12.rst). One routing pass
  left 24,896 markers against 38,287 at 36 um, but the cells crowd the
  spine's two edges at the lanes' pins, and its middle 30 um stays 3 to 8%
  full. A placement density target of 0.30 in place of 0.50 (run T14)
  spread the edge strips by about a third only, cost 53 ps of setup on
  `apri_valid` at global route, and its routing pass, stopped half way,
  tracked run T12's, so the committed settings keep 0.50.
  Fixing each column's stage registers under its column (run T13) made
  global placement diverge, and is off. The committed top settings are
  run T12's.
- The top's clock reaches its registers about 720 ps after the clock pin
  (SS), to meet the lanes' registers, which lie about 300 ps behind lane
  pins that the trunk reaches at about 410 ps. The 5% derates on that depth
  cost hold on every input and on every path into a lane (7,225 hold buffers
  at the hold stage in run T12). A shallower top tree, or a lane tree with
  less insertion, would take most of them away.
- The flow times scan shift at the functional period, so `scan_in[17]`
  into lane 4 misses by 49.6 ps at the top's hold stage (run T12);
  sign-off times shift at 10 ns.
- Flat timing of the assembled hierarchy (run T11 with run L4's lanes)
  fails with setup -97.5 ps and hold -18.0 ps on the unfinished wires, and
  the port registers' clock arrivals spread by up to 193.8 ps across the
  levels.
- B0: two rounds on run L4's lane; round 2 passes sign-off's frozen and
  timing groups at 935 MHz with 673 of the 1,180 cells allowed
  (runs/lane_b0.rst), but has no full sign-off run, and the top has no B0
  round. B0's period is stated as a goal, because the locked clock entry
  binds at A0's period.
- The size is 64% over the specification's 227,000 cells with the lanes of
  run L6 and the top of run T12 at global route.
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
mutants checks at both levels, the lane bench at list lengths 12, 16 and 20
and the top bench at 20,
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
