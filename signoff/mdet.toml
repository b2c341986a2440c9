# ============================================================================
# mdet.toml
# Sign-off configuration of the detector top
# ============================================================================

include = ["signoff/mdet.limits.toml", "signoff/mdet.power.toml"]
design  = "designs/mdet.json"

# The build folder, which a run elsewhere names with -D build=FOLDER, and
# the folder of the lane's views: abstract for the placed top's early run,
# abstract_cts with the hold-repaired lane's clock latency, and final for
# sign-off of the routed top.
[vars]
build      = "build"
lane_views = "abstract"

[files]
synth = "$build/mdet/1_synth.v"
odb   = "$build/mdet/12_final.odb"
gds   = "$build/mdet/12_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "mdet_lane"
lef  = "$build/mdet_lane/$lane_views/mdet_lane.lef"
gds  = "$build/mdet_lane/12_final.gds"
lib  = { slow = "$build/mdet_lane/$lane_views/mdet_lane_slow.lib", typical = "$build/mdet_lane/$lane_views/mdet_lane_typical.lib", fast = "$build/mdet_lane/$lane_views/mdet_lane_fast.lib" }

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

[[allow]]
what   = "unread_input"
names  = ["ahb_wdata[12]", "ahb_wdata[13]", "ahb_wdata[14]", "ahb_wdata[15]",
          "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]",
          "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]",
          "ahb_wdata[31]"]
reason = "no register of the map has a field in write data bits 15 to 12 or 31 to 23"
