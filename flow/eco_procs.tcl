# ============================================================================
# eco_procs.tcl
# Procedures shared by the sessions of the routed ECO and the touch stage
# ============================================================================

proc read_corners {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# An instance named exactly like a net makes that net's SPEF nodes read as
# pins of the instance, and read_spef then drops the net's parasitics. Such
# instances take the suffix that the final stage gives them.
proc rename_apart_from_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
      $inst rename [$inst getName]_buffer
      incr renamed
    }
  }
  utl::info FLW 113 "$renamed instances renamed apart from their nets"
}

# The port budgets count from the register nearest the mean clock arrival
# when the SDC is read. With parasitics_before_constraints the SPEF is read
# first, as sign-off reads it, and again after the SDC, whose arrivals
# would otherwise keep each net's reduced model.
proc open_routed {odb spef {rename 0}} {
  global signal_layers clock_layers parasitics_before_constraints
  read_timing_views
  read_db $odb
  if {[info exists parasitics_before_constraints] && $parasitics_before_constraints} {
    if {$rename} {
      rename_apart_from_nets
    }
    read_corners $spef
    read_constraints
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    read_corners $spef
  } else {
    read_constraints
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    if {$rename} {
      rename_apart_from_nets
    }
    read_corners $spef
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

# Pins of every signal net, and the net of every port
proc net_connections {} {
  set connections [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[is_signal $net]} {
      dict set connections [$net getName] [net_pins $net]
    }
  }
  return $connections
}

proc port_connections {} {
  set ports [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    dict set ports [$bterm getName] [[$bterm getNet] getName]
  }
  return $ports
}

# The open nets, each of which must have guides. Returns their number.
proc nets_to_route {} {
  set to_route 0
  set unguided {}
  foreach net [[ord::get_db_block] getNets] {
    if {[is_signal $net] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr to_route
      if {![llength [$net getGuides]]} {
        lappend unguided [$net getName]
      }
    }
  }
  if {[llength $unguided]} {
    utl::error FLW 121 "[llength $unguided] nets to route have no guides, such as [lindex $unguided 0]"
  }
  utl::info FLW 122 "$to_route nets to route"
  return $to_route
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

# The signal nets that the router's marker report names
proc marker_nets {report} {
  set nets [dict create]
  if {![file exists $report]} {
    return $nets
  }
  set channel [open $report]
  set markers [read $channel]
  close $channel
  set block [ord::get_db_block]
  foreach {match name} [regexp -all -inline {net:(\S+)} $markers] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [is_signal $net]} {
      dict set nets $name $net
    }
  }
  return $nets
}

# The signal nets that the markers of a DRC report name, and those of every
# pin of the instances within margin_um of a marker, clock nets aside, for
# a route of the markers' regions again.
proc nets_near_markers {report margin_um} {
  set nets [marker_nets $report]
  if {![file exists $report]} {
    return $nets
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set windows {}
  foreach {match x1 y1 x2 y2} [regexp -all -inline \
      {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend windows [list [expr {round(($x1 - $margin_um) * $dbu)}] [expr {round(($y1 - $margin_um) * $dbu)}] \
      [expr {round(($x2 + $margin_um) * $dbu)}] [expr {round(($y2 + $margin_um) * $dbu)}]]
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window xlo ylo xhi yhi
      if {[$box xMax] < $xlo || [$box xMin] > $xhi || [$box yMax] < $ylo || [$box yMin] > $yhi} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [is_signal $net] && [$net getSigType] ne "CLOCK"} {
          dict set nets [$net getName] $net
        }
      }
      break
    }
  }
  return $nets
}

# The router can stop on a pin without access point (DRT-1231) on nets that
# the ECO did not touch. Their wires go as well, and the router runs again,
# up to eco_access_retries times, since each new run can stop on another
# pin (run L6). Returns the number of such nets.
proc route {options} {
  set block [ord::get_db_block]
  set retries [expr {[info exists ::eco_access_retries] ? $::eco_access_retries : 1}]
  set retried 0
  for {set attempt 0} {$attempt <= $retries} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$options} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return $retried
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
    incr retried [dict size $nets]
    utl::warn FLW 109 "DRT-1231 on [dict size $nets] nets, routing again"
  }
  utl::error FLW 131 "detailed routing stopped with DRT-1231 after $retries retries"
}

