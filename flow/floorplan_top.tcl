# ============================================================================
# floorplan_top.tcl
# Top outline, lane rows, spine, channels and pins
# ============================================================================

source flow/open.tcl

read_views
read_timing_views
read_verilog $build/1_synth.v
link_design $design
read_constraints

# Synthesis maps every constant to one tie cell. Column 0's merge stage,
# whose west input is constant, hung 259 pins on one TIELO net, with 7 ns
# of slew at sign-off (run T12), so each load gets a tie cell of its own.
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    lappend lanes [list [$inst getName] $inst]
  }
}
set lanes [lmap item [lsort -dictionary -index 0 $lanes] {lindex $item 1}]
if {[llength $lanes] != 2 * $lane_columns} {
  utl::error FLW 60 "[llength $lanes] lanes for $lane_columns columns of two"
}

set lane        [[lindex $lanes 0] getMaster]
set lane_width  [um [$lane getWidth]]
set lane_height [um [$lane getHeight]]

# Two lane rows about the spine, four columns with plain channels between
# them, and a pin column at each of the west and east edges.
set grid_x      [lindex $outline_grid 0]
set grid_y      [lindex $outline_grid 1]
set core_x0     $core_margin
set core_y0     $core_margin

set column_x {}
set x [snap_up [expr {$core_x0 + $edge_column}] $grid_x]
for {set column 0} {$column < $lane_columns} {incr column} {
  lappend column_x $x
  set x [snap_up [expr {$x + $lane_width + $channel_width}] $grid_x]
}

set spine       [snap_up $spine_height $grid_y]
set core_width  [expr {[snap_up [expr {[lindex $column_x end] + $lane_width + $edge_column}] $grid_x] - $core_x0}]
set core_height [expr {2 * $lane_height + $spine}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width  [expr {$core_x1 + $core_margin}]
set die_height [expr {$core_y1 + $core_margin}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# Lane 2c is north of the spine in R0 and lane 2c+1 south of it in MX, so
# that both face the spine with their pin edges.
set spine_y0 [expr {$core_y0 + $lane_height}]
set spine_y1 [expr {$spine_y0 + $spine}]

set index 0
foreach inst $lanes {
  set x [lindex $column_x [expr {$index / 2}]]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $spine_y1] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
  incr index
}
check_macros

# ----------------------------------------------------------------------------
# Channels and keep-outs
# ----------------------------------------------------------------------------

# The channels between lane columns carry wires from the south edge only.
# The placer ignores hard blockages, so the channels lose their rows before
# the taps go in, and keep a blockage for the legalizer and the record.
proc cut_rows_in {x0 x1 y0 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set site    [$row getSite]
    set name    [$row getName]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    set left    [expr {($x0 - [$box xMin]) / $spacing}]
    set right   [expr {([$box xMax] - $x1) / $spacing}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $left $spacing
    }
    if {$right > 0} {
      set start [expr {[$box xMax] - $right * $spacing}]
      odb::dbRow_create $block ${name}_east $site $start [$box yMin] $orient HORIZONTAL $right $spacing
    }
  }
}

