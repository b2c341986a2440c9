# ============================================================================
# pdn_top.tcl
# Top supply grid on M7 to M9, rails and lane taps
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

# The top's own cells take their rails from the M7 straps through via stacks;
# M3 to M6 stay free for signals, M6 over the lanes' bands included.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
dict with m7_strap {
  add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
dict with m8_strap {
  add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
dict with m9_strap {
  add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
# The via stacks from M2 to M7 take the same cut pitch: at the kit's default
# their V6 cuts stood 34 nm apart, where the deck wants 45 (76,363 markers
# of V6.S.1-2-3 in run T18). The pitch spaces the lower cuts of the stack
# too, which keeps at least seven cuts on every level.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}

# The kit's default via arrays break its cut spacing from M8 to M9.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# The M7 straps cross each lane and take in its M6 supply pins, with the cut
# pitch that V6 spacing needs.
define_pdn_grid -name lanes -macro -cells $lane_master -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_supply
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 3_pdn.odb