# Removes the wires of every signal net but the clock nets, for a full
# detailed route. Returns the number of wires removed.
proc destroy_signal_wires {} {
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[is_signal $net] && [$net getSigType] ne "CLOCK"} {
      incr removed [destroy_wire $net]
    }
  }
  return $removed
}

# Routes the nets without wires along their guides, then once more the nets
# that markers name, and then, if markers are still left, every signal net
# but the clock nets, as a full detailed route. With defer 1, that full
# route is left to a new session: the wires go, and the result says so.
# With defer 2 there is no full route, and the markers left are returned.
# Returns the nets of each retry, the markers left and whether the full
# route was deferred.
proc route_changed_nets {route_options drc_report {defer 0}} {
  # defer 2: no full route at all; the markers left are returned.
  set block [ord::get_db_block]
  set access_nets 0
  set marker_retry 0
  set violations -1

  # A route that still stops on pins without access point after its
  # retries goes on to the full route below, which the ECO's route
  # session ends clean: run T20's third session stopped on three scan
  # enable pins of untouched instances and nets in turn, and the markers
  # of its later passes did not converge.
  if {[catch {route $route_options} result]} {
    if {![regexp {FLW-01(08|31)} $result]} {
      error $result
    }
    utl::warn FLW 138 "routing the changed nets stopped: $result"
  } else {
    set access_nets $result
    set violations [count_lines $drc_report {^\s*violation type:}]
    if {$violations} {
      set nets [marker_nets $drc_report]
      dict for {name net} $nets {
        destroy_wire $net
      }
      set marker_retry [dict size $nets]
      utl::info FLW 115 "$violations markers on $marker_retry nets, routing them again"
      if {[catch {route $route_options} result]} {
        if {![regexp {FLW-01(08|31)} $result]} {
          error $result
        }
        utl::warn FLW 138 "routing the marker nets stopped: $result"
        set violations -1
      } else {
        incr access_nets $result
        set violations [count_lines $drc_report {^\s*violation type:}]
      }
    }
  }

  set full_reroute 0
  set deferred 0
  if {$violations && $defer == 2} {
    return [dict create access_nets $access_nets marker_retry $marker_retry \
      full_reroute 0 violations $violations deferred 0]
  }
  if {$violations} {
    set full_reroute [destroy_signal_wires]
    if {$defer} {
      utl::warn FLW 143 [format "%s, %d signal nets to route again in a new session" \
        [expr {$violations < 0 ? "the route stopped" : "$violations markers left"}] $full_reroute]
      return [dict create access_nets $access_nets marker_retry $marker_retry \
        full_reroute $full_reroute violations $violations deferred 1]
    }
    if {$violations < 0} {
      utl::warn FLW 123 "routing $full_reroute signal nets again after the stop"
    } else {
      utl::warn FLW 123 "$violations markers left, routing $full_reroute signal nets again"
    }
    incr access_nets [route $route_options]
    set violations [count_lines $drc_report {^\s*violation type:}]
  }
  return [dict create access_nets $access_nets marker_retry $marker_retry \
    full_reroute $full_reroute violations $violations deferred 0]
}

