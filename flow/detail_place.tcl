# ============================================================================
# detail_place.tcl
# Legal placement, local improvement and placed timing
# ============================================================================

source flow/open.tcl
open_stage 6_repair.odb

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement -max_displacement $max_displacement
improve_placement -max_displacement $max_displacement
optimize_mirroring

utl::teeStringBegin
check_placement -verbose
set violations [string trim [utl::teeStringEnd]]
if {$violations ne ""} {
  utl::error FLW 40 "placement is not legal: $violations"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
estimate_parasitics -placement
check_constraints
check_macros
check_supply

report_stage 7_place
save_stage 7_place.odb
