# ============================================================================
# global_route.tcl
# Global routing and congestion after hold repair
# ============================================================================

set ::clock_tree_built 1
source flow/open.tcl
source flow/block_views.tcl
open_stage 9_hold.odb

# ----------------------------------------------------------------------------
# Memory pin edges
# ----------------------------------------------------------------------------

# The router dropped M5 wires to M4 on tracks just inside a memory's pin
# edge, so that the via's M4 landing shorted the memory's M4 obstruction
# (run L5). An M5 obstruction over that strip keeps such vias out.
if {[info exists sram_pin_keepout]} {
  lassign $sram_pin_keepout keepout_layer keepout_width
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $keepout_layer]
  set strip [expr {round($keepout_width * [$block getDbUnitsPerMicron])}]
  set strips 0
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set pin_box [$iterm getBBox]
        break
      }
    }
    if {[$pin_box xMin] == [$box xMin]} {
      set x0 [$box xMin]
      set x1 [expr {$x0 + $strip}]
    } elseif {[$pin_box xMax] == [$box xMax]} {
      set x1 [$box xMax]
      set x0 [expr {$x1 - $strip}]
    } else {
      utl::error FLW 126 "[$inst getName] has no pin on its left or right edge"
    }
    odb::dbObstruction_create $block $layer $x0 [$box yMin] $x1 [$box yMax]
    incr strips
  }
  utl::info FLW 127 "$strips memory pin edges kept clear on $keepout_layer"
}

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
