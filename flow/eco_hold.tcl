# ============================================================================
# eco_hold.tcl
# Hold check of the routed ECO on its extracted wires
# ============================================================================

# Third session of the ECO, for a level whose settings give eco_final_hold.
# The first session times the nets that its repair edits on their old
# wires, since a routed database has no other parasitics, and one such net
# of run T18 lost 38.4 ps of hold once it was routed again. Slew is
# repaired again on the extracted wires, endpoints under eco_final_hold
# get a delay cell in front of the register pin, where setup allows it,
# and the session saves 11_eco_hold_patch.odb with the nets to route, which
# flow/eco_route.tcl routes in a session of its own (ECO_PASS=hold).
# Routed in this session, after a caught stop on a pin without access
# point, run T21's hold cells left 1,138 markers, and the full route that
# followed in the same session left 1,138 again; the route session, which
# starts from a saved database, has ended every run of the top clean.
# Only the nets that this session changes lose their wires. Run T22's
# route of every signal net moved hold on endpoints that the session had
# left above its margin: 2 endpoints read -2.6 ps at SS after it.

set ::clock_tree_built 1
set routed_stage 1
source flow/open.tcl
source flow/block_views.tcl
source flow/eco_procs.tcl
file delete -force $build/11_eco_hold_patch.odb $build/11_eco_hold_full.odb \
  $build/11_eco_hold_full_markers.odb
open_routed $build/11_eco.odb $build/11_eco.spef 1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_thread_count $route_threads
set_wire_rc -clock -layer $clock_wire_layer

if {![grt::have_routes]} {
  utl::error FLW 126 "11_eco.odb holds no global routes"
}

# The figures before the hold cells, which the route session compares.
set before [timing_summary $build/reports/11_eco_hold_before.rpt]
set channel [open $build/reports/11_eco_hold_before.dict w]
puts $channel $before
close $channel

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# The first session's slew repair also judges edited nets on their old
# wires: run T19 kept 5 pins of column 3's tone stage at up to 340.6 ps
# against 320 ps after routing. They are repaired here on the extracted
# wires, and their nets are routed with the hold cells' below: first each
# load pin over the limit gets a buffer halfway along its net
# (split_slew_nets), then repair_design, which times the nets that it
# edits by wire load models, runs with the port nets held.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set connections [net_connections]

set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
if {[info exists layer_adjustments]} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -start_incremental

# A load pin over the limit on the extracted wires, on a port net too, gets
# one buffer halfway along its net first: run T26's first route left a
# list stream input's wire buffer at 325.7 ps at SS against 320 ps.
set slew_pins [sta::max_slew_violation_count]
set slew_splits 0
if {$slew_pins && [info exists eco_slew_buffer]} {
  set slew_splits [split_slew_nets $eco_slew_buffer eco_slew all]
  utl::info FLW 253 "$slew_splits nets split for slew on the extracted wires"
}
# Port nets are then held for repair_design, as in the first session: run
# T20's session buffered 20 of the list stream's port nets, whose new
# wires shorted at the dense pins of the west edge, and its route did not
# converge.
set port_nets [hold_port_nets]
if {$slew_pins} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
}
set repaired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr repaired
  }
}
utl::info FLW 132 "$slew_pins slew violations on the extracted wires, $repaired cells added or resized"

# ----------------------------------------------------------------------------
# Early port registers on no clock gate
# ----------------------------------------------------------------------------

