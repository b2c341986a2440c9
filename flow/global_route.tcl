# ============================================================================
# global_route.tcl
# Global routing and congestion after hold repair
# ============================================================================

set ::clock_tree_built 1
source flow/open.tcl
open_stage 9_hold.odb

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The reserved band is an M6 obstruction of the floorplan, which the router
# treats as blocked, so no lane wire enters the top's tracks.
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $build/reports/congestion.rpt -allow_congestion -verbose

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_constraints
check_macros
check_supply

report_stage 10_global_route
save_stage 10_global_route.odb
