# ============================================================================
# eco_route.tcl
# Timing ECO on the routed lane: detailed routing of the changed nets
# ============================================================================

# Second session of the ECO (flow/eco.tcl is the first). It routes the nets
# that the first session left without wires, along the guides saved with
# 11_eco_patch.odb, and saves 11_eco.odb only when no marker is left.
# With ECO_PASS=hold it routes the hold session's 11_eco_hold_patch.odb
# (flow/eco_hold.tcl) in the same way, and its reports and figures carry
# the hold session's names. The hold session leaves the wires of the nets
# that it did not change, and if their route stops or leaves markers after
# one retry, this session removes every signal wire but the clock's and
# saves 11_eco_hold_full.odb, which ECO_PASS=hold_full routes in a new
# session: routed in the session that had stopped, run T21's full route
# left 1,138 markers. With eco_final_full_route that full route is taken
# at once, without a route of the changed nets. Where the settings give
# eco_marker_window, markers that the full route leaves after its retry
# are saved with 11_eco_hold_full_markers.odb, and ECO_PASS=hold_markers
# routes again, in a new session, their nets and those of the cells
# around them. ECO_PASS=markers does the same for the first session's
# route (11_eco_markers.odb).

set ::clock_tree_built 1
set routed_stage 1
source flow/open.tcl
source flow/block_views.tcl
source flow/eco_procs.tcl

set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : ""}]
set defer 0
if {$pass eq ""} {
  set patch       11_eco_patch.odb
  set stage_name  11_eco
  set prefix      ""
  set after_name  11_eco_after
  set before_name 11_eco_before
} elseif {$pass eq "hold"} {
  set patch       11_eco_hold_patch.odb
  set stage_name  11_eco_hold
  set prefix      final_
  set after_name  11_eco_hold
  set before_name 11_eco_hold_before
  set defer       1
} elseif {$pass eq "hold_full"} {
  set patch       11_eco_hold_full.odb
  set stage_name  11_eco_hold_full
  set prefix      final_full_
  set after_name  11_eco_hold_full
  set before_name 11_eco_hold_before
  set defer       [expr {[info exists eco_marker_window] ? 2 : 0}]
} elseif {$pass eq "markers"} {
  set patch       11_eco_markers.odb
  set stage_name  11_eco_markers
  set prefix      markers_
  set after_name  11_eco_markers
  set before_name 11_eco_before
  set markers     11_eco_drc.rpt
} elseif {$pass eq "hold_markers"} {
  set patch       11_eco_hold_full_markers.odb
  set stage_name  11_eco_hold_markers
  set prefix      final_markers_
  set after_name  11_eco_hold_markers
  set before_name 11_eco_hold_before
  set markers     11_eco_hold_full_drc.rpt
} else {
  utl::error FLW 141 "ECO_PASS is '$pass': it is unset, markers, hold, hold_full or hold_markers"
}
if {$pass eq ""} {
  file delete -force $build/11_eco_markers.odb
}
if {$pass eq "hold" && ![file exists $build/$patch]} {
  utl::info FLW 142 "the hold session saved no database to route: 11_eco.odb stands"
  exit
}
if {$pass eq "hold_full" && ![file exists $build/$patch]} {
  utl::info FLW 144 "no full route was left to this session: 11_eco.odb stands"
  exit
}
if {$pass in {markers hold_markers} && ![file exists $build/$patch]} {
  utl::info FLW 161 "no markers were left to this session: 11_eco.odb stands"
  exit
}
open_stage $patch

set block [ord::get_db_block]
set_thread_count $route_threads
set_wire_rc -clock -layer $clock_wire_layer

if {![grt::have_routes]} {
  utl::error FLW 120 "$patch holds no global routes"
}

# Every net to route must have the guides of the first session's
# incremental global route.
set to_route [nets_to_route]

# With eco_final_full_route the hold session's nets are not routed here:
# every signal wire but the clock's goes, for the fifth session's full
# route.
if {$pass eq "hold" && [info exists eco_final_full_route] && $eco_final_full_route} {
  set removed [destroy_signal_wires]
  utl::info FLW 146 "$removed signal nets left to the full route of a new session"
  set record [open $build/reports/eco.txt a]
  puts $record [format "%-22s %d" ${prefix}deferred_nets $removed]
  close $record
  save_stage 11_eco_hold_full.odb
  exit
}