# The first session balances port registers below clock gates by their
# group, and moves the clock buffers of late ones higher on estimates: in
# run T26 it hung the leaf buffers of scan retiming registers read 46 to
# 66 ps late two levels higher for an estimated 69.3 ps, and sign-off read
# them up to 61.3 ps ahead of the mean, with u_llr_out/llr_valid_reg and a
# reset synchronizer stage, against 5% of the period. On the first route's
# extracted clock nets this session read the same arrivals as sign-off did
# on that layout, and each port register on no clock gate that lies more
# than eco_port_early ahead of the mean gets stages of the clock delay cell
# at its own clock pin, as many as bring it nearest the mean and setup from
# it allows. Hold at its inputs is then repaired with the rest below. The
# slew repair above edits no clock net, and all arrivals are read before
# the first stage, since an edited clock net loses its extracted
# parasitics.
set register_stages 0
if {[info exists eco_port_early]} {
  set register_mean [mean_clock_arrival clk slow]
  set early_pins [dict create]
  set ports_found [port_register_clock_pins $eco_port_early_skip]
  utl::info FLW 254 "[llength $ports_found] port registers on clk, from every port but $eco_port_early_skip"
  foreach iterm $ports_found {
    if {[clock_gate_of $iterm] ne "NULL"} {
      continue
    }
    set name [[$iterm getInst] getName]
    set early [expr {$register_mean - [clock_latency [sta::find_pin $name/CLK]]}]
    if {$early > $eco_port_early} {
      dict set early_pins $name [list $iterm $early]
    }
  }
  foreach name [lsort [dict keys $early_pins]] {
    lassign [dict get $early_pins $name] iterm early
    set launch [find_timing_paths -from [list [sta::find_pin $name/CLK]] -path_delay max -group_path_count 1]
    set room [expr {[llength $launch] ? [sta::time_sta_ui [[lindex $launch 0] slack]] - $eco_setup_margin : 0.0}]
    set count [expr {max(0, min(round($early / $eco_clock_delay_step), int(floor($room / ($eco_clock_delay_step * 1.1)))))}]
    utl::info FLW 251 [format "%s: port register %.1f ps ahead of the mean %.1f ps on no clock gate, setup room %.1f ps, %d stages" \
      $name $early $register_mean $room $count]
    lassign [$iterm getAvgXY] found x y
    for {set stage 0} {$stage < $count} {incr stage} {
      insert_buffer -buffer_cell $clock_delay_cell -load_pins [sta::find_pin $name/CLK] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_register_delay -net_name eco_register_delay_net
      incr register_stages
    }
  }
  utl::info FLW 252 "$register_stages clock delay stages added at [dict size $early_pins] early port registers on no clock gate"
}

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------

# Each endpoint under the margin gets a delay cell in front of its pin,
# and again in the next round while it stays under: run T21's route
# session left the scan input retiming registers 36.5 ps short of hold at
# SS, more than one cell gives.
foreach net $port_nets {
  $net setDoNotTouch 0
}
set rounds [expr {[info exists eco_final_hold_rounds] ? $eco_final_hold_rounds : 1}]
set hold_cell [lindex $hold_delay_cells 0]
unset_dont_use $hold_cell
lassign [insert_delay_cells $hold_cell $eco_final_hold $rounds eco_final_hold] index endpoints round
utl::info FLW 127 "$endpoints endpoints under [format %.1f $eco_final_hold] ps of hold on the extracted wires"
set_dont_use $hold_cell
utl::info FLW 139 "$index delay cells in $round rounds at the hold endpoints"
set left [report_hold_left $eco_final_hold $build/reports/11_eco_hold_left.rpt]
utl::info FLW 145 "$left endpoints left under [format %.1f $eco_final_hold] ps of hold, see 11_eco_hold_left.rpt"

set record [open $build/reports/eco.txt a]
puts $record ""
puts $record [format "%-22s %d" final_slew_splits $slew_splits]
puts $record [format "%-22s %d" final_register_delay_stages $register_stages]
puts $record [format "%-22s %d" final_slew_cells $repaired]
puts $record [format "%-22s %d" final_hold_endpoints $endpoints]
puts $record [format "%-22s %d" final_hold_cells $index]
puts $record [format "%-22s %d" final_hold_left $left]
close $record
if {!$index && !$repaired && !$register_stages} {
  utl::info FLW 140 "no cell added or resized: 11_eco.odb stands, and nothing is saved to route"
  exit
}

# Only new and resized cells may move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::teeStringBegin
check_placement -verbose
set violations [string trim [utl::teeStringEnd]]
if {$violations ne ""} {
  utl::error FLW 128 "placement is not legal after the hold cells: $violations"
}
global_connect

global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_hold.rpt \
  -allow_congestion -verbose

# Nets whose pins changed, and every net of a resized cell, lose their
# wires. The first session's eco_reroute_all is not followed here: the
# route session routes every signal net again only after a stop or
# markers, in a session of its own.
set reroute [dict create]
foreach net [$block getNets] {
  if {[is_signal $net] && (![dict exists $connections [$net getName]]
      || [dict get $connections [$net getName]] ne [net_pins $net])} {
    dict set reroute [$net getName] $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [is_signal $net]} {
        dict set reroute [$net getName] $net
      }
    }
  }
}
set destroyed 0
dict for {name net} $reroute {
  incr destroyed [destroy_wire $net]
}
set to_route [open_nets]
utl::info FLW 129 "$destroyed wires removed, $to_route nets to route"

set record [open $build/reports/eco.txt a]
puts $record [format "%-22s %d" final_nets_routed $to_route]
close $record

check_macros
check_supply
save_stage 11_eco_hold_patch.odb
