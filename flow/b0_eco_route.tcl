# ============================================================================
# b0_eco_route.tcl
# B0 timing ECO round: routing, fill and hand-off files
# ============================================================================

# Second session of a B0 round (flow/b0_eco.tcl is the first). It routes
# the nets that the first session left without wires, fills the rows, and
# writes the round's database, DEF, netlist, SDC and SPEF beside
# b0_patch.odb.

set ::clock_tree_built 1
set routed_stage 1
set ::env(RELEASE) B0
source flow/open.tcl
source flow/eco_procs.tcl
source flow/final_procs.tcl

if {[info exists b0_block_libs]} {
  set block_libs $b0_block_libs
}

set build [file normalize [expr {[info exists ::env(B0_DIR)] ? $::env(B0_DIR) : "$build/../${design}_b0"}]]

# With B0_PASS=full this session routes b0_full.odb, whose signal wires the
# first route session removed, and with B0_PASS=markers b0_full_markers.odb,
# the region of the markers that the full route left, as the A0 ECO's fifth
# and sixth sessions do (flow/eco_route.tcl); each exits if its database
# was not left to it.
set pass [expr {[info exists ::env(B0_PASS)] ? $::env(B0_PASS) : ""}]
set inputs [dict create "" b0_patch.odb full b0_full.odb markers b0_full_markers.odb]
if {![dict exists $inputs $pass]} {
  utl::error FLW 232 "B0_PASS is '$pass': it is unset, full or markers"
}
set input [dict get $inputs $pass]
if {$pass ne "" && ![file exists $build/$input]} {
  utl::info FLW 233 "$input was not left to this session"
  exit
}
open_stage $input

set block [ord::get_db_block]
set b0_threads [expr {[info exists ::env(B0_THREADS)] ? $::env(B0_THREADS) : 4}]
set_thread_count $b0_threads
set_wire_rc -clock -layer $clock_wire_layer

if {![grt::have_routes]} {
  utl::error FLW 220 "b0_patch.odb holds no global routes"
}

set channel [open $build/reports/b0_patch.dict]
set figures [read $channel]
close $channel

# Every net to route must have the guides of the first session's
# incremental global route.
set to_route [nets_to_route]

set drc_report $build/reports/b0_drc.rpt
set route_options [list -output_drc $drc_report -verbose 1]
if {[info exists route_iterations]} {
  lappend route_options -droute_end_iter $route_iterations
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# A level whose settings send the hold session's nets to a full route at
# once does the same with the round's: no route of changed nets on the
# routed top has ended clean (flow/config/mdet.tcl, ECO).
if {$pass eq "" && [info exists eco_final_full_route] && $eco_final_full_route} {
  utl::info FLW 234 "[destroy_signal_wires] signal nets left to the full route of a new session"
  save_stage b0_full.odb
  exit
}
if {$pass eq "markers"} {
  set region [nets_near_markers $build/reports/b0_full_drc.rpt $eco_marker_window]
  dict for {name net} $region {
    destroy_wire $net
  }
  utl::info FLW 235 "[dict size $region] nets within $eco_marker_window um of the markers to route again"
  nets_to_route
  set routed [dict create access_nets [route $route_options] marker_retry [dict size $region] \
    full_reroute 0 violations [count_lines $drc_report {^\s*violation type:}] deferred 0]
} else {
  set defer [expr {$pass eq "full" && [info exists eco_marker_window] ? 2 : 0}]
  set routed [route_changed_nets $route_options $drc_report $defer]
}
set access_nets  [dict get $routed access_nets]
set marker_retry [dict get $routed marker_retry]
set full_reroute [dict get $routed full_reroute]
set violations   [dict get $routed violations]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set unrouted [open_nets]
# A port net that reaches no instance pin has nothing to route.
set bare_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [is_signal $net] && [llength [$net getITerms]] && [$net getWire] eq "NULL"} {
    lappend bare_ports [$bterm getName]
  }
}

