# ============================================================================
# check_floorplan_top.tcl
# Placed top held to its floorplan and scan targets
# ============================================================================

source tests/check_common.tcl

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set grid_x [lindex $outline_grid 0]
set grid_y [lindex $outline_grid 1]

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# Lane 2c stands north of the spine in R0 and lane 2c+1 south of it in MX,
# both in column c.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master && [regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    dict set lanes $index $inst
  }
}
result lane_count [expr {[dict size $lanes] == 2 * $lane_columns}] \
  "[dict size $lanes] $lane_master for $lane_columns columns of two"

set north {}
set south {}
set rows_ok 1
set row_text {}
dict for {index inst} $lanes {
  set orient [$inst getOrient]
  if {$index % 2 == 0} {
    lappend north $inst
    set want R0
  } else {
    lappend south $inst
    set want MX
  }
  if {$orient ne $want || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    set rows_ok 0
  }
  lappend row_text "$index:$orient"
}
set spine_y0 [tcl::mathfunc::max {*}[lmap inst $south {[$inst getBBox] yMax}]]
set spine_y1 [tcl::mathfunc::min {*}[lmap inst $north {[$inst getBBox] yMin}]]
set same_rows [expr {[llength [lsort -unique [lmap inst $north {[$inst getBBox] yMin}]]] == 1 &&
                     [llength [lsort -unique [lmap inst $south {[$inst getBBox] yMin}]]] == 1}]
result lane_rows [expr {$rows_ok && $same_rows}] \
  "even lanes north in R0, odd lanes south in MX, fixed ([join $row_text {, }])"

set column_ok 1
set column_x {}
for {set column 0} {$column < $lane_columns} {incr column} {
  set upper [dict get $lanes [expr {2 * $column}]]
  set lower [dict get $lanes [expr {2 * $column + 1}]]
  if {[[$upper getBBox] xMin] != [[$lower getBBox] xMin]} {
    set column_ok 0
  }
  lappend column_x [list [[$upper getBBox] xMin] [[$upper getBBox] xMax]]
}
set ordered [expr {$column_x eq [lsort -integer -index 0 $column_x]}]
result lane_columns [expr {$column_ok && $ordered}] \
  "lanes 2c and 2c+1 share column c, columns west to east"

# Each lane's signal pins lie on the edge that touches the spine.
set facing_ok 1
set facing_text {}
dict for {index inst} $lanes {
  set edge [expr {$index % 2 == 0 ? $spine_y1 : $spine_y0}]
  set farthest 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set farthest [expr {max($farthest, abs(([$box yMin] + [$box yMax]) / 2 - $edge))}]
  }
  if {[um $farthest] > 1.0} {
    set facing_ok 0
  }
  lappend facing_text [format "%d:%.2f" $index [um $farthest]]
}
result lane_pins_face_spine $facing_ok "farthest signal pin from the spine edge, um: [join $facing_text {, }]"

# ----------------------------------------------------------------------------
# Spine, channels and edge columns
# ----------------------------------------------------------------------------

set spine [um [expr {$spine_y1 - $spine_y0}]]
result spine_height [expr {$spine >= $spine_height - 1e-6 && $spine < $spine_height + $grid_y}] \
  [format "%.3f um between the rows, planned %.1f" $spine $spine_height]

set west_column [um [expr {[lindex $column_x 0 0] - [$core xMin]}]]
set east_column [um [expr {[$core xMax] - [lindex $column_x end 1]}]]
result edge_columns [expr {$west_column >= $edge_column - 1e-6 && $east_column >= $edge_column - 1e-6 &&
                           $west_column < $edge_column + 2 * $grid_x && $east_column < $edge_column + 2 * $grid_x}] \
  [format "west %.3f um, east %.3f um, planned %.1f" $west_column $east_column $edge_column]

# The channels between columns carry wires only: no row and no cell may lie
# in them outside the spine.
set channels {}
set width_ok 1
set width_text {}
for {set column 1} {$column < $lane_columns} {incr column} {
  set x0 [lindex $column_x $column-1 1]
  set x1 [lindex $column_x $column 0]
  lappend channels [list $x0 $x1]
  set width [um [expr {$x1 - $x0}]]
  if {abs($width - $channel_width) > $grid_x} {
    set width_ok 0
  }
  lappend width_text [format "%.3f" $width]
}
result channel_width $width_ok "widths [join $width_text {, }] um, planned $channel_width"

proc in_channel {x0 y0 x1 y1} {
  foreach channel $::channels {
    lassign $channel left right
    if {$x0 < $right && $left < $x1 && ($y0 < $::spine_y0 || $y1 > $::spine_y1)} {
      return 1
    }
  }
  return 0
}

