# ============================================================================
# eco.tcl
# Timing ECO on the routed lane
# ============================================================================

set ::clock_tree_built 1
source flow/open.tcl
source flow/block_views.tcl
open_stage 11_detail_route.odb

set block [ord::get_db_block]
set_thread_count $route_threads
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc read_corners {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc timing_summary {file} {
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -violators -digits 1 >> $file
  report_parasitic_annotation >> $file
  set summary [dict create]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    dict set summary setup_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    dict set summary hold_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
  dict set summary setup_endpoints [sta::endpoint_violation_count max]
  dict set summary hold_endpoints [sta::endpoint_violation_count min]
  dict set summary slew_violations [sta::max_slew_violation_count]
  dict set summary cap_violations [sta::max_capacitance_violation_count]
  dict set summary clock_pin_slew [worst_clock_pin_slew]
  dict for {key value} $summary {
    utl::info FLW 100 [format "%-18s %.1f" $key $value]
  }
  return $summary
}

# Clock pins of registers, without the memories
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc worst_clock_pin_slew {} {
  set worst 0.0
  foreach pin [register_clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc is_signal {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

# A net with two pins or more and no wire is open.
proc open_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[is_signal $net] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr count
    }
  }
  return $count
}

proc count_lines {file pattern} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [llength [regexp -all -inline -line $pattern [read $channel]]]
  close $channel
  return $count
}

# ----------------------------------------------------------------------------
# Timing before repair
# ----------------------------------------------------------------------------

if {![grt::have_routes]} {
  utl::error FLW 101 "11_detail_route.odb holds no global routes"
}

# An instance named exactly like a net makes that net's SPEF nodes read as
# pins of the instance, and read_spef then drops the net's parasitics. Such
# instances take the suffix that the final stage gives them.
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_buffer
    incr renamed
  }
}
utl::info FLW 113 "$renamed instances renamed apart from their nets"

# The routed stage's own SPEF gives the timing before repair. Extraction
# here would rewrite every wire that the router keeps and drop its patches
# (68,116 patch rectangles fell to 1,065 in a trial).
set start_spef $build/11_detail_route.spef
if {![file exists $start_spef] || [file mtime $start_spef] < [file mtime $build/11_detail_route.odb]} {
  utl::error FLW 114 "$start_spef is missing or older than 11_detail_route.odb"
}
read_corners $start_spef
set before [timing_summary $build/reports/11_eco_before.rpt]

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set connections [dict create]
foreach net [$block getNets] {
  if {[is_signal $net]} {
    dict set connections [$net getName] [net_pins $net]
  }
}
set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [[$bterm getNet] getName]
}

# Repair leaves the port nets alone, because an earlier ECO on the routed
# lane lost the pin of a port net.
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [is_signal $net] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend port_nets $net
  }
}

# The incremental router follows every edit from here on.
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
if {[info exists layer_adjustments]} {
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------

# Clock buffers may be resized but never added. The buffer in front of a
# register clock pin slower than eco_clock_slew at the slow corner moves up
# one size in eco_clock_buffers, until the pin is fast enough or the size
# runs out. This comes first, so that repair sees the final clock arrivals.
set clock_resized 0
for {set pass 0} {$pass < [llength $eco_clock_buffers]} {incr pass} {
  set drivers [dict create]
  foreach pin [register_clock_pins] {
    if {[get_property $pin slew_max] > $eco_clock_slew} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      foreach inst [get_cells -of_objects $driver] {
        dict set drivers [get_full_name $inst] $inst
      }
    }
  }
  set changed 0
  foreach name [lsort [dict keys $drivers]] {
    set inst [dict get $drivers $name]
    set master [get_property $inst ref_name]
    set index [lsearch -exact $eco_clock_buffers $master]
    if {$index < 0 || $index == [llength $eco_clock_buffers] - 1} {
      utl::warn FLW 103 "clock driver $name ($master) has no larger size"
      continue
    }
    replace_cell $inst [lindex $eco_clock_buffers [expr {$index + 1}]]
    incr clock_resized
    incr changed
  }
  if {!$changed} {
    break
  }
}
utl::info FLW 104 "$clock_resized clock buffer sizes changed"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose

