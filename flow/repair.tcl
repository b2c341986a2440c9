# ============================================================================
# repair.tcl
# Port buffers, electrical repair and setup repair after placement
# ============================================================================

source flow/open.tcl
open_stage 5_global_place.odb

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical
# ----------------------------------------------------------------------------

# Every switching port gets its own buffer next to the pin.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# A pin can face a macro or a channel without rows, where its buffer is
# first put. The buffers are legalized before the wires are repaired, or
# repair buffers the wire to that spot and legalization then moves both far
# apart.
if {$rows_by_column} {
  move_into_rows
}
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
if {$rows_by_column} {
  move_into_rows
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
if {$rows_by_column} {
  move_into_rows
}
estimate_parasitics -placement

global_connect
report_stage 6_repair
save_stage 6_repair.odb