set channel_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_channel [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    incr channel_rows
  }
}
set channel_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[in_channel [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    incr channel_cells
  }
}
result channels_clear [expr {$channel_rows == 0 && $channel_cells == 0}] \
  "$channel_rows rows and $channel_cells cells in the channels"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The list stream is on the west edge, the decoder streams on the east, and
# everything else leaves the south edge through a channel: clocks, resets
# and AHB-Lite through the middle one, test pins through the others.
set middle [lindex $channels [expr {[llength $channels] / 2}]]
set side_ok 1
set channel_ok 1
set layer_ok 1
set counts [dict create west 0 east 0 south 0]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[matches $name $west_pins]} {
    set want west
  } elseif {[matches $name $east_pins]} {
    set want east
  } elseif {[matches $name [concat $south_centre $south_test]]} {
    set want south
  } else {
    set want none
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } else {
        set side north
      }
      if {$side ne $want} {
        set side_ok 0
        lappend misplaced "$name:$side"
        continue
      }
      dict incr counts $side
      set layer [[$box getTechLayer] getName]
      if {$layer ni $edge_layers} {
        set layer_ok 0
      }
      if {$side eq "south"} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[matches $name $south_centre]} {
          set spans [list $middle]
        } else {
          set spans [lsearch -all -inline -not -exact $channels $middle]
        }
        set inside 0
        foreach span $spans {
          if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
            set inside 1
          }
        }
        if {!$inside} {
          set channel_ok 0
          lappend misplaced "$name:outside its channel"
        }
      }
    }
  }
}
result pin_sides $side_ok \
  "west [dict get $counts west], east [dict get $counts east], south [dict get $counts south][expr {$side_ok ? "" : ", wrong: [lrange $misplaced 0 5]"}]"
result south_pin_channels $channel_ok \
  "clocks, resets and AHB-Lite in the middle channel, test pins in the others"
result pin_layers $layer_ok "pins on [join $edge_layers {, }]"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Signals route to M7. The supply grid is the only user of M8 and M9.
set top_signal [lindex $signal_layers 1]
set max_signal [[$tech findLayer $top_signal] getRoutingLevel]
set max_supply [[$tech findLayer $supply_pin_layer] getRoutingLevel]
set wire_ok 1
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $max_signal} {
        set wire_ok 0
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $max_supply} {
        set wire_ok 0
      }
    }
  }
}
result routing_layers [expr {$wire_ok && $top_signal eq "M7" && [lindex $clock_layers 1] eq "M7"}] \
  "signals [join $signal_layers -], clocks [join $clock_layers -], supply to $supply_pin_layer"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# The top's cells sit in the spine and the edge columns, so utilization is
# their area over the rows, and the local density is taken in 10 um bins
# that are at least half rows.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set util [expr {$cell_area / $row_area}]
result utilization [expr {$util <= $density_limit}] \
  [format "%.3f of the rows, at most %.2f" $util $density_limit]

lassign [densest_bin] densest densest_bin
result local_density [expr {$densest <= $density_limit}] \
  [format "%.3f in the densest 10 um bin (%s), at most %.2f" $densest $densest_bin $density_limit]

# ----------------------------------------------------------------------------
# Edge reset synchronizers
# ----------------------------------------------------------------------------

# The flops of each edge synchronizer sit in the spine's stretch of their
# edge column.
set sync_ok 1
set sync_text {}
foreach {instance edge} $edge_synchronizers {
  set count 0
  foreach inst [$block getInsts] {
    if {![string match "$instance/*" [$inst getName]] || ![string match DFFASR* [[$inst getMaster] getName]]} {
      continue
    }
    incr count
    set box [$inst getBBox]
    if {$edge eq "west"} {
      set reach [um [expr {[$box xMax] - [$core xMin]}]]
    } else {
      set reach [um [expr {[$core xMax] - [$box xMin]}]]
    }
    if {$reach > $edge_column || [$box yMin] < $spine_y0 || [$box yMax] > $spine_y1} {
      set sync_ok 0
    }
  }
  if {!$count} {
    set sync_ok 0
  }
  lappend sync_text "$instance $count flops"
}
result edge_synchronizers $sync_ok "flops in the spine within $edge_column um of their edges ([join $sync_text {, }])"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Every flop but the reset synchronizers' is a scan flop. Those have an
# asynchronous reset, no scan twin, and drive no scan input.
set scan {}
set plain 0
set synchronizers 0
set stray 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set scan [$inst getName] $inst
  } elseif {[string match DFFASR* $master]} {
    incr synchronizers
    if {![string match *u_reset_sync_*/stage* [$inst getName]]} {
      incr stray
    }
  } elseif {[string match DFF* $master]} {
    incr plain
  }
}
result scan_flops [expr {$plain == 0 && $stray == 0 && [dict size $scan] > 0}] \
  "[dict size $scan] scan flops, $plain plain flops, $synchronizers reset synchronizer flops, $stray other reset flops"