# Sizing, Vt swaps and pin swaps only, and no buffer removal. On the routed
# lane, buffering stopped on the saved guides (RSZ-0074) and buffer removal
# crashed.
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
  -sequence sizeup,vt_swap,swap -skip_buffer_removal -verbose

# hold
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin -verbose
set_dont_use $hold_delay_cells

# Endpoints that hold repair leaves inside the margin get a delay cell
# each in front of the register pin, where setup allows it. insert_buffer
# crashes without a buffer and a net name.
set hold_cell [lindex $hold_delay_cells 0]
set hold_inserted 0
for {set round 0} {$round < 3} {incr round} {

  # Each search frees the path ends of the one before, so the pins are
  # taken out ahead of the setup checks.
  set ends {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max [expr {$hold_margin - 0.05}]] {
    lappend ends [$end pin]
  }
  set pins {}
  foreach pin $ends {
    if {[$pin is_top_level_port]} {
      continue
    }
    set setup [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    if {[llength $setup] && [sta::time_sta_ui [[lindex $setup 0] slack]] >= $eco_setup_margin} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    break
  }
  foreach pin [lsort -unique $pins] {
    insert_buffer -buffer_cell $hold_cell -load_pins $pin \
      -buffer_name eco_hold_$hold_inserted -net_name eco_hold_net_$hold_inserted
    incr hold_inserted
  }
}
utl::info FLW 102 "$hold_inserted delay cells inserted at hold endpoints"
foreach net $port_nets {
  $net setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Only new and resized cells may move: every other placed cell is locked
# while the legalizer runs.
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
  utl::error FLW 105 "placement is not legal after the ECO: $violations"
}
global_connect

# changed cells
set added 0
set resized 0
set moved 0
set largest_move 0.0
set changed_insts {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
    lappend changed_insts $inst
    continue
  }
  set changed 0
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
    set changed 1
  }
  lassign [dict get $places $name] x y orient
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
    incr moved
    set changed 1
    set distance [expr {double(abs($new_x - $x) + abs($new_y - $y)) / $dbu}]
    set largest_move [expr {max($largest_move, $distance)}]
  }
  if {$changed} {
    lappend changed_insts $inst
  }
}
set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]

# ----------------------------------------------------------------------------
# Rerouting
# ----------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt \
  -allow_congestion -verbose

# The incremental router drops the wires of the nets that it reroutes. Any
# other net whose pins changed or moved loses its wire here, so that the
# detailed router keeps only untouched wires.
set reroute {}
foreach net [$block getNets] {
  if {[is_signal $net] && (![dict exists $connections [$net getName]]
      || [dict get $connections [$net getName]] ne [net_pins $net])} {
    dict set reroute [$net getName] 1
  }
}
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [is_signal $net]} {
      dict set reroute [$net getName] 1
    }
  }
}

# After a router crash, eco_reroute_all sends every signal net back to the
# router along its guides, with the clock nets kept as routed. This costs a
# full detailed route.
if {[info exists eco_reroute_all] && $eco_reroute_all} {
  foreach net [$block getNets] {
    if {[is_signal $net] && [$net getSigType] ne "CLOCK"} {
      dict set reroute [$net getName] 1
    }
  }
}
set destroyed 0
foreach name [dict keys $reroute] {
  incr destroyed [destroy_wire [$block findNet $name]]
}
set to_route [open_nets]
utl::info FLW 106 "[dict size $reroute] nets changed, $destroyed wires removed, $to_route nets to route"

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set drc_report $build/reports/11_eco_drc.rpt
set route_options [list -output_drc $drc_report -verbose 1]
if {[info exists route_iterations]} {
  lappend route_options -droute_end_iter $route_iterations
}