# The register pins under slack_max of hold whose setup keeps
# eco_hold_setup_margin, for a delay cell in front of each. Each search
# frees the path ends of the one before, so the pins are taken out ahead
# of the setup checks. The pins come in the order of their names, so that
# the cells are inserted and named alike in every run: sorted as objects,
# they came in the order of their addresses, which changes from run to
# run.
proc hold_endpoints {slack_max} {
  global eco_hold_setup_margin
  set ends {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $slack_max] {
    lappend ends [$end pin]
  }
  set pins [dict create]
  foreach pin $ends {
    if {[$pin is_top_level_port]} {
      continue
    }
    set setup [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    if {[llength $setup] && [sta::time_sta_ui [[lindex $setup 0] slack]] >= $eco_hold_setup_margin} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  set sorted {}
  foreach name [lsort [dict keys $pins]] {
    lappend sorted [dict get $pins $name]
  }
  return $sorted
}

# Writes the endpoints still under slack_max of hold, with their hold and
# setup slack and why they got no delay cell (a port, setup under
# eco_hold_setup_margin, or rounds used up). Returns their number. As in
# hold_endpoints, the pins and slacks are taken out before the setup
# searches, which free the hold search's path ends: read after them, run
# T23's hold session crashed on the second endpoint.
proc report_hold_left {slack_max file} {
  global eco_hold_setup_margin
  set ends {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $slack_max] {
    lappend ends [list [$end pin] [sta::time_sta_ui [$end slack]]]
  }
  set channel [open $file w]
  puts $channel [format "%-70s %9s %9s  %s" endpoint hold_ps setup_ps reason]
  set count 0
  foreach item $ends {
    lassign $item pin hold
    set setup ""
    if {[$pin is_top_level_port]} {
      set reason port
    } else {
      set paths [find_timing_paths -path_delay max -to $pin -group_path_count 1]
      if {![llength $paths]} {
        set reason "no setup path"
      } else {
        set setup [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
        set reason [expr {$setup < $eco_hold_setup_margin ? "setup margin" : "rounds used"}]
      }
    }
    puts $channel [format "%-70s %9.1f %9s  %s" [get_full_name $pin] $hold $setup $reason]
    incr count
  }
  close $channel
  return $count
}

# A delay cell of type cell in front of each pin that hold_endpoints finds
# under slack_max, in up to rounds rounds while pins stay under it; the
# cells and their nets are named after prefix. Returns the cells inserted,
# the pins of the first round and the rounds run.
proc insert_delay_cells {cell slack_max rounds prefix} {
  set index 0
  set first 0
  for {set round 0} {$round < $rounds} {incr round} {
    set pins [hold_endpoints $slack_max]
    if {$round == 0} {
      set first [llength $pins]
    }
    if {![llength $pins]} {
      break
    }
    foreach pin $pins {
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
      incr index
    }
  }
  return [list $index $first $round]
}

# The pins over their slew limit in the timing as it stands (on the
# extracted wires in the routed sessions), read from the check report,
# whose rows must match the tool's count of slew violations. The report
# names instances without the escapes of the database's names, so each
# name is matched against the database's names with their escapes taken
# out. Returns the instance pins (dbITerm) and the names of the others
# (ports).
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -digits 1
  set text [utl::teeStringEnd]
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)\s*$} $line -> name]} {
      lappend names $name
    }
  }
  set names [lsort -unique $names]
  set count [sta::max_slew_violation_count]
  if {[llength $names] != $count} {
    utl::error FLW 150 "[llength $names] slew violators read from the check report, where the tool counts $count"
  }
  set iterms {}
  set others {}
  if {![llength $names]} {
    return [list $iterms $others]
  }
  set by_name [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set by_name [string map {\\ ""} [$inst getName]] $inst
  }
  foreach name $names {
    set cut [string last / $name]
    set iterm NULL
    if {$cut > 0 && [dict exists $by_name [string range $name 0 $cut-1]]} {
      set iterm [[dict get $by_name [string range $name 0 $cut-1]] findITerm [string range $name $cut+1 end]]
    }
    if {$iterm eq "NULL"} {
      lappend others $name
    } else {
      lappend iterms $iterm
    }
  }
  return [list $iterms $others]
}

# The timer's pin of a database instance pin
proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Each load pin over its slew limit gets a buffer of type cell in front of
# it, halfway between the pin
# and its net's driver, so that each part of the wire carries about half
# its resistance and capacitance. repair_design can't serve here: with
# SPEF read it has no estimated parasitics of its own and times nets by
# wire load models (EST-0027); in run T23's hold session it found 224 pins
# over the limit with its margin, where 4 were over it on the extracted
# wires, and it left two list stream port nets at 353.2 and 327.5 ps. The
# scope is "ports" (port nets only), "internal" (all other nets) or "all".
# The cells and nets are named after prefix. Returns the number of buffers.
proc split_slew_nets {cell prefix {scope all}} {
  if {$scope ni {ports internal all}} {
    utl::error FLW 155 "unknown scope $scope for split_slew_nets"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  lassign [slew_violators] iterms others
  foreach name $others {
    utl::warn FLW 151 "slew violator $name is not an instance pin, and its net is not split"
  }
  foreach iterm $iterms {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set on_port [llength [[$iterm getNet] getBTerms]]
    if {($scope eq "ports" && !$on_port) || ($scope eq "internal" && $on_port)} {
      continue
    }
    set net [$iterm getNet]
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend driver [[$other getInst] getBBox]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend driver [$bterm getBBox]
      }
    }
    if {[llength $driver] != 1} {
      utl::error FLW 152 "net [$net getName] of slew violator $name has [llength $driver] drivers"
    }
    set from [lindex $driver 0]
    set to [[$iterm getInst] getBBox]
    set x [expr {([$from xMin] + [$from xMax] + [$to xMin] + [$to xMax]) / 4.0 / $dbu}]
    set y [expr {([$from yMin] + [$from yMax] + [$to yMin] + [$to yMax]) / 4.0 / $dbu}]
    insert_buffer -buffer_cell $cell -load_pins [sta_pin $iterm] -location [list $x $y] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    utl::info FLW 153 [format "%s: buffer %s_%d at (%.1f, %.1f) um on net %s" $name $prefix $index $x $y [$net getName]]
    incr index
  }
  return $index
}