# The next load of a kind on a net, through any buffers that repair put there.
proc next_load {net accept} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[{*}$accept $iterm]} {
        return $iterm
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc scan_input {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "SI" && [dict exists $::scan [[$iterm getInst] getName]]}]
}

proc block_pin {iterm} {
  return [[[$iterm getInst] getMaster] isBlock]
}

# The net that reaches a port through buffers, found from the port's side.
proc port_source {bterm} {
  set net [$bterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc scan_port {kind chain} {
  return [[ord::get_db_block] findBTerm "[set ::scan_${kind}_port]\[$chain\]"]
}

set synchronizer_on_chain 0
foreach inst [$block getInsts] {
  if {[string match DFFASR* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [next_load [$iterm getNet] scan_input] ne ""} {
        incr synchronizer_on_chain
      }
    }
  }
}
result synchronizers_off_chains [expr {$synchronizer_on_chain == 0}] \
  "$synchronizer_on_chain reset synchronizer flops feed a scan input"

# The top's own chains run from scan_in to scan_out through its scan flops,
# and none ends on a synchronizer's first stage.
set visited {}
set own_text {}
set own_ok 1
set own_chains [llength $scan_clocks]
for {set chain $scan_first} {$chain < $scan_first + $own_chains} {incr chain} {
  set net [[scan_port in $chain] getNet]
  set length 0
  set last ""
  while {1} {
    set load [next_load $net scan_input]
    if {$load eq ""} {
      break
    }
    set flop [$load getInst]
    if {[dict exists $visited [$flop getName]]} {
      set own_ok 0
      break
    }
    dict set visited [$flop getName] $chain
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {$length == 0 || $net ne [port_source [scan_port out $chain]] ||
      [string match $sync_first_stage [$last getName]]} {
    set own_ok 0
  }
  lappend own_text $length
}
result own_chains $own_ok "$own_chains chains of [join $own_text {, }] flops from scan_in to scan_out"

# Each lane chain starts on one scan flop of the top that scan_in drives
# and that drives the lane's scan input, passes its lane, and leaves it
# into one scan flop of the top that drives scan_out.
set lane_ok 1
set lane_chains 0
set lane_pins [expr {$scan_first / [dict size $lanes]}]
for {set chain 0} {$chain < $scan_first} {incr chain} {
  set lane [dict get $lanes [expr {$chain / $lane_pins}]]
  set bit [expr {$chain % $lane_pins}]
  set start [next_load [[scan_port in $chain] getNet] scan_input]
  set entry ""
  if {$start ne ""} {
    set entry [next_load [[[$start getInst] findITerm QN] getNet] block_pin]
  }
  set exit_net [[$lane findITerm "$scan_out_port\[$bit\]"] getNet]
  set retime [next_load $exit_net scan_input]
  if {$entry eq "" || [$entry getInst] ne $lane || [[$entry getMTerm] getName] ne "$scan_in_port\[$bit\]" ||
      $retime eq "" || [[[$retime getInst] findITerm QN] getNet] ne [port_source [scan_port out $chain]]} {
    set lane_ok 0
    continue
  }
  dict set visited [[$start getInst] getName] $chain
  dict set visited [[$retime getInst] getName] $chain
  incr lane_chains
}
result lane_chains $lane_ok "$lane_chains of $scan_first lane chains start on a scan flop of the top, pass their lane and end on another"

set ports [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] "$scan_in_port\\\[*"]]
result scan_chains [expr {[dict size $visited] == [dict size $scan] && $ports == $scan_first + $own_chains}] \
  "$ports chains, [dict size $visited] of [dict size $scan] scan flops on one"

# ----------------------------------------------------------------------------
# Cell mix
# ----------------------------------------------------------------------------

# Flops, latches and clock gates stay on the main Vt.
set off_vt {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(S?DFF|SDF|DHL|DLL|ICG).*_ASAP7_75t_(L|R|SL)$} $master -> - vt] && $vt ne $vt_main} {
    lappend off_vt [$inst getName]
  }
}
result flop_vt [expr {![llength $off_vt]}] \
  "[llength $off_vt] flops, latches or clock gates off ${vt_main}VT [lrange $off_vt 0 4]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "$passed passed, $failed failed, $missed listed misses"
if {$failed} {
  exit 1
}