set channels {}
for {set column 1} {$column < $lane_columns} {incr column} {
  set x0 [expr {[lindex $column_x $column-1] + $lane_width}]
  set x1 [lindex $column_x $column]
  lappend channels $x0 $x1
  foreach {y0 y1} [list $core_y0 $spine_y0 $spine_y1 $core_y1] {
    create_blockage -region [list $x0 $y0 $x1 $y1]
    cut_rows_in [expr {round($x0 * $dbu)}] [expr {round($x1 * $dbu)}] \
                [expr {round($y0 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $lane_halo -halo_width_y $lane_halo

# ----------------------------------------------------------------------------
# Edge reset synchronizers
# ----------------------------------------------------------------------------

# The stream outputs of each edge are gated by a reset synchronizer of their
# own. The placer would leave it near the reset pin at the centre, so its
# flops are fixed in the edge column beside the spine, row by row from the
# middle, in the gaps between taps. Its gates stay free, since repair
# resizes them.
# A cell takes at least min_width, so that a flop that scan insertion later
# swaps for a wider one still fits its place, and a share fill of the row.
proc place_in_column {cells x0 x1 y_middle {min_width 0} {fill 1.0}} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
      lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y_middle)}] $row]
    }
  }
  set rows [lmap item [lsort -integer -index 0 $rows] {lindex $item 1}]
  foreach row $rows {
    set box [$row getBBox]
    set step [$row getSpacing]
    set taken {}
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$inst isPlaced] && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
        lappend taken [list [$other xMin] [$other xMax]]
      }
    }
    set x [expr {[$box xMin] + (($x0 - [$box xMin] + $step - 1) / $step) * $step}]
    while {[llength $cells]} {
      set width [expr {max([[[lindex $cells 0] getMaster] getWidth], $min_width)}]
      if {$x + $width > $x1} {
        break
      }
      set clear 1
      foreach span $taken {
        if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
          set clear 0
          set x [expr {[$box xMin] + (([lindex $span 1] - [$box xMin] + $step - 1) / $step) * $step}]
          break
        }
      }
      if {!$clear} {
        continue
      }
      set inst [lindex $cells 0]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      lappend taken [list $x [expr {$x + $width}]]
      set cells [lrange $cells 1 end]
      set x [expr {$x + (int(ceil($width / $fill)) + $step - 1) / $step * $step}]
    }
    if {![llength $cells]} {
      return
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  utl::error FLW 62 [format "%d cells found no room between x %.2f and %.2f um" [llength $cells] \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
}

set core_box [$block getCoreArea]
set spine_middle [expr {round(($spine_y0 + $spine_y1) / 2 * $dbu)}]
set column_span [expr {round($edge_column * $dbu)}]
foreach {instance edge} $edge_synchronizers {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match "$instance/*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend cells $inst
    }
  }
  if {![llength $cells]} {
    utl::error FLW 63 "no flops of $instance"
  }
  if {$edge eq "west"} {
    place_in_column $cells [$core_box xMin] [expr {[$core_box xMin] + $column_span}] $spine_middle
  } else {
    place_in_column $cells [expr {[$core_box xMax] - $column_span}] [$core_box xMax] $spine_middle
  }
}

# ----------------------------------------------------------------------------
# Edge dispatchers
# ----------------------------------------------------------------------------

# A dispatcher's registers that its stream's valid reaches stand fixed in
# the spine next to the edge column of that stream, with the gates between
# the port and them. Drawn to the spine's centre by their lane strobes, they
# left about 400 um of wire between apri_valid and the tone counter, which
# missed setup by 51.5 ps (run T8). With the registers alone fixed, the
# placer drew the gates that select the next ready towards the centre, and
# the path went there and back (-127.0 ps, run T15). The data register bank
# stays free. Each register takes the width of the scan flop that replaces
# it: placed at their own width, the flops overlapped once swapped (run T9).
set dispatch_span [expr {round($edge_dispatch_width * $dbu)}]
set scan_width [[[ord::get_db] findMaster $scan_flop_master] getWidth]
foreach {instance edge port} $edge_dispatchers {
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![string match "$instance/*" $name] || [string match "$instance/*beat_data*" $name]
        || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    foreach register $edge_dispatch_registers {
      if {[string match "$instance/$register" $name]} {
        lappend cells $inst
        break
      }
    }
  }
  if {![llength $cells]} {
    utl::error FLW 68 "no control registers in $instance"
  }

  # gates from the port up to the first register or clock gate
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 132 "no port $port for $instance"
  }
  set gates {}
  set seen [dict create]
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock] ||
            [string match ICG* [$master getName]] || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        lappend gates $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $gates] > $edge_dispatch_gates} {
    utl::error FLW 133 "[llength $gates] gates behind $port, more than $edge_dispatch_gates"
  }

  if {$edge eq "west"} {
    set x0 [expr {[$core_box xMin] + $column_span}]
    set x1 [expr {$x0 + $dispatch_span}]
  } else {
    set x1 [expr {[$core_box xMax] - $column_span}]
    set x0 [expr {$x1 - $dispatch_span}]
  }
  # The gates go first, since a register's own outline is still the plain
  # flop's and a gate placed after it would overlap the scan flop.
  place_in_column $gates $x0 $x1 $spine_middle
  place_in_column $cells $x0 $x1 $spine_middle $scan_width
  utl::info FLW 69 "[llength $cells] control registers and [llength $gates] gates of $instance fixed at the $edge end of the spine"
}

