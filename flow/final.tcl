# ============================================================================
# final.tcl
# Fill, final checks, database and hand-off files
# ============================================================================

set ::clock_tree_built 1
set routed_stage 1
source flow/open.tcl
source flow/block_views.tcl
source flow/final_procs.tcl
if {[info exists eco_touch_hold]} {
  open_stage 11_touch.odb
} elseif {[info exists routed_eco] && $routed_eco} {
  open_stage 11_eco.odb
} else {
  open_stage 11_detail_route.odb
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect

utl::teeStringBegin
check_placement -verbose
set violations [string trim [utl::teeStringEnd]]
if {$violations ne ""} {
  utl::error FLW 90 "placement is not legal after fill: $violations"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set antennas [check_antennas -report_file $build/reports/12_antenna.txt]
if {$antennas} {
  utl::error FLW 91 "$antennas antenna violations, see $build/reports/12_antenna.txt"
}
check_constraints
check_macros
check_supply

# ----------------------------------------------------------------------------
# Database, DEF, netlist and parasitics
# ----------------------------------------------------------------------------

write_final_files

report_stage 12_final
