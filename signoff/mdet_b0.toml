# ============================================================================
# mdet_b0.toml
# Sign-off configuration of the detector top, release B0
# ============================================================================

include = ["signoff/mdet.limits.toml", "signoff/mdet.power.toml"]
design  = "designs/mdet.json"

# The build folder, which a run elsewhere names with -D build=FOLDER, the
# folder of the top's B0 round to judge (-D round=FOLDER) and that of the
# lane's B0 round, whose views, GDS and sign-off run stand for the lanes
[vars]
build      = "build"
round      = "mdet_b0"
lane_round = "mdet_lane_b0"

# The frozen netlist stays the synthesized one: every B0 round is proved
# equivalent to it, as A0 was.
[files]
synth = "$build/mdet/1_synth.v"
odb   = "$build/$round/12_final.odb"
gds   = "$build/$round/12_final.gds"

[[macro]]
name = "fakeram_256x128"

# The lane's views are written from the B0 lane's final database, one corner
# a session and without a driving cell on the clock port.
[[macro]]
name   = "mdet_lane"
lef    = "$build/$lane_round/final/mdet_lane.lef"
gds    = "$build/$lane_round/12_final.gds"
lib    = { slow = "$build/$lane_round/final/mdet_lane_slow.lib", typical = "$build/$lane_round/final/mdet_lane_typical.lib", fast = "$build/$lane_round/final/mdet_lane_fast.lib" }
report = "$build/signoff/mdet_lane_b0/report.json"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------

# B0 is reached by timing ECO rounds on the routed A0 top, so only sizes,
# Vt, pin swaps and buffers may differ. The clock tree keeps its cells,
# places and sinks. A round that resizes a clock buffer must list it under
# except, with its reason. The ECO scripts check the instance budget and
# the 5 um limit on moves, which this table does not cover.
[frozen]
start  = "$build/mdet/12_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the RTL, floorplan, macros, pins, power grid and clock tree of A0 stay frozen after netlist freeze"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# RELEASE=B0 sets the detector clock to 1069.5 ps, and the port budgets follow.
[[mode]]
name = "func"
sdc  = ["constraints/mdet.sdc"]
vars = { MODE = "func", RELEASE = "B0" }

[[mode]]
name = "shift"
sdc  = ["constraints/mdet.sdc"]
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

# The workload runs the detector clock at B0's period, since power and
# static drop are judged at the signed-off period. The feed points come from
# the top's own power file.
[power]
workload = "test=workload +period_ns=1.0695"

# ----------------------------------------------------------------------------
# Test logic added by the flow
# ----------------------------------------------------------------------------

# The top's scan flops in front of each lane chain feed the lanes' scan
# inputs, which the RTL ties to the scan_in ports. A lane reads them only
# while its scan enable is high, which its own sign-off proves, as its
# outputs equal its RTL with scan_en = 0, so they are held for the
# functional comparison at this level.
[[inserted]]
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis, and each lane chain starts and ends on a scan flop of the top"

[inserted.hold]
scan_en   = 0
test_mode = 0
"gen_lane[0].u_lane/scan_in[0]" = 0
"gen_lane[0].u_lane/scan_in[1]" = 0
"gen_lane[0].u_lane/scan_in[2]" = 0
"gen_lane[0].u_lane/scan_in[3]" = 0
"gen_lane[1].u_lane/scan_in[0]" = 0
"gen_lane[1].u_lane/scan_in[1]" = 0
"gen_lane[1].u_lane/scan_in[2]" = 0
"gen_lane[1].u_lane/scan_in[3]" = 0
"gen_lane[2].u_lane/scan_in[0]" = 0
"gen_lane[2].u_lane/scan_in[1]" = 0
"gen_lane[2].u_lane/scan_in[2]" = 0
"gen_lane[2].u_lane/scan_in[3]" = 0
"gen_lane[3].u_lane/scan_in[0]" = 0
"gen_lane[3].u_lane/scan_in[1]" = 0
"gen_lane[3].u_lane/scan_in[2]" = 0
"gen_lane[3].u_lane/scan_in[3]" = 0
"gen_lane[4].u_lane/scan_in[0]" = 0
"gen_lane[4].u_lane/scan_in[1]" = 0
"gen_lane[4].u_lane/scan_in[2]" = 0
"gen_lane[4].u_lane/scan_in[3]" = 0
"gen_lane[5].u_lane/scan_in[0]" = 0
"gen_lane[5].u_lane/scan_in[1]" = 0
"gen_lane[5].u_lane/scan_in[2]" = 0
"gen_lane[5].u_lane/scan_in[3]" = 0
"gen_lane[6].u_lane/scan_in[0]" = 0
"gen_lane[6].u_lane/scan_in[1]" = 0
"gen_lane[6].u_lane/scan_in[2]" = 0
"gen_lane[6].u_lane/scan_in[3]" = 0
"gen_lane[7].u_lane/scan_in[0]" = 0
"gen_lane[7].u_lane/scan_in[1]" = 0
"gen_lane[7].u_lane/scan_in[2]" = 0
"gen_lane[7].u_lane/scan_in[3]" = 0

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

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.start_req_reg", "u_ahb_slave.abort_req_reg", "u_ahb_slave.snap_req_reg",
          "u_pass_ctrl.start_ack_reg", "u_pass_ctrl.abort_ack_reg", "u_counters.snap_ack_reg",
          "u_pass_ctrl.busy_reg", "u_pass_ctrl.det_reset_reg", "u_pass_ctrl.list_stored_reg",
          "u_pass_ctrl.outcome[*]_reg"]
reason = "request and acknowledge levels of the four-phase handshakes, and status levels read by the fabric, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.shadow_redetect_reg", "u_ahb_slave.shadow_qam_bits[*]_reg",
          "u_ahb_slave.shadow_llr_shift[*]_reg", "u_ahb_slave.shadow_llr_clip[*]_reg",
          "u_ahb_slave.shadow_count[*]_reg", "u_ahb_slave.snap_select[*]_reg",
          "u_pass_ctrl.start_result[*]_reg", "u_counters.snapshot[*]_reg"]
reason = "held from before a request is raised until its acknowledge returns, and loaded on the far side only in a cycle that the synchronized request or acknowledge enables"