# ----------------------------------------------------------------------------
# Column stages
# ----------------------------------------------------------------------------

# Left free, the a-priori stages of all four columns gathered under column 1,
# since their transport has no tap that holds it at a column, and the tone
# stages of two or three columns followed them west (runs T10 to T12). The
# settings can fix the stages' flops in a band about the spine's middle
# under their own column, spread over 1 / stage_fill of their width.
for {set column 0} {[llength $column_stages] && $column < $lane_columns} {incr column} {
  set prefixes [lmap module $column_stages {string cat "gen_column\[$column\]." $module /}]
  set cells {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend cells $inst
      }
    }
  }
  if {![llength $cells]} {
    utl::error FLW 129 "no stage registers in column $column"
  }
  set x0 [expr {round([lindex $column_x $column] * $dbu)}]
  set x1 [expr {$x0 + round($lane_width * $dbu)}]
  place_in_column $cells $x0 $x1 $spine_middle $scan_width $stage_fill
  utl::info FLW 128 "[llength $cells] stage registers fixed in the spine under column $column"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ports_matching {patterns} {
  set found {}
  set names [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]]
  foreach pattern $patterns {
    foreach name $names {
      if {[string match $pattern $name] && $name ni $found} {
        lappend found $name
      }
    }
  }
  return $found
}

# Tracks of a layer between two coordinates, along x for a vertical layer
# and along y for a horizontal one.
proc edge_tracks {layer_name from to} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  set tracks {}
  foreach position $positions {
    set position [um $position]
    if {$position >= $from && $position <= $to} {
      lappend tracks $position
    }
  }
  return $tracks
}