# Sets every port's signal net that repair may still touch dont_touch, and
# returns those nets, to be freed again after repair.
proc hold_port_nets {} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [is_signal $net] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend nets $net
    }
  }
  return $nets
}

# Each instance's master, location and orientation, by name
proc instance_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# What differs from the snapshot of instance_places and net_connections
# beyond the masters of the instances named in swapped: cells added,
# removed or moved, other masters, and nets whose pins changed. Returns a
# list of findings, empty if none.
proc touch_changes {places connections swapped} {
  set block [ord::get_db_block]
  set changed {}
  set now [instance_places]
  dict for {name entry} $now {
    if {![dict exists $places $name]} {
      lappend changed "$name added"
    } elseif {[lrange [dict get $places $name] 1 end] ne [lrange $entry 1 end]} {
      lappend changed "$name moved"
    } elseif {[lindex [dict get $places $name] 0] ne [lindex $entry 0] && $name ni $swapped} {
      lappend changed "$name changed its master"
    }
  }
  dict for {name entry} $places {
    if {![dict exists $now $name]} {
      lappend changed "$name removed"
    }
  }
  set nets [net_connections]
  dict for {name pins} $connections {
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
      lappend changed "net $name changed its pins"
    }
  }
  dict for {name pins} $nets {
    if {![dict exists $connections $name]} {
      lappend changed "net $name added"
    }
  }
  return $changed
}

# A box as layer name and corners, for comparing the shapes of two masters.
proc box_key {box} {
  set layer [$box getTechLayer]
  return [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A master's size, pin shapes and obstructions on routing and cut layers.
proc master_shape {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [box_key $box]
      }
    }
    lappend pins [list [$mterm getName] [lsort $boxes]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend obstructions [box_key $box]
    }
  }
  return [list [$master getWidth] [$master getHeight] [lsort -index 0 $pins] [lsort $obstructions]]
}

# The master of the same cell at another threshold voltage, by the name
# suffixes that steps maps (from suffix to suffix), if its size, pins and
# obstructions on routing and cut layers are those of master, so that a
# swap moves no wire; otherwise NULL.
proc vt_twin {master steps} {
  set name [$master getName]
  dict for {from to} $steps {
    if {[string match *$from $name]} {
      set twin [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if {$twin ne "NULL" && [master_shape $twin] eq [master_shape $master]} {
        return $twin
      }
      return NULL
    }
  }
  return NULL
}

# Worst slack of a kind (max or min) through any output pin of an
# instance, or 1e9 if none.
proc instance_slack {inst kind} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    set paths [find_timing_paths -path_delay $kind -through $pin -group_path_count 1]
    if {[llength $paths]} {
      set worst [expr {min($worst, [sta::time_sta_ui [[lindex $paths 0] slack]])}]
    }
  }
  return $worst
}

# Slew mended without a wire moved: the driving cell of each pin over its
# slew limit is swapped to its faster twin (vt_twin with the steps
# reversed), kept only if the number of slew violations fell and hold
# through the cell keeps hold_margin. A port or a cell without such a twin
# is left. Returns the swapped instances' names and the violators found.
proc swap_slew_drivers {hold_margin steps} {
  set faster [dict create]
  dict for {fast slow} $steps {
    dict set faster $slow $fast
  }
  lassign [slew_violators] iterms others
  set swapped {}
  foreach iterm $iterms {
    set driver NULL
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
    }
    if {$driver eq "NULL" || [$driver getName] in $swapped} {
      continue
    }
    set master [$driver getMaster]
    set twin [vt_twin $master $faster]
    if {$twin eq "NULL"} {
      continue
    }
    set count [sta::max_slew_violation_count]
    $driver swapMaster $twin
    if {[sta::max_slew_violation_count] < $count && [instance_slack $driver min] >= $hold_margin} {
      utl::info FLW 159 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: driver [$driver getName] to [$twin getName]"
      lappend swapped [$driver getName]
    } else {
      $driver swapMaster $master
    }
  }
  return [list $swapped [expr {[llength $iterms] + [llength $others]}]]
}