# The router can stop on a pin without access point (DRT-1231) on nets that
# the ECO did not touch. Their wires go as well, and the router runs again.
proc route {options} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$options} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return 0
  }
  if {![string match *DRT-1231* "$message $log"]} {
    utl::error FLW 107 "detailed routing failed: $message"
  }
  set nets [dict create]
  foreach line [regexp -all -inline -line {^.*DRT-1231.*$} "$log\n$message"] {
    foreach word [regexp -all -inline {[^\s'"(),]+} $line] {
      set net [$block findNet $word]
      if {$net eq "NULL"} {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && [is_signal $net]} {
        dict set nets [$net getName] $net
      }
    }
  }
  if {![dict size $nets]} {
    utl::error FLW 108 "detailed routing stopped with DRT-1231 on no net found: $message"
  }
  dict for {name net} $nets {
    destroy_wire $net
  }
  utl::warn FLW 109 "DRT-1231 on [dict size $nets] nets, routing again"
  detailed_route {*}$options
  return [dict size $nets]
}

set access_nets [route $route_options]
set violations [count_lines $drc_report {^\s*violation type:}]

# Markers between new and kept wires stayed put through the router's last
# iterations (127 in a trial). The signal nets that the markers name lose
# their wires, and the router runs once more.
set marker_nets [dict create]
if {$violations} {
  set channel [open $drc_report]
  set markers [read $channel]
  close $channel
  foreach {match name} [regexp -all -inline {net:(\S+)} $markers] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [is_signal $net]} {
      dict set marker_nets $name $net
    }
  }
  dict for {name net} $marker_nets {
    destroy_wire $net
  }
  utl::info FLW 115 "$violations markers on [dict size $marker_nets] nets, routing them again"
  incr access_nets [route $route_options]
  set violations [count_lines $drc_report {^\s*violation type:}]
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set antenna_report $build/reports/11_eco_antenna.txt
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

# Every port keeps its net, and that net its wire.
set lost_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || ![dict exists $ports $name] || [dict get $ports $name] ne [$net getName]
      || ([is_signal $net] && [$net getWire] eq "NULL")} {
    lappend lost_ports $name
  }
}

set record [open $build/reports/eco.txt w]
puts $record [format "%-22s %d" instances_added $added]
puts $record [format "%-22s %d" instances_removed $removed]
puts $record [format "%-22s %d" instances_resized $resized]
puts $record [format "%-22s %d" instances_moved $moved]
puts $record [format "%-22s %.2f" largest_move_um $largest_move]
puts $record [format "%-22s %d" hold_cells_inserted $hold_inserted]
puts $record [format "%-22s %d" clock_buffers_resized $clock_resized]
puts $record [format "%-22s %d" nets_changed [dict size $reroute]]
puts $record [format "%-22s %d" nets_routed $to_route]
puts $record [format "%-22s %d" access_retry_nets $access_nets]
puts $record [format "%-22s %d" marker_retry_nets [dict size $marker_nets]]
puts $record [format "%-22s %d" drc_violations $violations]
puts $record [format "%-22s %d" antenna_violations $antennas]
puts $record [format "%-22s %d" unrouted_nets $unrouted]
puts $record [format "%-22s %d" ports_lost [llength $lost_ports]]
close $record

if {$unrouted} {
  utl::error FLW 110 "$unrouted nets have no wires after the ECO"
}
if {$antennas} {
  utl::error FLW 111 "$antennas antenna violations remain, see $antenna_report"
}
if {[llength $lost_ports]} {
  utl::error FLW 112 "ports lost their nets or wires: [join $lost_ports]"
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
set after [timing_summary $build/reports/11_eco_after.rpt]

set record [open $build/reports/eco.txt a]
puts $record ""
puts $record [format "%-22s %10s %10s" figure before after]
foreach key [dict keys $before] {
  set first [dict get $before $key]
  set last [dict get $after $key]
  if {[string is integer -strict $first]} {
    puts $record [format "%-22s %10d %10d" $key $first $last]
  } else {
    puts $record [format "%-22s %10.1f %10.1f" $key $first $last]
  }
}
close $record

foreach corner {slow fast} {
  if {[dict get $after setup_$corner] < 0.0 || [dict get $after hold_$corner] < $hold_margin} {
    utl::warn FLW 116 [format "%s corner after the ECO: setup %.1f ps, hold %.1f ps" $corner \
      [dict get $after setup_$corner] [dict get $after hold_$corner]]
  }
}

report_stage 11_eco