set drc_report $build/reports/${stage_name}_drc.rpt
set route_options [list -output_drc $drc_report -verbose 1]
if {[info exists route_iterations]} {
  lappend route_options -droute_end_iter $route_iterations
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

if {$pass in {markers hold_markers}} {
  # The markers that the full route left, and every net of the cells
  # within eco_marker_window of them, are routed again, in a session of
  # their own; no full route follows.
  set region [nets_near_markers $build/reports/$markers $eco_marker_window]
  dict for {name net} $region {
    destroy_wire $net
  }
  utl::info FLW 162 "[dict size $region] nets within $eco_marker_window um of the markers to route again"
  nets_to_route
  set routed [dict create access_nets [route $route_options] marker_retry [dict size $region] \
    full_reroute 0 violations [count_lines $drc_report {^\s*violation type:}] deferred 0]
} else {
  set routed [route_changed_nets $route_options $drc_report $defer]
}
set access_nets  [dict get $routed access_nets]
set marker_retry [dict get $routed marker_retry]
set full_reroute [dict get $routed full_reroute]
set violations   [dict get $routed violations]

if {[dict get $routed deferred]} {
  set record [open $build/reports/eco.txt a]
  puts $record [format "%-22s %d" ${prefix}access_retry_nets $access_nets]
  puts $record [format "%-22s %d" ${prefix}marker_retry_nets $marker_retry]
  puts $record [format "%-22s %d" ${prefix}drc_violations $violations]
  puts $record [format "%-22s %d" ${prefix}deferred_nets $full_reroute]
  close $record
  save_stage 11_eco_hold_full.odb
  exit
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set antenna_report $build/reports/${stage_name}_antenna.txt
set antennas [check_antennas -report_file $antenna_report]
if {$antennas && [info exists antenna_diode]} {
  repair_antennas $antenna_diode -iterations 3
  incr access_nets [route $route_options]
  set violations [count_lines $drc_report {^\s*violation type:}]
  set antennas [check_antennas -report_file $antenna_report]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set unrouted [open_nets]

# Every port's signal net that reaches an instance pin keeps a wire. The
# top's unused AHB inputs (ahb_prot, some ahb_wdata bits) reach none, and
# never had a wire (run T18).
set bare_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [is_signal $net] && [llength [$net getITerms]] && [$net getWire] eq "NULL"} {
    lappend bare_ports [$bterm getName]
  }
}

set record [open $build/reports/eco.txt a]
puts $record [format "%-22s %d" ${prefix}access_retry_nets $access_nets]
puts $record [format "%-22s %d" ${prefix}marker_retry_nets $marker_retry]
puts $record [format "%-22s %d" ${prefix}full_reroute_nets $full_reroute]
puts $record [format "%-22s %d" ${prefix}drc_violations $violations]
puts $record [format "%-22s %d" ${prefix}antenna_violations $antennas]
puts $record [format "%-22s %d" ${prefix}unrouted_nets $unrouted]
puts $record [format "%-22s %d" ${prefix}ports_without_wire [llength $bare_ports]]
close $record

# The full route's markers, where its settings give a marker window, go to
# a session of their own (ECO_PASS=hold_markers).
if {$violations > 0 && $pass eq "hold_full" && $defer == 2} {
  save_stage ${stage_name}_markers.odb
  utl::warn FLW 163 "$violations DRC markers left to the marker session, see $drc_report"
  exit
}

# Markers that the first route keeps after its full reroute go to a
# session of their own (ECO_PASS=markers) where the settings give a marker
# window: run T27's first route kept one spacing marker between VSS and a
# scan enable wire on M3 through its retry and its full reroute.
if {$violations > 0 && $pass eq "" && [info exists eco_marker_window]} {
  save_stage ${stage_name}_markers.odb
  utl::warn FLW 255 "$violations DRC markers left to the marker session, see $drc_report"
  exit
}

# A database with markers is kept apart for analysis, and the stage fails.
if {$violations} {
  save_stage ${stage_name}_markers.odb
  utl::error FLW 124 "$violations DRC markers remain after the ECO, see $drc_report"
}
if {$unrouted} {
  utl::error FLW 110 "$unrouted nets have no wires after the ECO"
}
if {$antennas} {
  utl::error FLW 111 "$antennas antenna violations remain, see $antenna_report"
}
if {[llength $bare_ports]} {
  utl::error FLW 125 "port nets without wires: [join $bare_ports]"
}

check_macros
check_supply
save_stage 11_eco.odb

# ----------------------------------------------------------------------------
# Timing after repair
# ----------------------------------------------------------------------------

# The database is saved first, because extraction drops the router's
# patches. The kit's rules hold one RC set, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/11_eco.spef
read_corners $build/11_eco.spef
set after [timing_summary $build/reports/${after_name}.rpt]

set channel [open $build/reports/${before_name}.dict]
set before [read $channel]
close $channel

set record [open $build/reports/eco.txt a]
puts $record ""
write_figures $record $prefix $before $after
close $record

foreach corner {slow fast} {
  if {[dict get $after setup_$corner] < 0.0 || [dict get $after hold_$corner] < $eco_hold_margin} {
    utl::warn FLW 116 [format "%s corner after the ECO: setup %.1f ps, hold %.1f ps" $corner \
      [dict get $after setup_$corner] [dict get $after hold_$corner]]
  }
}

report_stage 11_eco
