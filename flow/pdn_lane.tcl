# ============================================================================
# pdn_lane.tcl
# Lane supply grid: rails, M5 and M6 straps, macro taps
# ============================================================================

source flow/open.tcl
open_stage 2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M6 straps stop at the band's obstruction, so the supply pins lie over
# the logic strip only.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
dict with m5_strap {
  add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
dict with m6_strap {
  add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The M5 straps cross the macros' M4 rails and take them in.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_supply
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 3_pdn.odb
