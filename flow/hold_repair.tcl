# ============================================================================
# hold_repair.tcl
# Hold repair at the fast corner after the clock tree
# ============================================================================

set ::clock_tree_built 1
source flow/open.tcl
source flow/block_views.tcl
open_stage 8_cts.odb

set block [ord::get_db_block]

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Both corners stay loaded, so the buffers that fix the fast corner are
# placed where the slow corner's setup allows.
set cells_before [llength [$block getInsts]]
set repair_options {}
if {[info exists hold_buffer_percent]} {
  lappend repair_options -max_buffer_percent $hold_buffer_percent
}
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose {*}$repair_options
set_dont_use $hold_delay_cells

detailed_placement -max_displacement $max_displacement
utl::teeStringBegin
check_placement -verbose
set violations [string trim [utl::teeStringEnd]]
if {$violations ne ""} {
  utl::error FLW 41 "placement is not legal: $violations"
}
estimate_parasitics -placement

set record [open $build/reports/hold.txt w]
puts $record "instances_before     $cells_before"
puts $record "instances_after      [llength [$block getInsts]]"
puts $record "hold_buffers         [expr {[llength [$block getInsts]] - $cells_before}]"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $record [format "setup_slack_%-6s   %.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts $record [format "hold_slack_%-6s    %.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $record

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_constraints
check_macros
check_supply

report_stage 9_hold
save_stage 9_hold.odb
