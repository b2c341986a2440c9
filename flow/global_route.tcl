# ============================================================================
# global_route.tcl
# Global routing and congestion after hold repair
# ============================================================================

set ::clock_tree_built 1
source flow/open.tcl
source flow/block_views.tcl
open_stage 9_hold.odb

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The reserved band is an M6 obstruction of the floorplan, which the router
# treats as blocked, so no lane wire enters the top's tracks.
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
if {[info exists layer_adjustments]} {
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
utl::teeStringBegin
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $build/reports/congestion.rpt -allow_congestion -verbose
set messages [utl::teeStringEnd]

# The router's usage table ends with the totals and the overflow left.
if {![regexp -line {^Total\s.*$} $messages totals]} {
  utl::error FLW 80 "no usage totals in the global route's report"
}
set record [open $build/reports/global_route.txt w]
puts $record "layer  resource  demand  usage  overflow (H / V / total)"
puts $record $totals
close $record

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

# The routed wires load the drivers more than the placement estimate did,
# so slew, setup and hold are repaired again, and the changed nets rerouted.
if {[info exists route_repair] && $route_repair} {
  if {![info exists route_hold_margin]} {
    set route_hold_margin $hold_margin
  }
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $route_hold_margin -setup_margin $setup_margin -verbose
  set_dont_use $hold_delay_cells
  detailed_placement -max_displacement $max_displacement
  global_connect
  global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt \
    -allow_congestion -verbose
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_constraints
check_macros
check_supply

report_stage 10_global_route
save_stage 10_global_route.odb
