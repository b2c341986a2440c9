# ============================================================================
# mdet_lane_b0.toml
# Sign-off configuration of the lane, release B0
# ============================================================================

include = "signoff/mdet_lane.limits.toml"
design  = "designs/mdet_lane.json"

# the build folder, which a run elsewhere names with -D build=FOLDER, and
# the folder of the B0 round to judge, named with -D round=FOLDER
[vars]
build = "build"
round = "mdet_lane_b0"

# The frozen netlist stays the synthesized one: every B0 round is proved
# equivalent to it, as A0 was.
[files]
synth = "$build/mdet_lane/1_synth.v"
odb   = "$build/$round/12_final.odb"
gds   = "$build/$round/12_final.gds"

[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------

# B0 is reached by timing ECO rounds on the routed A0 lane, so only sizes,
# Vt, pin swaps and buffers may differ. The clock tree keeps its cells,
# places and sinks. A round that resizes a clock buffer must list it under
# except, with its reason. The ECO scripts check the instance budget and
# the 5 um limit on moves, which this table does not cover.
[frozen]
start  = "$build/mdet_lane/12_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the RTL, floorplan, pins and clock tree of A0 stay frozen after netlist freeze"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# RELEASE=B0 sets the detector clock to 1069.5 ps, and the port budgets follow.
[[mode]]
name = "func"
sdc  = ["constraints/mdet_lane.sdc"]
vars = { MODE = "func", RELEASE = "B0" }

[[mode]]
name = "shift"
sdc  = ["constraints/mdet_lane.sdc"]
vars = { MODE = "shift", RELEASE = "B0" }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The locked clock entry bounds the period at A0's 1.111 ns and binds
# first, so B0's 935 MHz is held by this goal on the functional period.
[[goal]]
figure = "period_ns"
max    = 1.0695

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload runs the detector clock at B0's period, as power and static
# drop are judged at the signed-off period.
[power]
workload = "test=workload +period_ns=1.0695"

# ----------------------------------------------------------------------------
# Test logic added by the flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every lane data input goes straight to a register and every output comes
# from one, so the top's wires take 70% of the period outside the lane. The
# reset and the beat strobe fan out over the lane and take half.
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 70.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

[[timing.port]]
name       = ["cfg_*", "tone_data*", "scan_*", "test_mode"]
modes      = ["func"]
input_pct  = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 70.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

[[timing.port]]
name       = ["cfg_*", "tone_data*", "scan_*", "test_mode"]
modes      = ["shift"]
input_pct  = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0
