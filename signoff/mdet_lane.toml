# ============================================================================
# mdet_lane.toml
# Sign-off configuration of the lane partition
# ============================================================================

include = "signoff/mdet_lane.limits.toml"
design  = "designs/mdet_lane.json"

# the build folder, which a run elsewhere names with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/mdet_lane/1_synth.v"
odb   = "$build/mdet_lane/12_final.odb"
gds   = "$build/mdet_lane/12_final.gds"

[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mdet_lane.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/mdet_lane.sdc"]
vars = { MODE = "shift" }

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
name      = ["*"]
modes     = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 70.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["cfg_*", "tone_data*", "scan_*", "test_mode"]
modes     = ["func"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 70.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["cfg_*", "tone_data*", "scan_*", "test_mode"]
modes     = ["shift"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0
