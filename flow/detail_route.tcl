# ============================================================================
# detail_route.tcl
# Detailed routing and antenna repair
# ============================================================================

set ::clock_tree_built 1
source flow/open.tcl
source flow/block_views.tcl
open_stage 10_global_route.odb

set block [ord::get_db_block]
set_thread_count $route_threads

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The router follows the guides of the global route saved with the database.
if {![grt::have_routes]} {
  utl::error FLW 81 "10_global_route.odb holds no global routes"
}

# A level may stop the router after a set number of iterations, so that a
# database with its remaining markers is saved for analysis.
set drc_report $build/reports/11_detail_route_drc.rpt
set route_options {}
if {[info exists route_iterations]} {
  lappend route_options -droute_end_iter $route_iterations
}
detailed_route -output_drc $drc_report -verbose 1 {*}$route_options

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# ASAP7's technology LEF has no antenna rules, so its levels find nothing
# here. A level with rules and a diode cell gets one repair and a reroute.
set antenna_report $build/reports/11_antenna.txt
set antennas [check_antennas -report_file $antenna_report]
if {$antennas && [info exists antenna_diode]} {
  repair_antennas $antenna_diode -iterations 3
  detailed_route -output_drc $drc_report -verbose 1 {*}$route_options
  set antennas [check_antennas -report_file $antenna_report]
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

proc count_lines {file pattern} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [llength [regexp -all -inline -line $pattern [read $channel]]]
  close $channel
  return $count
}

# A net with two pins or more and no wire is an open that the router left.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}

set violations [count_lines $drc_report {^\s*violation type:}]
set record [open $build/reports/detail_route.txt w]
puts $record "drc_violations       $violations"
puts $record "antenna_violations   $antennas"
puts $record "unrouted_nets        $unrouted"
close $record

if {$unrouted} {
  utl::error FLW 82 "$unrouted nets have no wires after detailed routing"
}
if {$antennas} {
  utl::error FLW 83 "$antennas antenna violations remain, see $antenna_report"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_macros
check_supply
save_stage 11_detail_route.odb

# The database is saved first, because extraction drops the router's
# patches. The kit's rules hold one RC set, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/11_detail_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/11_detail_route.spef
}
report_stage 11_detail_route
