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

# Static test inputs that the flow holds by case analysis are nets like any
# other to the cells that they drive, and sign-off judges their slew at
# every pin. Both the port buffer and electrical repair skip a net under
# case analysis, so it is lifted for both and set again before setup
# repair: run T18 left test_mode unbuffered, at up to 5.93 ns of slew on
# the reset synchronizers across the die.
if {![info exists static_inputs]} {
  set static_inputs {}
}
foreach {port value} $static_inputs {
  unset_case_analysis [get_ports $port]
}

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
foreach {port value} $static_inputs {
  set_case_analysis $value [get_ports $port]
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