# Each bus is spread evenly over the tracks in bit order, so that buses on
# one edge interleave, and single pins take the middle of their share.
proc spread_pins {names tracks} {
  set buses {}
  foreach name $names {
    regexp {^([^\[]+)(\[([0-9]+)\])?$} $name -> bus - bit
    dict lappend buses $bus [list $name [expr {$bit eq "" ? 0 : $bit}]]
  }
  set keyed {}
  dict for {bus bits} $buses {
    set bits  [lsort -integer -index 1 $bits]
    set total [llength $bits]
    set rank  0
    foreach bit $bits {
      lappend keyed [list [lindex $bit 0] [expr {($rank + 0.5) / $total}]]
      incr rank
    }
  }
  set keyed [lsort -real -index 1 $keyed]
  set step  [expr {double([llength $tracks]) / [llength $keyed]}]
  if {$step < 2.0} {
    utl::error FLW 61 "[llength $keyed] pins need twice as many of [llength $tracks] tracks"
  }
  set places {}
  set rank 0
  foreach item $keyed {
    lappend places [lindex $item 0] [lindex $tracks [expr {int(($rank + 0.5) * $step)}]]
    incr rank
  }
  return $places
}

proc place_edge_pins {places layer_name edge} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [um [$layer getWidth]]
  set length [expr {4 * $width}]
  foreach {name position} $places {
    switch $edge {
      west  { set location [list [expr {$length / 2}] $position]; set size [list $length $width] }
      east  { set location [list [expr {$::die_width - $length / 2}] $position]; set size [list $length $width] }
      south { set location [list $position [expr {$length / 2}]]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
  }
}

lassign $edge_layers side_layer south_layer
set margin [expr {2 * $core_margin}]

# list stream on the west edge, decoder streams on the east edge
place_edge_pins [spread_pins [ports_matching $west_pins] \
  [edge_tracks $side_layer $margin [expr {$die_height - $margin}]]] $side_layer west
place_edge_pins [spread_pins [ports_matching $east_pins] \
  [edge_tracks $side_layer $margin [expr {$die_height - $margin}]]] $side_layer east

# Clocks, resets and AHB-Lite leave the south edge through the centre
# channel, test pins through the channels beside it.
set centre [expr {[llength $channels] / 2 / 2}]
set south_channels {}
foreach {x0 x1} $channels {
  lappend south_channels [list [expr {$x0 + $lane_halo}] [expr {$x1 - $lane_halo}]]
}
lassign [lindex $south_channels $centre] x0 x1
place_edge_pins [spread_pins [ports_matching $south_centre] \
  [edge_tracks $south_layer $x0 $x1]] $south_layer south

set test_tracks {}
set index 0
foreach span $south_channels {
  if {$index != $centre} {
    lappend test_tracks {*}[edge_tracks $south_layer {*}$span]
  }
  incr index
}
place_edge_pins [spread_pins [ports_matching $south_test] $test_tracks] $south_layer south

# ----------------------------------------------------------------------------
# Clock-gate enables
# ----------------------------------------------------------------------------

# A dispatcher's enable is its valid input, taken at an edge, and a ready
# register, and it gates registers in that edge's column. The enable gate
# also feeds the dispatcher's counters, so the placer drew it to the spine's
# centre and the enable crossed the die twice (run T7). The clock gates get
# a copy of that gate of their own, found through any buffers.
set copies 0
foreach module $gate_enable_copies {
  set enable_nets {}
  foreach inst [$block getInsts] {
    if {[string match $module/* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm ENA] getNet]
      if {$net ni $enable_nets} {
        lappend enable_nets $net
      }
    }
  }
  if {![llength $enable_nets]} {
    utl::error FLW 64 "no clock gate in $module"
  }
  foreach net $enable_nets {
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL"} {
      utl::error FLW 65 "the clock-gate enable [$net getName] in $module has no gate driving it"
    }
    set original [$driver getInst]
    set copy [odb::dbInst_create $block [$original getMaster] [$original getName]_gate_copy]
    foreach iterm [$original getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set copy_net [odb::dbNet_create $block [$net getName]_gate_copy]
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    foreach iterm [$net getITerms] {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "ENA"} {
        $iterm disconnect
        $iterm connect $copy_net
      }
    }

    # The copy stands fixed in the edge column beside the valid input, since
    # the placer would draw it back towards the ready register.
    set port ""
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
        set port [lindex [[$iterm getNet] getBTerms] 0]
      }
    }
    if {$port eq ""} {
      utl::error FLW 67 "the clock-gate enable gate of $module has no input from a port"
    }
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMin] < ([$core_box xMin] + [$core_box xMax]) / 2} {
      place_in_column [list $copy] [$core_box xMin] [expr {[$core_box xMin] + $column_span}] $pin_y
    } else {
      place_in_column [list $copy] [expr {[$core_box xMax] - $column_span}] [$core_box xMax] $pin_y
    }
    incr copies
  }
}
utl::info FLW 66 "$copies clock-gate enable gates copied"

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set record [open $build/reports/floorplan.txt w]
puts $record [format "die_um               %.3f x %.3f" $die_width $die_height]
puts $record [format "core_um              %.3f x %.3f" $core_width $core_height]
puts $record [format "lane_um              %.3f x %.3f" $lane_width $lane_height]
puts $record [format "spine_um             %.3f-%.3f" $spine_y0 $spine_y1]
puts $record "columns_x_um         [lmap x $column_x {format %.3f $x}]"
puts $record "channels_x_um        [lmap x $channels {format %.3f $x}]"
close $record

save_stage 2_floorplan.odb