# Hold mended without a wire moved: for each endpoint under slack_max, the
# cells of its worst hold path, from the launch register on, are swapped to
# their slower twins (vt_twin), as long as setup through the cell
# keeps setup_margin, until the endpoint reaches slack_max; each swap is
# kept only if the endpoint's hold rose and no slew violation was added. The endpoints are taken in the
# order of their names, and their pins are kept as objects, which outlive
# the searches that free the path ends. Returns the swapped instances' names, the endpoints
# found and the endpoints left under slack_max.
proc swap_hold_cells {slack_max setup_margin steps} {
  set ends {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $slack_max] {
    lappend ends [list [get_full_name [$end pin]] [$end pin] [[$end path] pins]]
  }
  set swapped {}
  set left 0
  foreach item [lsort -index 0 $ends] {
    lassign $item end_name end_pin path_pins
    set end_inst [expr {[$end_pin is_top_level_port] ? "" : [[sta::sta_to_db_pin $end_pin] getInst]}]
    # The cells of the data path: pins on clock nets (the launch clock's
    # tree and the launch register's clock pin) are passed over.
    set insts {}
    foreach pin $path_pins {
      if {[$pin is_top_level_port]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst ne $end_inst && $inst ni $insts} {
        lappend insts $inst
      }
    }
    set hold [end_hold_slack $end_pin]
    foreach inst $insts {
      if {$hold >= $slack_max} {
        break
      }
      set master [$inst getMaster]
      set twin [vt_twin $master $steps]
      if {$twin eq "NULL"} {
        continue
      }
      set slew_count [sta::max_slew_violation_count]
      $inst swapMaster $twin
      set new_hold [end_hold_slack $end_pin]
      if {$new_hold > $hold && [instance_slack $inst max] >= $setup_margin
          && [sta::max_slew_violation_count] <= $slew_count} {
        utl::info FLW 156 [format "%s: %s to %s, hold %.2f to %.2f ps" $end_name [$inst getName] \
          [$twin getName] $hold $new_hold]
        lappend swapped [$inst getName]
        set hold $new_hold
      } else {
        $inst swapMaster $master
      }
    }
    if {$hold < $slack_max} {
      incr left
    }
  }
  return [list $swapped [llength $ends] $left]
}

# The worst hold slack at a pin.
proc end_hold_slack {pin} {
  set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# Writes the table of figures before and after (two timing_summary dicts)
# to an open channel, each name with prefix in front.
proc write_figures {channel prefix before after} {
  puts $channel [format "%-22s %10s %10s" ${prefix}figure before after]
  foreach key [dict keys $before] {
    set first [dict get $before $key]
    set last [dict get $after $key]
    if {[string is integer -strict $first]} {
      puts $channel [format "%-22s %10d %10d" $prefix$key $first $last]
    } else {
      puts $channel [format "%-22s %10.1f %10.1f" $prefix$key $first $last]
    }
  }
}

# ----------------------------------------------------------------------------
# Port registers and clock latency
# ----------------------------------------------------------------------------

# A register clock pin's latency at the slow corner, the mean of its
# earliest and latest arrival
proc clock_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq "slow"} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# The clock gate above a register, through clock buffers, or NULL
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Port registers as sign-off finds them: the registers of the clock that
# a path joins to a port, through any depth of logic (this build's timer
# has no all_fanout). Run T20's ECO counted three gates deep from the pins
# instead, took column 3's merge stage for port registers, pulled its gate
# in by four stages and left its registers 138 ps ahead of the mean, where
# sign-off did not count them.
proc port_register_clock_pins {skip} {
  set block [ord::get_db_block]
  set clocked [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    dict set clocked [[[sta::sta_to_db_pin $pin] getInst] getName] 1
  }
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [lsearch -exact $skip [regsub {\[.*$} [$bterm getName] ""]] >= 0
        || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          set clock [$inst findITerm CLK]
          if {$clock ne "NULL" && [dict exists $clocked [$inst getName]]} {
            dict set found [$inst getName] $clock
          }
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} {
            continue
          }
          if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend queue $other_net
          }
        }
      }
    }
  }
  return [dict values $found]
}
