# ============================================================================
# mdet.toml
# Sign-off configuration of the detector top
# ============================================================================

include = "signoff/mdet.limits.toml"
design  = "designs/mdet.json"

[files]
synth = "build/mdet/1_synth.v"
odb   = "build/mdet/6_final.odb"
gds   = "build/mdet/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "mdet_lane"
lef  = "build/mdet_lane/abstract/mdet_lane.lef"
gds  = "build/mdet_lane/6_final.gds"
lib  = { slow = "build/mdet_lane/abstract/mdet_lane_slow.lib", typical = "build/mdet_lane/abstract/mdet_lane_typical.lib", fast = "build/mdet_lane/abstract/mdet_lane_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mdet.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/mdet.sdc"]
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
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_prot"]
reason = "the slave gives every access the same treatment, so HPROT carries nothing for it"
