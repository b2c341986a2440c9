# ============================================================================
# eco_touch.tcl
# Touch stage: the last hold misses of the routed ECO, with no wire moved
# ============================================================================

# The routed ECO's last route is a full detailed route of every signal net
# (flow/eco_route.tcl, ECO_PASS=hold_full), which moves hold on endpoints
# that the hold session had left with margin: run T23 read -0.1 ps at FF on
# one of them after it. A route of a few changed nets does not end clean on
# this design (flow/config/mdet.tcl, ECO), so this stage adds no cell and
# moves no wire. It times 11_eco.odb on its extracted wires; the driver of
# each pin over its slew limit is swapped to its twin at the next faster
# threshold voltage, while hold through it keeps eco_touch_hold, and each
# endpoint under eco_touch_hold gets cells of its worst hold path swapped to
# their twins at the next slower one (eco_touch_vt_steps), while setup
# through each keeps eco_hold_setup_margin. A twin has the same size, pins
# and obstructions on routing and cut layers. The
# database is saved as 11_touch.odb, and the ECO's SPEF stands for it as
# 11_touch.spef.

set ::clock_tree_built 1
set routed_stage 1
source flow/open.tcl
source flow/block_views.tcl
source flow/eco_procs.tcl
file delete -force $build/11_touch.odb $build/11_touch.spef
open_routed $build/11_eco.odb $build/11_eco.spef 1

set block [ord::get_db_block]
set_thread_count $route_threads
set_wire_rc -clock -layer $clock_wire_layer

set before [timing_summary $build/reports/11_touch_before.rpt]

set places [instance_places]
set connections [net_connections]

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------

# Slew first, since a faster driver takes hold from the paths through it,
# and then hold, whose swaps may add no slew violation.
lassign [swap_slew_drivers $eco_touch_hold $eco_touch_vt_steps] slew_swapped slew_pins
utl::info FLW 160 "[llength $slew_swapped] drivers swapped at $slew_pins pins over the slew limit"
lassign [swap_hold_cells $eco_touch_hold $eco_hold_setup_margin $eco_touch_vt_steps] hold_swapped endpoints left
utl::info FLW 157 "[llength $hold_swapped] cells swapped at $endpoints endpoints under [format %.1f $eco_touch_hold] ps of hold"
set swapped [concat $slew_swapped $hold_swapped]
set still [report_hold_left $eco_touch_hold $build/reports/11_touch_left.rpt]
utl::info FLW 145 "$still endpoints left under [format %.1f $eco_touch_hold] ps of hold, see 11_touch_left.rpt"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Nothing but the swapped cells' masters may differ: no cell added,
# removed or moved, and no net's pins changed, so every wire stands
# (tests/touch_guard.sh plants each such change).
set changed [touch_changes $places $connections $swapped]
if {[llength $changed]} {
  utl::error FLW 158 "the touch changed more than masters: [join [lrange $changed 0 9] {; }]"
}

check_macros
check_supply
save_stage 11_touch.odb
file copy -force $build/11_eco.spef $build/11_touch.spef

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set after [timing_summary $build/reports/11_touch_after.rpt]
set record [open $build/reports/touch.txt w]
puts $record [format "%-22s %d" touch_slew_pins $slew_pins]
puts $record [format "%-22s %d" touch_slew_swaps [llength $slew_swapped]]
puts $record [format "%-22s %d" touch_hold_endpoints $endpoints]
puts $record [format "%-22s %d" touch_hold_swaps [llength $hold_swapped]]
puts $record [format "%-22s %d" touch_hold_left $still]
puts $record ""
write_figures $record touch_ $before $after
puts $record ""
foreach name $swapped {
  puts $record "swapped $name [[[$block findInst $name] getMaster] getName]"
}
close $record

report_stage 11_touch