# The full route's markers go to a session of their own (B0_PASS=markers).
if {$violations > 0 && $pass eq "full" && [info exists eco_marker_window]} {
  file copy -force $drc_report $build/reports/b0_full_drc.rpt
  save_stage b0_full_markers.odb
  utl::warn FLW 236 "$violations DRC markers left to the marker session, see $drc_report"
  exit
}

# A database with markers is kept apart for analysis, and the round fails.
if {$violations} {
  save_stage b0_markers.odb
  utl::error FLW 225 "$violations DRC markers remain after the round, see $drc_report"
}
if {$unrouted} {
  utl::error FLW 226 "$unrouted nets have no wires after the round"
}
if {[llength $bare_ports]} {
  utl::error FLW 227 "port nets without wires: [join $bare_ports]"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect

utl::teeStringBegin
check_placement -verbose
set placement [string trim [utl::teeStringEnd]]
if {$placement ne ""} {
  utl::error FLW 228 "placement is not legal after fill: $placement"
}

set antennas [check_antennas -report_file $build/reports/b0_antenna.txt]
if {$antennas} {
  utl::error FLW 229 "$antennas antenna violations, see $build/reports/b0_antenna.txt"
}
check_constraints
check_macros
check_supply

# ----------------------------------------------------------------------------
# Database, DEF, netlist and parasitics
# ----------------------------------------------------------------------------

set renamed [write_final_files]

# ----------------------------------------------------------------------------
# Timing after repair
# ----------------------------------------------------------------------------

set after [timing_summary $build/reports/b0_after.rpt]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  dict set after tns_$corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

# One line a round, the earlier rounds' lines first. Instance counts are
# taken against the A0 database, slacks in ps.
set before [dict get $figures before]
set columns {round added removed resized moved move_um
             setup_slow_before setup_slow_after tns_slow_before tns_slow_after
             setup_fast_before setup_fast_after tns_fast_before tns_fast_after
             hold_slow_before hold_slow_after hold_fast_before hold_fast_after drc}
set line [format "%5d %5d %7d %7d %5d %7.2f" [dict get $figures round] [dict get $figures added] \
  [dict get $figures removed] [dict get $figures resized] [dict get $figures moved] \
  [dict get $figures largest_move]]
foreach key {setup_slow tns_slow setup_fast tns_fast hold_slow hold_fast} {
  append line [format " %17.1f %16.1f" [dict get $before $key] [dict get $after $key]]
}
append line [format " %5d" $violations]

set header [format "%5s %5s %7s %7s %5s %7s" {*}[lrange $columns 0 5]]
foreach {first last} [lrange $columns 6 end-1] {
  append header [format " %17s %16s" $first $last]
}
append header [format " %5s" drc]

set record [open $build/reports/b0_rounds.txt w]
puts $record $header
foreach earlier [dict get $figures history] {
  puts $record $earlier
}
puts $record $line
close $record

set record [open $build/reports/b0_eco.txt w]
foreach key {round added removed resized moved largest_move changed budget buffered restored nets_changed nets_routed} {
  puts $record [format "%-22s %s" $key [dict get $figures $key]]
}
puts $record [format "%-22s %d" access_retry_nets $access_nets]
puts $record [format "%-22s %d" marker_retry_nets $marker_retry]
puts $record [format "%-22s %d" full_reroute_nets $full_reroute]
puts $record [format "%-22s %d" drc_violations $violations]
puts $record [format "%-22s %d" antenna_violations $antennas]
puts $record [format "%-22s %d" renamed $renamed]
puts $record ""
write_figures $record "" $before $after
close $record

foreach corner {slow fast} {
  if {[dict get $after setup_$corner] < 0.0 || [dict get $after hold_$corner] < 0.0} {
    utl::warn FLW 231 [format "%s corner after the round: setup %.1f ps, hold %.1f ps" $corner \
      [dict get $after setup_$corner] [dict get $after hold_$corner]]
  }
}

report_stage 12_final
